The rebuild, the clock nets' layers and the trim after the full route (runs 60 and 61)
=====================================================================================

The machine that held runs 49 to 59 was replaced, and its build folder
went with it: no database, view or GDS of either level was left. Both
levels were built again from the committed files.

The lane from its RTL (run 60, lane)
------------------------------------

``make lane THREADS=8`` on commit af595ab, from synthesis to its views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to global route
     - 14 min
     - setup -0.38 ps and hold +10.0 ps on the global route
   * - detailed route
     - 2 h 17 min (8 threads, 14.6 GB peak)
     - 24,184, 4,787, 4,015, 336, 57, 18, 5, 5 and 0 violations
       over nine rounds
   * - threshold-voltage pass (5_3)
     - 2 min
     - 202 swaps; setup -22.6 ps and hold +2.9 ps on the flow's extraction

The routed pass (5_4) then repaired 3 slew nets, resized 45 cells and
added 97 hold buffers, and routed the 231 changed nets again. Its
detailed route read 713,986 violations at 30% of its first round, under
jemalloc and again without it, and both attempts were stopped. Runs 38
and 49 had run the same pass on sign-off's SPEF, read from file; ``make``
runs it on the flow's own extraction, which OpenRCX makes in the pass's
session and which rewrites the wires that it reads. The pass now reads
SPEF extracted in a session of its own (``flow/extract.tcl``, make rules
``5_3_extraction`` and ``5_4_extraction``). On the same database its
route then went 1,917, 729, 624, 2, 2 and 0 violations over six rounds
(1 h 19 min at six threads, 15.8 GB peak), and the pass ended at setup
-5.4 ps and hold +8.3 ps on the flow's extraction (run 60b). Its session
then stopped in its closing reports (``invalid command name "12"`` at
``eco.tcl`` line 696): ``flow/eco.tcl`` had been edited for the top while
the pass ran, and OpenROAD reads its script as it goes. The pass's
database had been written before its reports.

To give the top routed lane views before the routed passes ended, the
threshold-voltage pass was also finished, streamed and written as views
by hand (``build/lane_r60b``, the make rules' commands). Its sign-off
with ``--record``: SIGNOFF FAIL, 23 checks passing, failing on

- slack: setup -20.9 ps at SS on 20 of 6,331 endpoints (``load_ctx[0]``
  into a register file clock gate's enable), hold +2.9 ps;
- clocks: clock slew 60.59 ps at TT on 3 of 6,154 pins against 60 ps;
- electrical: slew over 320 ps on 67 pins at SS, 44 at TT and 55 at FF,
  in the register file's read multiplexers,

which are what the routed passes answered in runs 38 and 49. DRC, LVS,
routing, IR, equivalence and the function checks passed, and the lane's
own checks (scan flush, floorplan, SLVT share, clock report) passed on it.

The second routed pass (the split of the register file's read selects,
``5_5_eco.odb``) on SPEF extracted from the first pass's database changed
43 nets; its route went 1,438, 424, 379, 51, 6, 5 and 0 violations over
seven rounds, and it ended at setup +15.9 ps and hold +9.3 ps on the
flow's extraction. Finish, GDS and views followed by the make rules'
commands. Its sign-off with ``--record`` (lane run 60b), SIGNOFF FAIL with 24 checks passing: slack passes (setup +17.0 ps, hold +9.3 ps)
(setup and hold in every mode and corner), and so do routing, DRC, LVS,
IR, equivalence and the function checks; it fails on

- clocks: clock slew 60.56 ps at TT on 3 of 6,154 pins
  (``u_cordic/g_rotate[8].u_rotate.out_control[12]``'s leaf) against
  60 ps, as after the threshold-voltage pass;
- electrical: slew over 320 ps on 3 pins at SS (the split pass's own
  buffer ``slew_split_07810/A`` at 371 ps, ``u_sequencer/_4365_/A`` at
  350 ps).

Run 49's lane, on the replaced machine, passed both. The lane's own
checks (scan flush, floorplan, SLVT share, clock report) passed on it.

The top's early lane views
--------------------------

The top's stages up to its first detailed route need the lane's views,
and the routed lane's views came about three hours after the lane's
start. The placed lane's views (``views_placed``, which CI uses for the
top's floorplan and scan swap) have no lane tree: their ``clk`` pin reads
843.8 fF at SS, and the top's tree stage on them put the lanes' clock
pins at 4.9 to 6.2 ns (the first attempt of run 60, stopped). Views
written the same way from the lane's global-routed database, which has
its tree (``HANDOFF_DB=5_1_grt.odb HANDOFF_PLACED=1``, placement
parasitics, one corner a session), read 19.6 fF. Runs 60 and 61 ran on
those views (``views_grt``) up to their first detailed route; their
routed ECO, its route and sign-off read the routed lane's views. The
views' LEF pins are the same in both. This is a hand-run path, not a make
target: ``make`` builds the top on the routed lane's views only.

Run 60: the top's tree and global route
---------------------------------------

The top's synthesis gave 36,400 cells, as in run 58. After placement
repair setup read +0.43 ps. The tree stage placed the 20 gates beside
their roots, and split no leaf clock net (``split_leaf_branches``, see
below; 17 leaves have registers more than 60 um from their driver). On
placement parasitics: setup -1.91 ps after the tree's setup repair, then
3,259 hold cells in the pass that keeps setup and 6 plain buffers, after
which setup read -160.2 ps (TNS -2.74 ns) and hold +2.1 ps. The worst
setup path after hold repair runs from ``s_axis_tuser`` into
``u_ingest/group_addr[11]`` through two HB4xp67 hold cells of 122.6 and
142.4 ps at SS: the first hold pass, which should keep setup, broke it on
a cone that it shares with endpoints whose clocks come later.

Its global route had no overflow (32.9% usage in the full route). The
stage ended at setup -196.9 ps (TNS -18.8 ns) and hold -131.4 ps.

Clock nets on M2 and M3
-----------------------

Run 59's final full route took a tree net onto M2 and M3 (run record of
runs 57 to 59). The global router keeps a clock net to the clock layers
(M4 to M7) only when no register clock pin is on it. Two procedures were
added (``flow/clock_layers.tcl``): the tree stage gives a leaf clock net's
buffer and gate loads that stand more than 60 um from its driver a net of
their own behind a clock buffer (FLW-0261), and every global route of the
top reports the clock nets with more than 40 um of guides on M2 and M3
(FLW-0264, FLW-0265). Its first version called ``get_lib_pins
-of_objects`` on a pin and stopped the tree stage (STA-0128); the pin's
own ``is_register_clock`` property replaced it.

On run 60's first route 171 of 1,146 clock nets had more than 40 um of
guides on M2 and M3, every one a leaf or a macro's clock pin net. On the
full route 178 of 1,126 did, and one of them has no register clock pin:
``net17631``, from the wire buffer ``wire17637`` at (268.5, 201.4) um to
six leaf buffers of the read port's output tree in a column from y 91 to
200 um. Its guides (M1 7, M2 42, M3 20, M4 3, M5 1) run a 110 um trunk
on M3. The net is of type CLOCK. A fresh session that routed the same
database again in full gave the same report (the same nets with the same
lengths, 178 in all), so the router, not the session's state, put it
there. Why the router's clock layers did not
hold for this net was not found; it stays open.

The trunk of the free tree
--------------------------

The worst paths after run 60's global route, read on the route's
parasitics:

::

   clkbuf_1_1_0_clk/Y  (BUFx8)   33.9   297.0   48.4 fF
   clkbuf_1_1_1_clk/Y  (BUFx8)  207.8   504.8   35.1 fF
   clkbuf_2_3_0_clk/Y  (BUFx8)   52.8   557.6
   ...
   u_factor_store/g_macro[4].u_sram/gather_select_q[1]/CLK      746.6
   ...
   u_read_port/det_data[38]/D   data arrival 1696.2, required 1499.3
                                -196.8 slack (VIOLATED)

The free tree's first levels, read on run 61's global-routed database:
the root ``clkbuf_0_clk`` stands at (34.0, 207.1) um beside the clock
port; ``clkbuf_1_1_0_clk`` beside it drives ``clkbuf_1_1_1_clk`` at
(115.1, 319.4) um (195 um apart, 320 um of guides), which drives
``clkbuf_2_3_0_clk`` at (102.6, 319.4) um and ``clkbuf_2_2_0_clk`` back
at (34.3, 263.0) um. The branch to the west channel's registers thus runs
about 330 um out and back before its third level. The tree builder's
branch points fall where the sinks' bounding box puts them, and the
sinks lie in the channels west and east of the lane band and along the
macro rows.

The capture register's clock came through the read port's output gate
and its chain of align buffers at 567.9 ps; the launch register's, through
the free tree, at 746.6 ps. The free tree's level-1 net
``clknet_1_1_0_clk`` has 319.8 um of guides for one load: its stage took
207.8 ps at SS and 159.4 ps at FF. Such stages are wire, which hardly
speeds up at FF, while the gated branches' chains are cells, which do,
so the skew between a free register and a gated one changes between the
corners, and setup at SS and hold at FF pull on the same paths. The
hold path at FF after run 61's route shows the same trunk: ``s_axis_tuser``
into ``u_ingest/tone[3]``, captured through ``clkbuf_1_1_1_clk`` (159.4
ps) and ``clkbuf_leaf_28_clk`` (111.4 ps) at 514.9 ps, against the port
budget's reference register at 355.9 ps, -81.0 ps.

Run 61: the trim after the full route
-------------------------------------

In run 60 the free registers' mean was 620.0 ps on the repairs' routes,
where the trim on the route set the gates and lanes, and 680.7 ps on the
final full route, which left every gate 50 to 69 ps and every lane 55 to
76 ps before its aim. Run 61 took run 60's tree through the global route
stage again with the trim repeated on the full route's parasitics and an
incremental route of the chains' nets only (``route_final_retrim``; the
routed ECO's whole route does the same).

.. list-table::
   :header-rows: 1

   * - End of the global route stage
     - Run 60
     - Run 61
   * - trim after the full route
     - none
     - 39 buffers added
   * - gates from their aim
     - -50.0 to -69.0 ps
     - -18.0 to +27.6 ps
   * - lanes from their aim
     - -55.0 to -75.8 ps
     - -27.8 to -43.7 ps
   * - setup (WNS, TNS)
     - -196.9 ps, -18.8 ns
     - -175.4 ps, -11.5 ns
   * - hold
     - -131.4 ps
     - -109.8 ps

A lane's feed buffer moves it by 49 to 59 ps, so the lanes keep up to
half a buffer of error.

Run 61's first detailed route and routed ECO
--------------------------------------------

The first detailed route (three rounds, seven threads) went 18,090, 3,298
and 2,784 violations in 53 minutes. The routed ECO's repair session ran on
the rebuilt lane's views (the threshold-voltage pass of run 60, below) and
the flow's extraction of that route:

- before: setup -372.0 ps (TNS -56.9 ns), hold -89.3 ps;
- 78 buffers on 72 of 254 resistive nets; 9 clock leaves split (70.9 to
  138.2 ps at their far sinks); the 617 port registers' mean at 651.4 ps,
  193 of them moved to other leaves and 23 to 6 leaf buffers of their
  own, 5 left with no branch near the mean within 80 um;
- setup repair: 2,204 cells resized (2,013 of them threshold-voltage
  swaps), 4 buffers; setup -178.2 ps on 314 endpoints, the worst at the
  clock gate enable of factor macro 8;
- hold: 1,117 hold cells in the pass that keeps setup, hold +10.0 ps;
- 2,820 nets changed.

Its route session stopped twice in the detailed route with DRT-0222: the
output pins of two leaf buffers of the read port's output tree were
visited by no guide. It did so with the trim after the whole global route
and again without it. The ECO's port register moves had left leaf
buffers that drove nothing; the route session now removes such buffers
before its global route (28 on run 61), and its third attempt routed.
The trim after the routed ECO's whole route stays off until it is tried
again. After the whole global route of the repaired placement, on its
parasitics: setup -294.1 ps, hold -35.3 ps; 179 of 1,178 clock nets had
more than 40 um of guides on M2 and M3, two of them non-leaf
(``clock_align_95``, 45.6 of 104.9 um).

The detailed route of the repaired placement went 18,129, 3,276, 2,548,
186, 49, 7 and 0 violations over seven rounds (53 minutes at eight
threads, 19.0 GB peak). After
it, on the flow's extraction: setup -280.6 ps (TNS -17.9 ns), hold
-48.5 ps. The threshold-voltage pass then made 1,085 swaps on the routed
database with every wire kept: setup -225.9 ps (TNS -2.85 ns), hold
-47.8 ps. Finish and GDS followed, the GDS with the lane of the
threshold-voltage pass (``build/lane_r60b``).

Run 61's sign-off (``--record``)
--------------------------------

Against run 52, the top's last sign-off (RTL of design review rows 33 to
36, on the replaced machine):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 52
     - Run 61
   * - setup at SS, function
     - -328.7 ps, 724 endpoints, 37.75 ns
     - -225.9 ps, 84 endpoints, 2.87 ns (``capture_tag[20]`` into
       ``write_word[99]``); -13.5 ps on 1 endpoint at TT
   * - hold
     - -94.1 ps at FF on 679 endpoints, -48.2 ps at SS
     - -33.0 ps at FF on 57 endpoints, -47.8 ps at SS on 17
       (``rd_addr[28]`` into the scan input of ``rd_addr[27]``, so in every
       mode)
   * - port skew at SS
     - 182.2 ps, 19 of 610 registers over 50.9 ps
     - 80.9 ps, 101 of 610 (``det_data[183]`` 80.9 ps before the mean)
   * - clock slew at TT
     - 87.6 ps on 16 pins
     - 166.4 ps on 249 of 4,964 pins (``u_ingest/hist_wdata[15]``)
   * - signal slew at SS
     - 58 pins over 320 ps
     - 65 pins (``u_factor_store/wire16274/A`` 558 ps), one output at
       29.7 fF against 23.0 fF
   * - macros
     - pass
     - fail: the lane's LEF differs from the one the layout was made with
       in 13 items (obstructions on the threshold-voltage layers and more)
   * - LVS
     - pass
     - fail: 10 shorts, most between the lanes' ``done_r`` outputs and the
       factor store's nets, one into lane 3

The macros and LVS failures come from building the top on the lane's
global-route views: their LEF has other obstructions than the routed
lane's, and the top's router used room beside the lanes' pin edge that the
routed lane's own wires take. ``make`` builds the top on the routed lane's
views only, which these runs did not do for lack of time; the next top run
starts from its floorplan on them. DRC failed on two M5 spacing markers
(M5.S.2) at (37.21, 151.14) um, at the lanes' west edge, which stock
blocks do not have. ``levels`` failed since no lane run had judged this
lane GDS: the lane's sign-off folder had been emptied by a second lane
sign-off that was started by mistake and stopped. Routing, IR,
equivalence, the bench, coverage, mutants, the goals and the other
function checks passed.

Verdict: SIGNOFF FAIL, 22 checks passing; failed on macros, drc, lvs and
levels; open (in pending) on slack, clocks and electrical.
