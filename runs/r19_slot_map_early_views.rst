The slot map, the BIST results' lead and the top on whole-face lane views (run 62)
=================================================================================

The machine was replaced again before this run, and the build folder with
it, so both levels were built from the committed files once more. The
RTL changed at the top only (the slot map below); the lane's RTL is that of
commit 3be0fcf, as in runs 49 and 60.

Five lanes and the slot map
---------------------------

With ``LANES = 5`` the scheduler put slots 0, 5 and 10 on lane 0 (slot mod
LANES). Slot 10's tone starts 64 cycles before slot 0's next one, and a
loop takes 258 to 358 cycles, so slot 0's next result could close first
and hold the lane's ``done_*`` while the factor store waited for slot 10's
in its write turn. The new run of the top-level bench (``+test=lanes``,
``make bench-lanes``) showed it on the RTL of commit b17ef6a:

::

   FAIL  LANES=5 (exit 1, see build/bench_lanes/lanes5/lanes.log)
   [1398000] %Error: sqrd_factor_store.sv:360: Assertion failed in
     sqrd_tb.dut.u_factor_store.result_in_turn: factor store: no result of
     context 2 on lane mask 00010 in its write turn
   PASS  LANES=4 / LANES=6: 36937 checks, 33871 words matched, 85331 cycles

The scheduler and the factor store now take a slot's lane and context from
one map (specification, Rounds and turns), in which the slots of a lane
stand four to eight turns apart, so that a lane's next tone closes at 386
cycles or later, after the earlier result is taken. With four and six lanes
the map is slot mod LANES and slot / LANES, and an equivalence check of the
two changed modules against commit b17ef6a proved every cell equal at four
lanes (4,304 in the scheduler, 38,685 in the factor store). With the map,
``make bench-lanes`` passes at 4, 5 and 6 lanes (85,331 cycles and 33,871
words each), and sign-off's bench passes with the same figures as before
(32 cycles a tone, read latency 4). Run 62's top was synthesized from the
RTL before the mend, whose logic at four lanes is the same; sign-off's
equivalence check compares its netlist with the mended RTL.

The BIST results into tck
-------------------------

The results cross to ``tck`` beside ``mbist_done`` through one
synchronizer and are captured together, and the constraints bounded each
of those paths by one core period only. A new maximum delay of the core
period less 376 ps on the paths of done, pass and fail into the
synchronizer's first stage keeps the one-cycle lead at any routing
(register notes, Crossings). Run 62's tree stage timed them at 337.6 ps of
slack on placement parasitics, and its global route at 330.9 ps.

The lane (run 62 lane)
----------------------

``make`` rebuilt the lane from synthesis to the extraction of its
threshold-voltage pass at eight threads (commit b17ef6a, with the settings
comment of commit 85b2ad8 from the floorplan on). It repeated run 60 step
for step: 53,381 cells, setup -0.38 ps and hold +10.0 ps on the global
route, 24,184, 4,787, 4,015, 336, 57, 18, 5, 5 and 0 violations over nine
detailed rounds (3 h 15 min beside the top's stages, 14.6 GB peak; run
60: 2 h 17 min), and 202 threshold-voltage swaps.

Run 60b's two routed passes left a buffer of the split pass with 371 ps
at its input, since that pass ran no design repair after its split, and
one clock leaf at 60.56 ps at TT, over sign-off's 60 ps, which no lane pass
repaired. The lane now has one routed pass (``5_4_eco.odb``) on the
threshold-voltage pass's separately extracted SPEF: the register file's
resistive read selects split, then clock leaves over 62 ps at SS split
(new repair ``leaves``; a leaf read about 8% more at SS than at TT in run
52), then design, setup and hold repair, and the changed nets routed. A
threshold-voltage pass follows it (``5_5_eco.odb``, below).

The routed lane's abstract, written from the threshold-voltage pass,
differs from the early views' only in its obstructions: 0 to 226.26 by
0.031 to 53.837 um on every layer, inside the early views' whole face.
The unrouted lane's had reached 0.517 to 53.483 um.

The top's early lane views
--------------------------

Run 61 was laid out on views written from the lane's global-routed
database, whose abstract obstructs each layer from y 0.517 to 53.483 um,
where the unrouted lane's shapes end. It failed sign-off's macros check
(the layout's lane abstract against the routed lane's) and LVS with 10
shorts beside the lanes: the top's router had used the strips along the
lanes' edges, which the routed lane's own wires take. Two changes answer
it:

- the early views' LEF (``make lane-views-grt``) now obstructs the lane's
  whole face, 0 to 226.8 by 0 to 54 um, on every layer up to M7, so the
  top leaves the lane's face to the lane (FLW-0269: 13 layers);
- the top's final stage reads its database back from its DEF with the
  lane abstract of ``LANE_VIEWS`` (``flow/relink.tcl``), since a database
  keeps the abstract that its floorplan read.

On the whole-face views the top's first global route needed 25 extra
iterations to remove its overflow (run 61: none), since the channels
between the lanes lost the two half-micron strips, and ended with none
(34.4% usage).

The top's tree
--------------

The free tree's level-1 net was 320 um of bare wire in run 61 (207.8 ps
at SS, 159.4 ps at FF). The tree builder now puts a buffer every 60 um on
its long wires (``clock_buffer_distance``). On run 62's tree, read on
placement parasitics, the stages ahead of the worst setup endpoint are:

::

   clkbuf_0_clk/Y      (BUFx12f)  34.8 fF   40.7 ps SS   19.6 ps FF
   clkbuf_1_1_0_clk/Y  (BUFx8)    25.1 fF  117.3 ps SS   77.6 ps FF
   clkbuf_2_2_0_clk/Y  (BUFx8)     7.0 fF   78.7 ps SS   50.4 ps FF

The level-1 stage is shorter but still wire, since the option did not
break that net. At the end of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 60 (run 61 from the route)
     - Run 62
   * - tree, after hold repair
     - setup -160.2 ps (TNS -2.74 ns), hold +2.1 ps
     - setup -113.4 ps (TNS -0.83 ns), hold +7.7 ps; 3,146 and 6 hold
       cells
   * - global route, after the final trim
     - setup -175.4 ps (TNS -11.5 ns), hold -109.8 ps
     - setup -169.3 ps (TNS -7.73 ns), hold -67.7 ps
   * - gates and lanes from their aim after the final trim
     - gates -18.0 to +27.6 ps, lanes -27.8 to -43.7 ps
     - gates -14.8 to +11.2 ps, lanes -16.9 to -35.0 ps

The worst setup after the global route is the read port's gather into
``det_data`` (-169.3 ps), and the worst hold the history macro's write
data (-67.7 ps), which needs 50 ps of hold at every corner.

The skew allowance of the BIST results' bound (250 ps) was read from the
same route's trim report: the result gate's 15 registers at 631.3 ps
against the free registers' mean of 640.7 ps, where ``mbist_done``
stands, and the ``tck`` tree's setup skew of 101.6 ps with its 30 ps of
uncertainty.

The lane's routed pass, first run: it split the register file's 10
resistive read-select nets with 18 buffers, split no clock leaf and added
97 hold buffers, and its route of 249 changed nets went 2,383, 784, 636
and 61 violations over four rounds before the session had to end.

Which condition left the leaves out was found on the threshold-voltage
pass's extraction, read at TT (one set of RC rules serves every corner):
the three pins over 60 ps (60.59, 60.48 and 60.44 ps) are registers of
``u_cordic/g_rotate[8]``, whose leaf drives 7 registers and one buffer,
so it failed the all-flip-flop condition; the nets at up to 90.6 ps at SS
(``clknet_leaf_7_clk``) drive clock gates, not registers, and the clocks
check does not count their pins (its count matched the registers' pins
alone). The split now takes a buffer-driven clock net's flip-flop sinks
and keeps its other sinks on the original buffer (commit 413b868).

The routed pass, run again on the same input with that split: 18 buffers
on the same 10 nets; 2 clock leaves split (``g_rotate[8]``: 63.0 ps at SS,
4 of 7 registers moved; ``g_rotate[10]``: 62.9 ps, 4 of 8); setup repair
of 44 cells (28 sized up, 16 threshold-voltage swaps) from -22.6 ps to
+7.2 ps on the SPEF with the changed nets unextracted; 114 hold buffers;
285 nets routed again, 2,404, 778, 654, 42, 4, 4 and 0 violations over
seven rounds (about 2 h at eight threads beside the top's route). On the
flow's extraction after the route it read setup -34.6 ps, hold -1.5 ps
and one load at 337.9 ps (``slew_split_07710/A``).

Its sign-off (finish, GDS and views by the make rules' commands, then
``signoff run signoff/sqrd_lane.toml --record`` from the worktree of
commit 413b868, whose record was not kept): SIGNOFF FAIL with 22 checks
passing. ``clocks`` passed every item and failed only on the pending row
that nothing failed under any more; ``slack`` failed on an output budget
(-40.1 ps at SS, ``u_sequencer/done_ctx[1]`` to ``done_r[271]``, 24 of 384
outputs), setup -1.7 ps (``rst_n`` into ``g_rotate[3]``'s
``out_valid``, 3 endpoints) and hold -1.5 ps at FF in function and shift
(``g_rotate[7].out_control[9]`` into ``g_rotate[8]``'s, a register that the
leaf split had moved, 2 endpoints); ``electrical`` on 337.9 ps at the
split buffer's input; DRC, LVS, routing, IR, equivalence and the function
checks passed.

None of these needs a wire. The threshold-voltage pass now also takes a
cell on a path under 2 ps of hold at its slower twin where its setup
slack stays over 20 ps, and the driver of a load over 315 ps at its
faster twin where its hold slack stays over 2 ps (commit d3e11ef), and
the lane's final stage reads that pass (``5_5_eco.odb``, on the routed
pass's separately extracted SPEF). On run 62 it swapped 80 cells for
setup, the two launching registers to RVT (hold -1.5 and -1.4 ps to
+7.0 ps) and ``u_sequencer/tag[1][2]`` to SLVT (337.9 to 297.1 ps on the
split buffer's input); on the flow's extraction after it setup read
+8.9 ps and hold +3.5 ps.

Lane sign-off, run 62 lane, ``--record``: **SIGNOFF PASS**, 26 checks;
setup +9.0 ps, hold +3.5 ps, 48,344 cells (the layout's count), power
12.43 mW, wire 301,238 um. The lane's own checks (scan flush, floorplan,
SLVT share, clock report) ran on it by the make rule's commands.

The top's routed ECO (run 62 top)
---------------------------------

The first detailed route (three rounds at six threads) went 17,978, 3,264
and 2,541 violations (run 61: 18,090, 3,298 and 2,784). The routed ECO's
repair session ran on views written from the lane's threshold-voltage
pass (``views_53``: routed, extracted, one corner a session), since the
routed pass was still running:

- before: setup -286.5 ps (TNS -33.7 ns), hold -75.7 ps;
- 78 buffers on 73 of 275 resistive nets; 7 clock leaves split; 160 port
  registers moved to other leaves and 30 to 11 leaf buffers of their own;
- setup repair: 1,973 cells resized (1,798 of them threshold-voltage
  swaps) and 6 buffers, setup -124.4 ps on 292 endpoints
  (``u_factor_store/capture_r[5]``);
- hold: 1,082 hold cells, hold -3.9 ps;
- 2,829 nets changed.

Its route session removed 21 buffers that drove nothing, and its whole
global route of the repaired placement needed 9 extra iterations to end
with no overflow; on its parasitics setup read -182.2 ps and hold -62.6
ps (run 61: -294.1 ps and -35.3 ps). Its detailed route went 19,007
violations after the first round (run 61: 18,129), and it was stopped in
its second round, since the session had to end before the route, the
threshold-voltage pass, the final stage and sign-off could run.

The route session ran again from the repaired database in the next
session, on the same ``views_53`` (the first attempt, on ``views_grt`` by
the script's default, was stopped after its global route): 50,437 nets
lost their wires, 21 buffers that drove nothing were removed, the whole
global route needed 10 extra iterations to end with no overflow, and it
read setup -182.2 ps and hold -62.6 ps on its parasitics, as before. The
detailed route went 19,007, 3,455, 2,636, 199, 61, 8, 7, 7, 1, 1, 1 and
1 violations over its 12 rounds (1 h 48 min at six threads, 18.6 GB peak, pin access
31 min of it); the one left is a metal spacing on M5 between
``u_read_port/read_bus[241]`` and lane L0's whole-face obstruction at
(255.94, 317.23), which the final stage's routed lane abstract no longer
holds. On the flow's extraction after the route: setup -245.0 ps (TNS
-20.8 ns; ``det_data[116]``), hold -53.0 ps, and loads up to 642 ps on
hold buffers of the factor store's write nets.

The threshold-voltage pass (commit d3e11ef, on the routed lane's final
views): 1,237 setup swaps less 40 that the hold guard gave back, then
151 cells to a slower twin for hold and 71 drivers to a faster one for
slew (76 drivers of loads over 315 ps, 30 nets left over), 1,426 swaps in
all, applied with every wire kept. After it, on the flow's extraction:
setup -188.7 ps (TNS -2.90 ns), hold -39.4 ps (56 endpoints under 2 ps,
the worst ``u_ingest/hist_wdata[200]``'s scan input and the ingest's
port registers, 97 ps apart on the tree). The final stage read the
database back with the routed lane's abstract (FLW-0271: 440,414
instances, 53,392 nets), and the GDS merged the lane's.

Sign-off of run 62
------------------

Both levels were signed off with ``--record`` on the committed flow
(commit d3e11ef), the lane first.

- Lane (run 62 lane): **SIGNOFF PASS**, 26 checks; setup +9.0 ps, hold
  +3.5 ps, clock slew and signal slew within their limits, so the
  pending rows ``sqrd_lane:clocks`` and ``sqrd_lane:electrical`` are
  removed. The lane's own checks (scan flush, floorplan, SLVT share
  19.26%, clock report) pass on its final database.
- Top (run 62 top): SIGNOFF OPEN, 26 checks passing, open on ``slack``,
  ``clocks`` and ``electrical`` (rows in pending). Macros, DRC, LVS,
  routing, IR, levels, goals, equivalence with the slot map's RTL and the
  function checks pass; the final stage's read-back with the routed lane
  abstract answers run 61's macros, LVS and DRC failures beside the
  lanes.

  - slack: setup -188.7 ps at SS in function on 91 of 9,388 endpoints
    (TNS -2.81 ns; ``u_read_port/rd_ce[8]`` into F8's clock gate enable),
    -142.4 ps in BIST on 74 (a lane's ``done_tag[2]`` into
    ``u_factor_store/capture_tag[2]``); hold -26.6 ps at SS on 21
    endpoints (``s_axis_tuser`` into ``u_ingest/rbs_left[3]``), -31.9 ps
    at TT on 18 and -39.4 ps at FF on 43
    (``u_ingest/hist_wdata[215]`` into ``hist_wdata[200]``'s scan input),
    the same in every mode;
  - clocks: port skew 108.6 ps at SS on 136 of 610 port registers
    (``u_ingest/group_addr[5]``), 87.7 ps at TT on 25 and 75.8 ps at FF
    on 22; clock slew 184.6 ps at TT on 176 of 4,964 pins
    (``u_ingest/hist_wdata[15]``);
  - electrical: slew over 320 ps on 51 pins at SS (``wire17634/A``
    568.5 ps), 17 at TT and 13 at FF; ``u_factor_store/_8929_/Y`` at
    24.75 to 25.22 fF against 23.04 fF.

The ingest's port registers carry most of the hold, port skew and clock
slew misses. The repair session moved them onto other leaves and split
their leaves on the first route's extraction; the route session then
routed every net again, and their leaves came out differently (clock
arrivals 97 ps apart between neighbouring ``hist_wdata`` registers on
the flow's extraction).

The project's checks on the final top: SLVT share 24.64% (11,857 of
48,113 logic cells), outline, scan flush and four-state pass. The
floorplan check failed first on three counts: the read-back database
kept no routing layer settings (a DEF carries none), which
``flow/relink.tcl`` now sets (commit d4cd9f5; the read-back was run
again after sign-off, and only those settings changed), and
``scan_in[12]`` has a hold buffer (``hold19049``, HB4xp67) between the
port and its port buffer, put there by hold repair, which the check
does not accept. That one stays as a miss of run 62. Memory BIST on the
netlists (``scripts/netlist_bench.py`` on both final netlists) passes:
MBIST_FAIL 0x0000 and MBIST_STATUS 0x0003 from APB and from the TAP, and
0x2080 with the stuck bits (27 checks, 27,011 cycles). The IR map
(``scripts/ir_map.tcl`` at 1.25 times the workload's power, after the
workload activity run) passes: the top's worst pin 9.08 mV on VDD
(1.297%) and 9.16 mV on VSS (1.308%); summed with each lane's own drop,
lane 0's VDD 12.93 mV (1.847%) is the worst, within 3%. MBIST activity
and group power were not run on run 62.

After sign-off, the clock report passed on the final top (4,982 clock
pins of registers, macros and lanes, each with an arrival), and flat
timing (``scripts/flat_timing.py`` on sign-off's netlists and SPEF of
both levels) failed: setup -188.7 ps at SS in function on 349 endpoints
(TNS -8.35 ns): the top -188.7 ps on 88, and inside the lanes from the
top's load inputs -104.5 ps at L3 on 192, -67.7 ps at L2 on 56 and
-9.7 ps at L0 on 13 (L1 +21.0 ps); -140.3 ps in BIST; hold -26.6 ps at
SS on 21 and -39.4 ps at FF on 44 endpoints, all at the top, the same as
its sign-off; the lanes' own hold passes (+25.1 ps at SS, +3.5 ps at
FF).

Mutants in run 62's sign-offs, whose survivors have no better test yet
(a listed weakness):

- top, 26 of 30 and 17 of 20 in control logic: ``u_core_cfg.guard[4]``
  inverted; a lane's ``rst_n`` stuck at 1 in the sequencer's tag and in
  the CORDIC's ``out_valid``; a lane clock gate's ``test_enable`` stuck
  at 0; control: ``u_ingest.next_tone_zero`` stuck at 0, and the lane
  sequencer's ``clear_dy == w`` and ``address == w`` inverted;
- lane, 28 of 30 and 17 of 20: ``g_rotate[8]``'s direction
  ``write_index[1]`` stuck at 0; the sequencer's ``address == w`` stuck
  at 0 in ``ready``; control: the same, ``start_ctx == d`` stuck at 1 in
  ``older``, and bit 37 of ``pending[c]`` stuck at 0.
