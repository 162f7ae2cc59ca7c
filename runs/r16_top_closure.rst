The top's routed ECO and the RTL of design review rows 37 to 42
==============================================================

Run 52's setup misses were read path by path on its flat netlists with
sign-off's SPEF (the flat timing script's loading, one report of every
failing endpoint with its startpoint). They fall into a few groups, each
with one shared register or select that crosses the die in one cycle.

.. list-table::
   :header-rows: 1

   * - Start and end (run 52, SS, function)
     - Endpoints
     - Worst (ps)
   * - ``u_sort/full`` into the four lanes' ``g_load[*].row``
     - 315
     - -155.0
   * - wrappers' ``gather_select_q`` and ``rd_out`` into ``det_data``
     - 208
     - -197.5
   * - ``u_core_reset/rst_n`` into the lanes' sequencers and cordics
     - 221
     - -56.1
   * - ``u_sched/tone`` into the history's ``wd_in``
     - 41
     - -102.7
   * - ``capture_tag`` and ``bist_data`` into ``write_word`` and ``write_word_south``
     - 51
     - -328.7
   * - ``rd_addr`` into the macros' addresses, ``write_row`` likewise
     - 20
     - -250.4
   * - ``rd_ce`` into a macro's clock gate
     - 6
     - -230.1
   * - a macro's ``bist_fail`` into ``mbist_pass`` and ``mbist_fail``
     - 2
     - -221.9

The read gather paths also carry the clock: in run 52 the macros' clock
pins arrived 195 ps after ``det_data``'s, and the gather selects 150 ps
after it. The address path into F7 had 1.09 ns from ``rd_addr`` to the
macro pin, almost all of it in buffered wire from the east edge.

Design review rows 37 to 41 give each of those registers a copy at its
loads: a row address for each macro in the read port and in the write
stage, the BIST data bit and the capture valid for each macro row, the
BIST fail flags registered once in the controller (the drain one cycle
longer), registered selects for the load multiplexer and a copy of the
tone's row bit for the history's write-back, and a copy of the reset's
last stage for the top, each lane and the read port. Row 42 followed from
run 54. The bench passes (13 of 13, read latency 4, 32 cycles a tone),
coverage passes, and sign-off's mutants catch 26 of 30 once the bench
checks the zero words after a memory test (commit 7682cd8).

The routed ECO on the top (run 53)
----------------------------------

Run 53 is the routed ECO on run 52's threshold-voltage database, to find
a form of it that runs on the top. Run 52's RTL, so it is not signed off.

- In one session under jemalloc, with the parasitics read from sign-off's
  SPEF rather than extracted, the detailed route stopped at once with
  ``DRT-0107 Unsupported layer`` and a garbled name: the repairs had again
  left wires on freed memory, so the extraction is not the cause.
- In one session with the C library's allocator the repairs ran clean,
  and the detailed route held 26 GB at a tenth of its first round, so it
  was stopped before it could starve the machine.
- In two sessions (the repairs without jemalloc, the route with it), the
  route session found every net's guides in the database. The router then
  routed every net again over its own kept wires: 972,085 violations at
  20% of the first round, and 974,285 with the guides of the kept nets
  cleared.
- The form that stands: the repair session writes the repaired database
  after the incremental global route, and the route session destroys every
  signal net's wires, keeps the guides and routes the whole design again.

The repair session took 7 min 10 s at eight threads. Its repairs, on the
flow's extraction, which read the same slack as sign-off (setup -328.66 ps,
hold -94.08 ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew split (limit 280 ps)
     - 70 buffers on 68 of 194 nets
   * - design repair
     - 66 buffers on 80 nets
   * - setup repair
     - 1,883 cells resized, 17 buffers; -232.1 ps, 628 endpoints
   * - hold repair
     - 5,060 buffers; hold +10.0 ps at its margin
   * - legalization
     - 50 hold buffers found no site within 10 um of the locked cells
       (DPL-0036); they now go as far as 40 um
   * - incremental global route
     - 9,796 nets routed again

The route session (five threads) routed all 50,314 signal nets again
from their guides in 1 h 32 min, and 12 rounds left 20 violations
(23,839 after the first). It held 18.8 GB at its peak. On the flow's
extraction of that route, setup read -1,660.5 ps (TNS -229.3 ns) and hold
-14.5 ps. The worst path runs from ``capture_tag[21]`` into
``write_word[16]`` through about 25 of the hold buffers: on run 52's RTL
the capture and write clocks differ across the corners as in run 54, and
hold repair, allowed to break setup, padded the shared packing cone. The
top's routed ECO therefore repairs hold only where setup allows it
(``eco_hold_over_setup``). Run 53 was not finished further, since its
netlist is not the current RTL's.

The RTL of rows 37 to 41 (runs 54 and 55)
-----------------------------------------

Run 54 placed and built the tree on the RTL of rows 37 to 41 (39,787
cells at synthesis). Setup after placement repair was +0.38 ps and +0.13 ps
after the tree's setup repair, and hold repair then put 6,468 buffers on
3,305 endpoints and left setup at -341.8 ps (TNS -22.81 ns), all of it
on the packing paths from ``capture_tag`` and ``capture_r`` into
``write_word``. The capture and the write registers had a clock gate
each. The write tree spans both macro rows and is mostly wire, and the
capture tree is compact behind a chain of 13 alignment buffers. On the
same database the write clock came 78 ps after the capture clock at SS
and 234 ps after it at FF, so hold repair padded the shared packing cone
at the write register's D pins: the hold path from ``capture_r[227]``
into ``write_word_south[153]`` passes 17 hold buffers, and the setup path
from ``capture_tag[21]`` into the same pin passes 25 and misses by
341.8 ps. Design review row 42 puts both stages on one gate.

Run 55, with row 42, read -0.11 ps after placement repair, +0.31 ps after
the tree's setup repair, and -132.2 ps on 24 endpoints after 8,038 hold
buffers (TNS -0.66 ns; the worst on three macro data pins, padded for the
macros' 50 ps hold). Its first global route had not ended after 92
minutes: a round of 40 extra iterations and 34 of a second, which began
after the router took the non-default rule off a clock net (GRT-0273). The load
multiplexer for each lane's copy had added 2,988 cells and four 384-bit
buses from the scheduler to the lanes, and run 55 was stopped.

Run 56
------

Run 56 shares one load multiplexer with registered selects again (36,801
cells at synthesis). Its first tree stage moved eleven macro clocks two
or three trim buffers (52 to 78 ps) later for their address inputs, which
moved the hold of their data pins as far, and hold repair stopped at the
buffer limit (RSZ-0060 after 10,388 buffers). With a macro clock moved at most
one trim buffer later (``macro_skew_late`` 26 ps), the tree stage put in
9,798 hold buffers and ended at setup -205.6 ps (TNS -5.31 ns), hold
+1.6 ps.

The global route (six threads, 52 minutes) had no overflow in its first
route (35.75% usage). Design repair with the 30% margin put 2,012 buffers
on 1,106 nets, and setup repair on the route's parasitics ended at
-499.3 ps (TNS -128.9 ns, 3,009 endpoints; the worst into F6's data
pins). The final full route had no overflow (35.52%), and the stage ended
at setup -423.5 ps and hold -183.4 ps on the route's parasitics. The first
detailed route stopped after its three rounds with 7,986 violations
(23,763 after the first).

The routed ECO's repair session (eight threads, about nine minutes) read
setup -462.5 ps and hold -193.0 ps on the flow's extraction of that route
(TNS -61.81 ns):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew split
     - 112 buffers on 97 of 242 nets
   * - clock leaf split
     - 3 leaves, the worst the ingest's input registers at 100.0 ps at SS
   * - port registers
     - 617 on ``clk``, their mean 731.7 ps against 761.4 ps for all
       registers; 358 moved to another leaf, 22 groups on a leaf buffer of
       their own, 2 registers left with no branch near the mean
   * - design repair
     - 95 buffers on 114 nets, 5 cells resized
   * - setup repair
     - 1,489 cells resized, 21 buffers; -229.9 ps, 296 endpoints
   * - hold repair, keeping setup
     - 5,020 buffers; -82.2 ps left (TNS -0.21 ns), the worst on a scan
       enable pin of a write row copy
   * - legalization
     - some cells found no site within 10 um and went up to 40 um
   * - incremental global route
     - 9,374 nets routed again

The repair session's incremental global route of those 9,374 nets did
not end: after about an hour it was still in FastRoute's maze routing
(``mazeRouteMSMD`` under ``endIncremental`` in a stack sample), where run
53's whole repair session had taken seven minutes. Run 56 was stopped
there, before its repaired database was written, so it has no route
after the ECO and no sign-off.

Outcome and next steps
----------------------

The RTL of rows 37 to 42 removes every shared register that run 52's
groups started from, and the routed ECO now runs on the top: in two
sessions, with a whole route of the repaired placement, and with hold
repair that keeps setup. Run 56 ends its repairs at -229.9 ps of setup
and -82.2 ps of hold on the flow's extraction, against -328.7 ps and
-94.1 ps in run 52's sign-off. What is left comes from the tree and the
macros rather than from the RTL:

- The gated branches of the tree are aimed with chains of alignment
  buffers, whose delay scales with the corner, while long branches are
  mostly wire, whose delay does not. Hold repair then needs thousands of
  buffers (run 56's tree: 9,798) and pads the macros' data pins, which
  also need 50 ps of hold. Aiming the chains at both corners, or keeping
  every gated group compact, is the next change to the tree.
- The worst setup paths after the ECO end at the macros' data and
  address pins (F2's ``wd_in[171]``), from write registers whose tree
  spans a whole macro row.
- Port registers sit on leaves far from their mean (358 of 617 moved in
  run 56), so the tree itself should balance them as a group.
- The routed ECO's incremental global route of 9,374 nets did not end in
  an hour on run 56, in maze routing, where run 53's whole repair session
  took seven minutes. The 5,020 hold buffers, the 22 port leaf buffers and
  the 358 moved clock pins land in the macro channels, and the next
  attempt should read the congestion there before routing again, or
  route the whole placement from a fresh global route.

Scan flush of run 52
--------------------

Chain 14 is stitched as listed in every database from the scan stitch to
the final netlist. The flush failed because its simulation switched every
cell in zero time: at eight hops of chain 14, from the sort's late leaves
of the tree to aligned leaves six buffers longer, the next flip-flop took
its predecessor's new output on the same edge, as if one flip-flop were
skipped (34 of 64 bits wrong from shift 1,519). Static timing gives those
hops +84 to +96 ps of hold at FF, so the silicon would shift them. The
flip-flop models in the flush's simulation now switch 10 ps after the
clock, and all 16 chains of run 52 shift clean. A two-flip-flop case with
six alignment buffers passes (it failed before), and one with the second
clock held off by a gate fails. Run 52's shift mode still has 34 hold
misses at FF on chain 14's scan inputs, in the other direction (worst
-65.0 ps), which sign-off's hold check shows.

Clock leaves and port registers on run 52
-----------------------------------------

The routed ECO gained two steps, tried on run 52's database with
sign-off's SPEF:

- A clock leaf whose flip-flop sinks see more than 70 ps at SS is split
  into two parallel leaves of the same buffer. On run 52 that is four
  leaves: the ingest's input registers along the west edge (24 sinks over
  126 um, 94.7 ps at SS, 87.6 ps at TT in sign-off) and three others
  between 72.7 and 76.1 ps at SS.
- A register on a port path further than 35 ps from the port registers'
  mean clock arrival moves to a leaf of the same gate within 40 um that
  comes nearer the mean. The netlist walk finds 617 such registers on
  ``clk`` (sign-off: 610), with a mean of 622.0 ps. The read port's
  ``port_addr`` registers are 91 to 209 ps late and no leaf within 40 um
  comes nearer, so that step moves only three registers on run 52, and
  the read port's late branch of the tree stays open.
