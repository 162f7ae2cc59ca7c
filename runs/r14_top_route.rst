Top global and detailed route on the fixed outline
==================================================

Run 35's tree (``runs/r12_top_tree.rst``) kept 95 overflows after the
flow's 40 global-route rounds, and the stage stopped (GRT-0116). This record
reads where they were, what cleared them, and what the route's parasitics
then showed about the port budgets and the clock. Runs 39 to 44 all start
from run 35's tree database (RTL of commit a846e7c, lane views of run 26).

Where the overflows were
------------------------

The congestion report of run 35 (``5_1_congestion.rpt``, 67 entries) puts
50 of them within x 30 to 52 um, y 34 to 53 um: the north-east corner of
the history macro H and the mouth of the pin channel that H shares with
F7. The nets in them are ``sched_hist_rdata`` (H's read data, bound for
the scheduler in the west region), H's wrapper and F7's gather. Most
entries are one track over (capacity 2 to 27, usage one more); the worst,
capacity 9 against a usage of 20, is the vertical capacity of the column
just inside H's east edge at its top, where only M5 and M7 pass over the
macro. The rest lie in single GCells over F8, F10 and F11 at y 34.8 um, at
their pin edges. Overall usage was 41.3%, so the misses were local, on the
upper layers (M6 39, M4 18, M5 17, M7 11).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - After the stage's repairs (route parasitics)
   * - 39
     - global-route adjustment on M4 and M5 0.15, on M6 and M7 0.10
       (0.25 before); M2 and M3 stay at 0.25
     - no overflow after 32 of 40 rounds, usage 32.6%, 1,298,062 um
     - setup -139.7 ps (TNS -2,953 ps), hold +1.9 ps; the worst setup,
       ``s_axis_tuser`` into the ingest's clock gate enable, counts from a
       reference pin 778 ps into the tree
   * - 40
     - H turned to face west into a pin channel of its own on the core's
       west edge, F7 to F12 paired after it, the APB and TAP ports moved to
       the west edge above H (``history_own_channel``, floorplan to tree)
     - not reached: the tree stage stopped at the hold buffer limit
       (RSZ-0060, 6,058 buffers; hold before repair -137.5 ps against run
       35's -121.5 ps on 2,070 endpoints)
     - setup -120.7 ps before hold repair (placement parasitics; run 35:
       -60.2 ps)
   * - 41
     - run 39, and the constraints read on the route's parasitics
     - no overflow after 32 rounds, 1,296,844 um
     - setup -27.9 ps after setup repair (5 endpoints), -152.6 ps after
       hold repair (TNS -1,605 ps); hold -13.7 ps on 3 endpoints of F7's
       write data, 1,799 hold buffers
   * - 42, 43
     - run 41 with the gate chains and lane feeds trimmed on the route
       before the repairs; 43 also with 10% of the nets given layers by
       resistance (``grt_critical_nets``)
     - no overflow
     - not reached: the design repair after the trim stopped with EST-0104
       (inconsistent parasitics state)
   * - 44
     - run 41 with the trim after the repairs
     - no overflow
     - setup -124.7 ps (TNS -6,024 ps), hold -25.3 ps (F7's write data);
       the trim took 16 buffers off the gates' chains, which the repairs
       before it had not seen
   * - 45
     - the lanes on a 0.192 um grid, 2.256 um apart (design review row
       32), from the floorplan, with the trim after the repairs
     - no overflow in the first route; the incremental route after hold
       repair (1,669 buffers) stopped with an overflow (GRT-0116)
     - setup -27.1 ps after setup repair (placement: -57.3 ps after the
       tree, with 5,859 hold buffers)
   * - 46
     - run 41's global route with L0 and L2 moved up 96 nm onto the M6
       grid and the 21 supply vias that then left L0's M7 straps removed
       (``flow/trials/shift_lanes.tcl``); detailed route, the ECO's
       threshold-voltage swaps, fill and GDS
     - no overflow (run 41's)
     - detailed route to no violation in eight rounds; see below

Run 40 is not taken further: its tree stage did not finish, and its
setting is off in the flow (``history_own_channel 0``). It was judged at the
tree stage only, so what it does to the route is not known.

Reference pin of the port budgets
---------------------------------

Sign-off reads the committed constraints after its own extraction, one
corner a session (the specification's port budgets count from the mean
clock arrival at the registers, through ``at_mean_arrival``, which picks
the register nearest the mean when the constraints are read). The flow's
global-route stage read them straight after loading the database, with no
parasitics, and the register nearest the mean there was
``u_read_port/det_data[54]``, whose clock comes through the longest wires
on the die. On the route's parasitics it arrives at 723.8 ps (slow) and
462.1 ps (fast) against the registers' mean of 593.5 and 332.8 ps, so
every input budget came 130 ps late and every output budget 130 ps early
(run 39). The stage now reads the constraints once without the tree (for
the router's clock nets) and again once the route's parasitics are
estimated; the tree stage, the ECO and the fill read them after their own
parasitics too. In run 41 the chosen register was
``u_sched/read_data[215]``, and the input path into the ingest's clock gate
went from -139.7 ps to -83.0 ps.

Clock on the route's parasitics
-------------------------------

Read on run 39's global route, the top's clock gates put their registers
+5 to +46 ps after the free registers' mean of 600.2 ps, past their aims,
the read port's output gate 45.8 ps past its aim of +35 ps; the lanes'
registers sat -19.0 to -4.3 ps from it. In run 42 the same gate read +4.8
ps before the trim and +54.3 ps after the incremental route that followed
it, although its own chain was kept: the gate's 120 um feed is routed
anew with each incremental route.

Setup on run 41's route
-----------------------

Read again on run 41's database with the route's parasitics, the worst
endpoints fall into these groups:

- the BIST address bus from ``u_mbist/bist_addr`` to the wrappers of F5,
  F6 and F10 to F12 (-152.6 to -59.6 ps): the controller stands in the
  south-west corner and the bus runs about 300 um, and the hold repair put
  four buffers (about 130 ps) on its trunk for the history wrapper beside
  the controller;
- the channel input ``s_axis_tuser`` into the ingest's clock gate enable
  (-94.8 ps), an input that gates a clock within the cycle;
- ``u_sched/load_ctx`` into lanes 2 and 3 (-70.4 and -65.3 ps), one
  register driving all four lanes' pins over 220 um;
- ``u_sched/load_row`` (-55.7 ps), ``u_factor_store/write_word`` (-45.5 ps),
  the read port's clock gate enable (-43.2 ps) and
  ``u_factor_store/ev_saturated`` (-58.6 ps).

Setup repair had brought these to -27.9 ps before the hold repair; the
hold buffers on shared trunks took it back to -152.6 ps.

Run 41's lanes and detailed route
---------------------------------

Detailed route on run 41 stopped at pin access: no access point for
``g_lane[0].u_lane/cg_test`` (DRT-0073). The top's M6 tracks start at
16 nm and repeat every 64 nm, and the lanes stood on a 2.16 um grid, which
is 33.75 M6 pitches: L1 and L3 (y 207.36 and 95.04 um) had their M6 pins on
track, L0 and L2 (263.52 and 151.2 um) half a pitch off. The lanes now
stand on multiples of 0.192 um (four M4 and three M6 pitches), 2.256 um
apart (design review row 32); run 45 is that floorplan.

Since run 45's global route did not finish, run 46 takes run 41's route
and moves L0 and L2 up by 96 nm, onto both grids. Over L0, 21 of the 231
vias from M8 onto the lane's M7 straps then lay partly off a strap, at the
straps' ends, and were removed; over L1 to L3 none. Detailed route, eight
threads, 54 min 30 s: 17,515 violations after the first round, then
3,107, 2,491, 187, 57, 48, 48 and none after the eighth; 592,999 vias.

On the flow's extraction of the routed top, before the ECO: setup
-237.4 ps, TNS -26.8 ns, hold -14.9 ps, against -152.6 ps on run 41's
global route. The ECO's 872 threshold-voltage swaps (23 given back by the
hold guard) took setup to -181.2 ps and TNS to -13.7 ns, every wire kept
(2,728,184 wire entries before and after).

Run 46's sign-off
-----------------

``signoff run signoff/sqrd.toml --record`` on run 46 (with run 38's lane
views and GDS), 48 min at six cores. SIGNOFF FAIL: the failures are all
pending rows that nothing under them failed any more (macros, routing,
DRC, LVS, constrained, the die-area goal and the record), and those rows
are removed. Run again on the pending list without them: SIGNOFF OPEN,
25 checks passing, with the same figures. Open:

- slack: setup -181.2 ps at SS in function (255 of 8,396 endpoints, 13.57
  ns in all; the worst ``u_factor_store/g_macro[1].u_sram/gather_select_q``
  into ``u_read_port/det_data[202]``) and in BIST (242 endpoints); hold
  -14.9 ps at FF on 6 endpoints, scan inputs of the read port's
  ``det_data`` registers;
- clocks: port skew 84.9 ps at SS against 50.9 ps, on 4 of 610 port
  registers (``u_read_port/det_data[54]`` at 666.5 ps against a mean of
  581.6 ps; 8 at FF), and clock slew 120.2 ps at TT on 9 of 3,974 pins at
  F5's BIST address registers. Run 46's route predates the trim on the
  route, which brought that gate to -9.1 ps from its aim in run 44;
- electrical: slew over 320 ps on 349 pins at SS (worst 525.7 ps at
  ``u_factor_store/place16101/A``) and one output over its capacitance;
- levels: the lane's run 38 is not PASS.

Routing (0 violations, shorts and opens of 52,788 nets), DRC (no marker
beyond the stock classes in 236 of 1,176 windows), LVS (0 shorts, 0 opens),
IR (0.960% VDD and 0.886% VSS against 1.8%), the grid, power, the
function checks, equivalence, gate-level simulation and mutants pass.

Flat timing (``scripts/flat_timing.py`` on both levels' sign-off netlists
and SPEF): setup -181.2 ps at SS in function (782 endpoints, TNS -28.62
ns; -140.8 ps inside L0), hold -60.1 ps at SS (147 endpoints, from the
lanes' sequencer and register file into the factor store's
``capture_r`` and ``capture_tag``) and -20.6 ps at FF (28 endpoints).

The routed ECO on the top
-------------------------

The ECO's routed form on run 46's ECO database (``ECO_ROUTE=1``, the
flow's extraction) repaired slew on 252 nets and inserted 179 hold
buffers. With 46,761 unchanged cells locked, 1,196 nets lost their wires.
The session then died in ``global_route -end_incremental`` with a
segmentation fault (``grt::GlobalRouter::removeWireUsage``, in
``odb::dbWireDecoder::next`` and ``odb::dbVia::getTopLayer``). Run 48
repeated it on a copy of the same database with the changed nets' wires
destroyed only after the incremental route, and died at the same place,
so the fault is not in the destroyed wires. The lane's two passes ran the
same sequence without a fault. The cause is not read, and the top's
routed ECO has not run; the flow keeps the order that the lane's passes
used.

Runs 45 and 47
--------------

Run 45 is the flow's own floorplan with the lanes on the 0.192 um grid
(2.256 um apart). Placement and tree took 10 minutes; after the tree,
setup was -57.3 ps and hold +3.0 ps, with 5,859 hold buffers (run 35:
4,825). The first global route had no overflow (32.5% usage). Setup
repair on the route reached -27.1 ps (9 endpoints), hold repair inserted
1,669 buffers, and the incremental route after it stopped with an
overflow (GRT-0116). Run 47 repeats the stage from run 45's tree with
the incremental routes allowed to keep their overflow: both ended with
congestion (GRT-0115). An incremental route writes no congestion report,
so where the overflow lies has not been read. Run 41's incremental routes,
on the 2.16 um lane grid, had none.
