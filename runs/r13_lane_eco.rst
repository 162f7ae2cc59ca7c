Lane ECO on the routed database
===============================

Run 26's lane routed with no router violation on the fixed outline, and
its sign-off stayed open on slack (setup -55.0 ps, output setup -24.7 ps,
hold -0.5 ps at FF) and electrical (179 pins over 320 ps of slew at SS).
This record takes the ECO stage (``flow/eco.tcl``, ``make lane-eco``) to
that database.

Sign-off against the flow's timer
---------------------------------

With sign-off's own SPEF of run 26 read into the flow's timer, the worst
setup read -40.0 ps where sign-off read -55.0 ps. On the worst path, from
``start_ctx[0]`` into ``u_sequencer/tag[0][15]``, the capture clock agreed
to the picosecond (296.3 ps), but the input's reference pin, a register
file flop, was 336.6 ps late in the flow's timer and 352.0 ps in
sign-off's. The ECO therefore repairs setup to 20 ps (``eco_setup_margin``).

Run 30: repair, then the router on the changed nets
---------------------------------------------------

The first form of the stage repaired design, setup and hold on sign-off's
SPEF, legalized, destroyed the wires of every net whose pins had changed
or moved, and routed those again.

- Setup, 554 endpoints below the margin: 430 cells resized (350 of them
  threshold-voltage swaps), 6 clones, 19 pin swaps; the flow's estimate
  +16.1 ps. Hold, 148 endpoints: 85 buffers, +10.0 ps.
- Design repair found 6 nets and buffered them. ``cg_test``, under case
  analysis, was left as it was, with 424 ps of slew at 81 register file
  clock gates. The stage now frees the test controls for that repair, as
  the tree stage does.
- 886 nets routed again: 8,579, 1,464, 1,062, 98, 19, 2, 2 and 0
  violations over eight rounds, 1 h 40 min at eight threads.
- Sign-off (not recorded, a trial): routing FAIL, with about 25,000
  markers (M2 minimum area 15,020, M3 corner spacing 4,895, M4 corner
  spacing 1,364), DRC FAIL, output setup -21.2 ps on 17 outputs from
  ``u_sequencer/done_ctx[1]``, setup -0.2 ps, the slew as above. Hold,
  LVS, clocks, IR and the function checks passed.

Nets that the ECO had not touched came out changed. Net
``u_sequencer/_2152_`` kept its eleven pins on unmoved cells, and its
wire went from 228 entries to 43. Checked with the router's own DRC in a
20 x 20 um box of the sequencer, run 26's routed database held 15 markers
and run 30's 39,898, mostly shorts to VSS on M2, minimum area and
rectangle-only. This was first put down to the router; run 37 below
showed that the stage wrote its database after the flow's extraction,
which rewrites the wires it reads. Whether run 30's routing itself was
clean was not checked. The routed form stays in the flow (``eco_route 1``),
now writing its database before the extraction, and is off until it is
tried again.

Two more faults came out of the same run:

- The flow's own extraction, which the ECO and the hand-off views use,
  read +105.6 ps of setup on the routed lane's ``done_tag`` outputs, where
  the same timer read -36.0 ps on sign-off's SPEF. It extracted with no
  process corner in a two-corner session, and with no via resistance. It
  now sets the platform's via resistances on the cut layers, defines one
  process corner as sign-off does, and reads the SPEF back for each corner.
  On run 30's database it then reads -35.98 ps, the figure from sign-off's
  SPEF.
- The hand-off views of run 26 were written with that extraction, in
  sessions of one corner each. Written again with the new one, the largest
  rise delay of each of their 388 output arcs came out unchanged at SS and
  FF, so the old views stand.

Run 36: threshold voltages only
-------------------------------

The stage now swaps cells for their twins of another threshold voltage
only (``repair_timing -sequence vt_swap``), which have the same outline
and pins, so that no wire changes and the router does not run. It fails
if any cell was added or changed its width. Hold and slew are not
repaired in this form; a swapped cell whose pins fall under the hold
margin gets its own master back.

- 547 cells swapped; on sign-off's SPEF of run 26 the repair's own reading
  went from -40.0 to -26.6 ps at the worst endpoint (``done_r[281]``, 44
  endpoints under the margin). The hold guard gave one cell back.
- The first try crashed on the first swap inside the global router
  (``addDirtyNet``), which the stage had set up for the routed form. The
  second set up an incremental global route around the swaps, which took
  the wires off the 1,161 nets of the swapped cells: sign-off found them
  open. With the global router left out, the first swap crashed it as
  before. With an incremental session opened and never ended, the written
  database held 1,450 nets without wires against run 26's 289, and
  ``u_sequencer/_2152_`` again had 43 wire entries against 228.

Run 37: swaps applied in a session of their own
-----------------------------------------------

A plain swap of an instance's master in the database keeps its nets'
wires (``u_sequencer/_5633_``, AND5x1 from SLVT to RVT: 228 wire entries
on ``u_sequencer/_2152_`` before and after, with and without an
incremental global route open). The wires were lost to the repair's own
updates. The stage therefore finds the swaps with the resizer, writes them
down (``eco_swaps.txt``), and applies them in a new session on the routed
database (``flow/eco_apply.tcl``), which fails if any net loses its wire or
any wire changes, or if a swap names a master of another width (seen once,
``tests/cases/eco_wider_swap``: FLW-0213).

- 546 swaps; nets without wires 289 before and 289 after; wire entries
  2,809,334 before and after.
- Sign-off of that database (``--record``): routing FAIL with about
  25,000 markers and DRC FAIL (11,200 V1 enclosures by M2), as on run 30,
  while slack improved (below). Its ``u_sequencer/_2152_`` again had 43
  wire entries: the apply session had written the database after the
  flow's extraction, which rewrites the wires (OpenRCX), and both ECO
  sessions did. The database is now written before the extraction, and
  run 37 was applied and finished again.
- Applied again, written before the extraction (228 wire entries on
  ``u_sequencer/_2152_``), finished and signed off with ``--record``:
  SIGNOFF OPEN, 24 checks passing, open on slack and electrical. Routing,
  DRC, LVS, clocks, IR, equivalence, gate-level simulation and the function
  checks pass. Setup -29.4 ps at SS in function (18 of 6,331 endpoints,
  TNS -183 ps, from ``load_ctx[0]`` into a register file clock gate's
  enable; run 26: -55.0 ps on 262), output setup -11.2 ps on 2 outputs
  (run 26: -24.7 ps on 29), hold -0.5 ps at FF on one scan input (as run
  26), slew over 320 ps on 179 pins (as run 26).
- The flow's extraction then reads setup -26.6 ps (run 26 on the same
  timer: -40.0 ps), TNS -69.7 ps, hold -0.5 ps: the readings of the repair
  on sign-off's SPEF. Run 36's +21.4 ps and -24.4 ps had been read on its
  broken wires.

Run 38: the routed form as a second pass
-----------------------------------------

Run 38 starts from run 37's ECO database (the 546 swaps applied) with the
routed form (``ECO_ROUTE=1``, ``ECO_SPEF`` naming run 37's sign-off
parasitics), written before the extraction. Its first session stopped
after detailed route had reached no violation (1 h 16 min, six threads):
``check_placement`` failed the padding check on 27 hold buffers that the
route stage had put beside padded register file cells, which the fill
clears ahead of its own check; the ECO now clears it too. Run again, from
the same input, with the constraints read after the parasitics:

- before: setup -30.4 ps, TNS -210.1 ps, hold -0.5 ps on sign-off's SPEF;
- repairs: 6 buffers on 7 nets over their slew (the test controls free,
  the register file gates' ``cg_test`` among them), 90 cells resized (41
  threshold-voltage swaps), 58 hold buffers; 53,035 unchanged cells were
  locked while the new and resized ones were legalized within 10 um;
- 186 nets lost their wires and were routed again: 2,102 violations after
  the first round, 634, 566, 23, 2, 2, then none;
- after, on the flow's extraction: setup +5.8 ps, TNS 0, hold +8.7 ps;
  36 pins over the 320 ps slew limit, all in the register file's read
  multiplexers (worst 344.2 ps), where 77 were listed before.

Sign-off with ``--record``: SIGNOFF FAIL on the slack row in pending,
since nothing under it failed any more (setup +3.6 ps, hold +8.7 ps), and
open on electrical (slew over 320 ps on 9 pins at SS, 13 at TT and 36 at
FF, worst 344.2 ps at ``u_regfile/_33417_/A``). Run again with the row
removed: SIGNOFF OPEN, 25 checks passing, open on electrical alone.

The make chain runs this pass as ``5_4_eco.odb`` on the flow's own
extraction, which read the routed lane as sign-off did on run 37 (-36.0
ps both); run 38 used sign-off's SPEF of run 37.

A third pass, the routed form again on run 38's ECO database with run
38's sign-off parasitics, stopped in the resizer after its design repair
(2 nets over their slew): RSZ-0074, no tree from the global routes for a
cloned cell's net (``clone7906/Y``). It wrote no database, and run 38
stays the lane's final.

Run 49: the register file's read selects split
------------------------------------------------

Run 38's slew misses sat on two nets, ``u_regfile/net7902`` (a BUFx16f
with 60 loads) and ``u_regfile/_07372_`` (an INVx13 with 57). Read on
run 38's sign-off parasitics at FF, their drivers switched in 9.8 and
20.7 ps, and the far loads saw 344 ps: 24.6 and 30.1 fF of wire with 8.6
and 9.6 kOhm in their trees, spread over 35 um of the register file's read
multiplexers. The nets are resistive rather than overloaded, so a larger
driver does not help, and ``repair_design`` on the wire load model (no
estimated parasitics in a routed session, EST-0027) found 2 slew misses
and changed nothing.

The routed ECO now splits such nets (``split`` in ``eco_repairs``): each
net with a load over ``slew_split_limit`` (280 ps) keeps its nearer half
of loads, and the far half moves onto buffers placed at their own
centroid, one for each 16 loads. The third pass runs it with setup repair
that clones no gate (gate cloning had stopped run 38's third pass with
RSZ-0074) and hold repair:

- 11 buffers on 6 nets (the two above and four more over 280 ps), 14 cells
  resized by setup repair, 4 hold buffers;
- 30 nets lost their wires and were routed again: 1,170 violations after
  the first round, then 319, 293, 12, 1, 1 and none after the seventh
  (75 min at six threads, most of it in the first rounds over the whole
  lane);
- on the flow's extraction: setup +10.6 ps, hold +8.8 ps, no slew miss.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Setup (ps)
     - Hold (ps)
     - Slew misses (SS / TT / FF)
   * - run 38
     - +3.6
     - +8.7
     - 9 / 13 / 36
   * - run 49
     - +13.4
     - +8.8
     - 0 / 0 / 0

Sign-off with ``--record`` failed only on the pending row for the lane's
electrical check, which nothing under it failed any more. The row is
removed and sign-off runs again (see the run table for its verdict).

Outcome
-------

The threshold-voltage form is the first ECO pass, the routed form the
second and the split the third, all in the lane's chain to the final
database. Not tried:
routing every net again from the guides after a full repair (3 h 25 min
for the lane's first route), and spare cells.
