# sqrd: sorted QR engine

`sqrd` is the sorted QR factorization engine of a 5G NR 4x4 MIMO receiver.
It takes per-tone 4x4 channel estimates on a 256-bit AXI4-Stream, carries
each resource block's R from tone to tone by a hyperbolic downdate, a
circular update and adjacent column swaps on four CORDIC lanes, and writes a
column-sorted upper-triangular R with its permutation for every tone of a
273-RB band into thirteen 256x256 SRAM macros, where the detector reads it
by tone address. It runs at 983.04 MHz in ASAP7, with an APB3 register
block, full scan, memory BIST behind an IEEE 1149.1 TAP, and a power grid
fed from flip-chip bumps.

![run 62's routed top on the fixed outline: SRAM macros in two rows (blue), the four lane slabs in the band (purple), the top's cells in the pin channels, west and east of the lanes and along the rows (green), M8 and M9 supply straps](runs/layout.png)

The block is **not signed off**, and **the current RTL has no finished
layout of the top**. The lane's RTL (commit 3be0fcf) is touched by none of
the mends below; run 64 laid it out and signed it off with `--record`
(SIGNOFF PASS). Since commit 1272601 an incremental tone runs the full
factorization when a column norm is zero before or after it, since commit
f62d0d8 also when a diagonal entry of the slot's R before it is at
rounding, as it is for a column that is an exact combination of the
columns before it, and since commit 432db30 that limit is 64 lane LSB, so
that a column that loses its rank through a downdate is caught too
(specification, Tone types; `runs/r20_zero_columns.rst`,
`runs/r21_dependent_columns.rst`, `runs/r22_held_rank_drop.rst`). The
mends change the top's RTL (the sort unit, the scheduler and the factor
store) and not the lane's. The last finished layout of the top is run
62's, on the RTL of commit b17ef6a, before the mends; its netlist and GDS
give wrong words for channels with a column at zero, and the top's
figures below describe that RTL. Run 64b laid out the RTL of commit
f62d0d8 to its final stage, and run 65, on the RTL of commit 432db30, was
stopped in its routed ECO's detailed route when the session ended
(Open). The machine was
replaced again, so run 62 built both levels
once more from the committed files (`runs/r19_slot_map_early_views.rst`),
on the RTL with the slot map, which keeps a lane's results in start order
with five lanes too, and the constraints that keep the BIST results' lead
into `tck`. Both levels stand on the outline fixed at RTL freeze
(275.346 x 411.750 um). The four hardened lanes stand as flat slabs
stacked in the band between the macro rows (floorplan notes, Plan for
the fixed outline).

- Lane: run 64, on the current lane RTL, sign-off with `--record`:
  **SIGNOFF PASS**, 26 checks, every figure equal to run 62's (setup
  +9.0 ps, hold +3.5 ps, 12.435 mW); the lane's own checks (scan flush,
  floorplan, SLVT share 19.26%, clock report) pass on it.
- Lane: run 62, sign-off with `--record`: **SIGNOFF PASS**, 26 checks
  (setup +9.0 ps, hold +3.5 ps). It ran `make` to its threshold-voltage
  pass, then the routed pass, whose clock leaf split now takes a leaf's
  flip-flop sinks when the leaf also drives a buffer (the leaf behind run
  60b's clock slew miss), and a last threshold-voltage pass that also
  mends hold and slew by swaps with no wire changed. The lane's own
  checks (scan flush, floorplan, SLVT share, clock report) pass on it.
- Top: run 62 was laid out on the global-routed lane's views, whose
  abstract obstructs the lane's whole face, through its routed ECO's two
  sessions and the threshold-voltage pass, and its final stage reads the
  database back with the routed lane's abstract. Its sign-off with
  `--record`: SIGNOFF OPEN, 26 checks passing; macros, DRC, LVS, routing,
  IR, levels, equivalence and the function checks pass (run 61 failed macros, LVS and DRC beside
  the lanes); open on slack (setup -188.7 ps at SS on 91 endpoints, hold
  -39.4 ps at FF on 43), clocks (port skew 108.6 ps, clock slew 184.6 ps
  at TT on 176 pins) and electrical (slew on 51 pins at SS, one output
  over its capacitance).
- What limits the top: its routed ECO judges its leaf splits, port
  register moves and hold repair on the first route's extraction, and
  the route session's whole route of every net then moves the tree's
  leaves again (setup -124.4 to -245.0 ps, hold -3.9 to -53.0 ps on the
  flow's extraction); the free tree's level-1 stage is still wire (117.3
  ps at SS and 77.6 ps at FF on placement parasitics), while the gated
  branches are aligned by chains of cells, so setup at SS and hold at FF
  pull on the same paths; the global router leaves leaf clock nets on M2
  and M3 (167 of 1,227 clock nets with more than 40 um there).

Figures come from these runs, unless a row names another run:

- The lane: run 49, on the RTL of commit 3be0fcf. The flow of commit
  7f569a5 built it up to route (run 26). The threshold-voltage ECO of
  commit 52e1500 followed (run 37), then the routed ECO of commit dc2fe08
  (run 38), and then the split pass of commit 3a526a5 (run 49).
- The top's sign-off: run 52, on the RTL of commit 19cb72f (design
  review rows 33 to 36). The flow of commit 3a526a5 built it from synthesis (run 51's
  placement and tree, with the hold buffer limit at 20%), then the global
  route without repair (`ROUTE_REPAIR=0`), detailed route, the
  threshold-voltage ECO, fill and GDS, with run 49's lane.
- The rebuild: run 60's lane, on the RTL of commit 3be0fcf and the flow
  of commit af595ab (``make lane THREADS=8``) to its route and
  threshold-voltage pass, then its routed pass on separately extracted
  SPEF (commit a2e57b0, run 60b). The top's latest run: run 61, on the RTL
  of commit 9a83369 (design review rows 37 to 43): run 60's synthesis,
  placement and tree (flow of commit af595ab with the clock layer
  procedures of commit 915e816), the global route of commit 915e816, and
  the routed ECO of commits 3f6d1ee to 5472ce1.
- Run 62: the lane on the RTL of commit 3be0fcf with `make` on commits
  b17ef6a and 85b2ad8 up to its threshold-voltage pass, then the routed
  pass of commit 413b868 and the threshold-voltage pass of commit d3e11ef
  (the make rules' commands), and its sign-off; the top on the RTL of
  commit b17ef6a (equal at four lanes to the slot map of commit 625a342,
  which sign-off's equivalence check passed) with the flow of commits
  b924bc6 (early views) and 8248763 (tree buffer distance), its routed
  ECO's repair session on the views of the lane's first threshold-voltage
  pass and its route session (the flow of commit 5c89508), then the
  threshold-voltage pass of commit d3e11ef, finish and read-back on the
  lane's final views, GDS with the final lane, and sign-off.
- Run 63 (`runs/r20_zero_columns.rst`): the lane on the RTL of commit
  3be0fcf and the top on the RTL of commit 1272601, `make` on that commit
  (lane at eight threads through `make lane`, which repeated run 62's
  lane figures, setup +8.9 ps and hold +3.5 ps on the flow's extraction,
  not signed off; top at six threads on the lane's global-route views up
  to its first detailed route), then the top's routed ECO by the make
  rules' commands on views of the lane's threshold-voltage pass, which
  routed to no violation but read setup -656.4 ps and hold -100.7 ps on
  the flow's extraction (run 62: -245.0 and -53.0 ps). The top's
  threshold-voltage pass, final stage and sign-off have not run.
- Run 64 (`runs/r21_dependent_columns.rst`): the lane on the RTL of
  commit 3be0fcf with `make lane` at eight threads (commit f62d0d8), and
  the top on the RTL of commit f62d0d8 at six threads on the lane's
  global-route views up to its global route, where it was stopped; run
  64b: the same placement with the tree and global route of the leaf
  reach (flow/cts.tcl, `reparent_far_leaves`), its first detailed route
  on the lane's global-route views, the routed ECO on the views of the
  lane's threshold-voltage pass, and the threshold-voltage pass, finish
  and read-back on the lane's final views, by the make rules' commands.
- Run 65 (`runs/r22_held_rank_drop.rst`): the lane on the RTL of commit
  3be0fcf with `make THREADS=8 lane-views-grt` and `make THREADS=8 lane`
  (commit 432db30), and the top on the RTL of commit 432db30 at six
  threads on the lane's global-route views (`make THREADS=6 synth` and
  `make THREADS=6 LANE_VIEWS=build/sqrd_lane/views_grt
  build/sqrd/5_2_route.odb`), then the routed ECO's repair and route
  sessions on the same views, both levels stopped in detailed route at
  the session's end.
- Run 16 (`runs/r07_first_full_pass.rst`, RTL of commit e6841e5, flow of
  commit 79a25c0) is the trial outline's full pass.

Figures that rest on the fakeram models are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_tone_cycles`) | at most 32 cycles a tone | 32 | sign-off bench, `+test=workload`, on the RTL of commit deaefce |
| Read latency (`bench_read_latency`) | at most 4 cycles | 4 | sign-off bench, `+test=workload`, commit deaefce |
| Detector cycles lost to writes | at most 1 in 32 | 2.785% (1 in 35.9) | sign-off bench, `+test=workload`, run 16 |
| Tone loop | at most 384 cycles | 358 worst case with random neighbours | `scripts/gen_lane_program.py --figures F`, RTL assertion in every run |
| Cells (locked ceiling 100,000 at the top, 134,000 in the lane) | about 50,000 planned, corrected to about 247,000 over both levels (specification, Size) | lane 53,381 at synthesis (run 26); top 36,400 on the RTL of design review rows 37 to 43 (runs 58 and 60; run 56: 36,801; sign-off's count in run 52: 36,376); each level within its own ceiling | synthesis reports, runs 26, 51, 56 and 60 |
| Setup at SS, 0.63 V, 100 C with OCV | WNS at least 0 | lane, routed, after its three ECO passes: +13.4 ps (run 49 sign-off; run 38: +3.6 ps, run 26: -55.0 ps); top, routed from the flow's floorplan after the threshold-voltage ECO: -328.7 ps in function (724 of 9,161 endpoints, TNS -37.75 ns; the worst from the BIST data into the write word) and in BIST, -470.0 ps before the ECO (run 52 sign-off and flow extraction; run 46 on the earlier RTL: -181.2 ps); run 56 on the RTL of rows 37 to 42: -229.9 ps on 296 endpoints after its routed ECO's setup repair, before the ECO's route (flow extraction, not signed off); the rebuild: lane -20.9 ps on 20 endpoints after its threshold-voltage pass (run 60 sign-off) and -5.4 ps after its first routed pass (run 60b, flow extraction), top -225.9 ps on 84 endpoints, TNS -2.87 ns (run 61 sign-off, on the lane's threshold-voltage pass); run 62: lane +9.0 ps (sign-off), top -188.7 ps at SS on 91 of 9,388 endpoints, TNS -2.81 ns, and -142.4 ps in BIST (sign-off) | sign-off `slack`, runs 49, 52, 60, 61 and 62; the ECO logs of runs 56 and 60b |
| Hold at SS and FF | at least 0 | lane, routed: +8.8 ps (run 49 sign-off); top, routed without hold repair on the route: -94.1 ps at FF on 679 endpoints, -48.2 ps at SS (run 52 sign-off; run 46: -14.9 ps at FF); run 56: -82.2 ps left after the routed ECO's 5,020 hold buffers, which keep setup (flow extraction, not signed off); the rebuild: lane +2.9 ps (run 60 sign-off) and +8.3 ps after its first routed pass (run 60b), top -47.8 ps at SS on 17 endpoints and -33.0 ps at FF on 57 (run 61 sign-off); run 62: lane +3.5 ps, top -26.6 ps at SS on 21 endpoints, -31.9 ps at TT on 18 and -39.4 ps at FF on 43 (sign-off) | sign-off `slack`, runs 49, 52, 60, 61 and 62; the ECO logs of runs 56 and 60b |
| Flat timing across the levels | no violation | runs 52 and 49: setup -328.7 ps at SS in function (1,012 endpoints, TNS -43.98 ns; inside L0 -56.1 ps and L3 -18.0 ps from the top's load inputs) and in BIST; hold -48.2 ps at SS (66 endpoints) and -94.1 ps at FF (687), all at the top and the same as its sign-off, since the lanes' early views now show the top their early outputs (runs 46 and 38: -60.1 ps at SS that sign-off did not see); the lanes' own hold passes; shift setup passes; run 62: setup -188.7 ps at SS in function (349 endpoints, TNS -8.35 ns; inside L3 -104.5 ps on 192, L2 -67.7 ps on 56, L0 -9.7 ps on 13) and -140.3 ps in BIST, hold -26.6 ps at SS (21) and -39.4 ps at FF (44), all at the top; the lanes' own hold passes | `scripts/flat_timing.py` on sign-off's netlists and SPEF, runs 52 and 49, and run 62 |
| Port skew and clock slew | port skew at most 51 ps, clock slew at most 60 ps at TT | lane, routed: pass (run 49 sign-off); top, routed: port skew 182.2 ps at SS on 19 of 610 port registers (`u_read_port/port_addr[5]`), clock slew 87.6 ps at TT on 16 of 4,736 pins (`u_ingest/hist_wdata`) (run 52 sign-off; run 46: 84.9 ps on 4 registers and 120.2 ps on 9 pins); run 61: port skew 80.9 ps at SS on 101 of 610 registers, clock slew 166.4 ps at TT on 249 of 4,964 pins (`u_ingest/hist_wdata[15]`); run 62: lane passes; top port skew 108.6 ps at SS on 136 of 610 registers, clock slew 184.6 ps at TT on 176 of 4,964 pins | sign-off `clocks`, runs 49, 52, 61 and 62 |
| Global route overflow | none | lane: 0 (run 26); top: 0 in the final full route of every net after the repairs (run 50 on run 45's tree, run 52 on the RTL of rows 33 to 36), where run 45's incremental route after hold repair kept an overflow; runs 60 and 61: 0 in the first and the full route; run 62, on the lane views' whole-face obstructions: 0 after 25 extra iterations in the first route and 10 in the ECO's whole route | runs 26, 45, 50, 52, 60, 61 and 62 |
| Detailed route | no violations | lane: 0 (run 26, and the routed ECO passes of runs 38 and 49 in seven rounds each); top: 0 after twelve rounds, 41 min 47 s at twelve threads (run 52: 19,763 after the first; run 46: eight rounds); the rebuilt lane: 0 after nine rounds (2 h 17 min at eight threads, run 60) and its first routed pass 0 after six (run 60b); run 62: the lane's routed pass 0 after seven rounds, the top's ECO route 1 after twelve (M5 spacing against a lane's whole-face obstruction, which the final stage's routed lane abstract no longer holds; sign-off's routing check passes) | runs 26, 38, 49, 52, 60 and 62 |
| DRC, LVS | no class beyond a stock block's, no error | lane and top, routed: no marker beyond the stock classes in the deck's windows (the top: 236 of 1,176 windows), 0 shorts and 0 opens (run 49 and run 52 sign-off); run 62: lane routing, DRC and LVS pass, top routing, DRC and LVS pass | sign-off `routing`, `drc`, `lvs`, runs 49, 52 and 62 |
| Sign-off runs | SIGNOFF PASS | lane (run 49, `--record`): SIGNOFF PASS, 26 checks; its first run failed only on the lane's electrical row in pending, which nothing under it failed any more and which is removed; top (run 52, `--record`): SIGNOFF OPEN, 26 checks passing, `levels` among them, open on `slack`, `clocks` and `electrical`; the rebuilt lane's threshold-voltage pass (run 60, `--record`): SIGNOFF FAIL, 23 checks passing, failing `slack`, `clocks` and `electrical`; after its routed passes (run 60b, `--record`): `slack` passes, `clocks` (3 pins) and `electrical` (3 pins) fail; the rebuilt top (run 61, `--record`): SIGNOFF FAIL, 22 checks passing, failing `macros`, `drc`, `lvs` and `levels` (the lane's early views under its layout), open on `slack`, `clocks` and `electrical`; run 62 (`--record`): lane SIGNOFF PASS, 26 checks; top SIGNOFF OPEN, 26 checks passing, open on `slack`, `clocks` and `electrical`; run 64 (`--record`): lane SIGNOFF PASS, 26 checks, the figures of run 62 | `signoff run ... --record`, runs 49, 52, 60, 61, 62 and 64 |
| Static IR drop at 1.25 x the sustained power | at most 3% summed over the levels (locked 1.8% top, 0.6% lane at the sustained power) | sign-off at its own power: lane 0.34% VDD, 0.384% VSS (run 49); top 1.01% VDD, 1.06% VSS (run 52), summed 1.45%, 1.81% at 1.25 times; the project's map per lane at 1.25 times on runs 52 and 49: VDD 1.839% (lane 0: 8.14 mV at the top plus 4.74 mV in the lane), VSS 1.337%; run 62: VDD 1.847% (lane 0: 8.19 mV at the top plus 4.74 mV in the lane), VSS 1.330%, sign-off `ir` passing at both levels | sign-off `ir`, runs 49, 52 and 62; `scripts/ir_map.tcl`, runs 52 and 49, and run 62 |
| SLVT share | at most 28% of instances | lane 19.68% (run 49), top 21.19% (11,016 of 51,996 logic cells, run 52, after its ECO's 2,498 threshold-voltage swaps); run 62: lane 19.26% (10,216 of 53,050), top 24.64% (11,857 of 48,113) | `scripts/check_vt.py` on the final databases, runs 49, 52 and 62 |
| Utilization | 56% on the routed design | run 46, routed: 48.5% of the free core over both levels (lanes at 7,345 um2), the top's own cells at 35.3% of its rows; the floorplan check on it fails only on run 46's shifted lane gap | `scripts/check_floorplan.tcl`, run 46 |
| Outline | die at most 113,374 um2 (goal) | both levels routed on 275.346 x 411.750 um (113,374 um2), and sign-off's goal check passes on it (runs 46 and 52) | sign-off `goals`, runs 46 and 52 |
| Memory BIST in simulation | passes on the final netlist | passes on the RTL from the TAP and APB with a stuck bit in every macro and the late-decoder fault, and leaves every word zero; on run 52's and run 49's netlists from APB and the TAP, with stuck bits caught (MBIST_FAIL 0x2080 and 0x2020); run 62's netlists: passes from APB and the TAP (MBIST_FAIL 0x0000), stuck bits caught (MBIST_FAIL 0x2080) | sign-off `bench`, commit 7682cd8; `scripts/netlist_bench.py`, runs 52 and 49, and run 62 |
| Four-state run after reset | no control output unknown | passes on the RTL (commit 959fca5) and on run 52's top netlist with run 49's lane; it cannot see an unreset flop inside a lane | `scripts/fourstate.py` |
| MBIST group power | below the sustained run's | 41.00 mW for the busiest group (macros 0 and 1) against 114.92 mW for the sustained run (35.7%), from one MBIST run on run 52's and run 49's netlists, the lanes clocked at 983.04 MHz as they are in that mode (estimates on the abstract SRAM models) | `scripts/mbist_power.py`, runs 52 and 49 |
| Scan chains | 16 chains shift on the final netlist | run 52's netlists: all 16 shift clean with the flip-flop models' 10 ps clock-to-output; chain 14's earlier failure was the zero-delay simulation passing two bits on one edge behind the tree's alignment buffers | `scripts/scan_flush.py`, run 52 |
| Coverage | 90% of lines and of branches | 99.1% and 98.9% (top), 99.3% and 99.5% (lane); top on commit 1272601: 99.17% and 98.65%; top on commits f62d0d8 and 432db30: 99.18% and 98.56% | sign-off `coverage`, run 16, commits 1272601, f62d0d8 and 432db30 (function checks only) |
| Mutants | 26 of 30, and 14 of 20 in control logic | top: 26 of 30, control 17 of 20 on the RTL of rows 37 to 42 (CI on commit 5f64051), the new draw's inverted north-row BIST data caught by the zero-word check; lane: 28 of 30 and 17 of 20 (run 16); run 62's sign-offs: top 26 of 30 and 17 of 20, lane 28 of 30 and 17 of 20 (survivors listed in the run record); commits 6606881 and 1272601 (function checks only): the same figures and survivors; commit f62d0d8 (function checks only): **25 of 30 (below the bar of 85%)** and 17 of 20, a new draw on the new netlist whose new survivor, bit 27 of `norm[2]` inverted in the sort unit's zero test, no case reached; the seventh RB of `rank_loss` (commit 85a09f9) makes a copy of the RTL with that mutant fail `+test=arith` at address 73, and on commit 85a09f9 sign-off's function checks pass with 26 of 30 and 17 of 20 (survivors in the run record `runs/r21_dependent_columns.rst`); on commit 432db30 (diagonal limit 64, case `held_rank_drop`) the same figures and survivors; a singular operation writing all ones in `x` in the lane's gain stage, outside the draw, fails `+test=arith` on a copy of the RTL with it (case `rank_drop`, tone 4 of every RB) | sign-off `mutants`, runs 16 and 62, commits 6606881, 1272601, f62d0d8, 85a09f9 and 432db30 |

## Closed and open

Closed: specification and interface, reference model, full-size RTL of
every unit (frozen at commit e6841e5, with the changes of design review
rows 17, 27, 28, 30 and 31 since), the top-level testbench (eight runs passing
in sign-off's bench check, which also tests the lane where it stands),
constraints by mode for both levels, the flow of both levels from synthesis
to GDS (run 16, on the trial outline), the bump assignment and sign-off's
power sources generated from the outline, the floorplan plan for the fixed
outline with its review and design review rows 29 and 30, the lane's
register file array (routed with no router violation, run 26), the history
macro on the core's bottom edge (3 overflows after 40 rounds, run 28a),
the corrected planned size (specification, Size), the top's clock tree
stage on the fixed outline (run 35), its global route with no overflow
(runs 39 and 41), the port budgets read on the route's parasitics, the
clock trim on the route (run 44), the top's detailed route to no violation
with routing, DRC, LVS and IR passing in sign-off (run 46), the flow's
extraction of routed wires, which now matches sign-off's, the ECO's
threshold-voltage swaps on a routed database and its routed form as the
lane's second pass (runs 37 and 38), the lane's setup and hold (run 38), the lane's sign-off (run 49, SIGNOFF PASS), the register file's resistive nets split by the routed ECO (run 49), the lane's early timing views for the top's hold, the top's global route with a full route after the repairs (runs 50 and 52), the top routed from the flow's own floorplan (run 52),
the top's RTL of design review rows 37 to 42 with its unit and top
benches (runs 54 to 56), the scan flush's race behind the tree's
alignment buffers, the hand-off views, IR map, MBIST group power and
netlist memory BIST on runs 52 and 49, the project's own
checks (scan flush, four-state, SLVT share, floorplan, outline, IR map
summed over the levels with its power table, MBIST group power from one
MBIST run on the final netlists, memory BIST on the netlists, flat timing,
hand-off view read-back), each seen to fail on a bad input, the top's
mutant bar, the hand-off view scripts (`make handoff`, `make
check-views`, run on runs 52 and 49) and the integration notes
(`doc/integration.rst`), the slot map that keeps a lane's results in
start order for four to six lanes with its five-lane bench run, the
constraint that keeps the BIST results' lead into `tck`, the full
factorization of tones with a column at zero before or after them, in
the specification, model, RTL and cases, with every word of
`zero_column` and `rank_loss` held in the bench to `R^H R = A^H A` of
the rows sent (worst 0.0267%, commit 1272601), the full factorization
after a result with a diagonal entry at rounding, for columns that are
exact combinations of the columns before them, in the specification,
model, RTL and cases (commit f62d0d8), with every word of `zero_column`,
`copied_column`, `rank_loss`, `dependent_columns` and `rank_drop` held in
the bench to `R^H R = A^H A` (worst 0.0539%), the case `rank_drop`, which
shows at the ports what a singular operation writes, the diagonal limit
of 64 lane LSB, which also catches a column that loses its rank through
a downdate (commit 432db30, case `held_rank_drop` held in the bench to
`R^H R = A^H A`), the
documents' hold-off, accuracy, configuration, reset, TAP and status
statements, the lane rebuilt on the second replacement machine and
signed off (run 62, SIGNOFF PASS), with the routed ECO's leaf split of a
leaf's flip-flop sinks that answers run 60b's clock slew miss and the
threshold-voltage pass's hold and slew swaps, and the top's final stage
on the routed lane's abstract, whose macros and LVS checks pass (run
62). CI runs sign-off's function checks beside the
flow (see Building and testing for its last run).

Open (the sign-off items stand in `signoff/pending` with their figures):

- The top's layout of the current RTL (commits 1272601, f62d0d8 and
  432db30): the top has no finished layout and no sign-off on it, and
  the equivalence of run 62's top netlist with the RTL no longer holds.
  The lane needs none (run 64, SIGNOFF PASS). Run 63 (RTL of commit
  1272601) stopped after the top's routed ECO route at setup -656.4 ps
  and hold -100.7 ps. Run 64 (RTL of commit f62d0d8) stopped the top
  after its global route (setup -580.1 ps, hold -541.7 ps), where a leaf
  of the register tree hung 230 um from its branch buffer across the
  lanes' band. Run 64b, with such leaves moved to their nearest branch
  buffer (`clock_leaf_reach`), went through the routed ECO and the
  threshold-voltage pass to the final stage (setup -183.7 ps, hold -61.8
  ps on the routed lane's abstract); its sign-off with `--record`
  finished after the session ended, and only its recorded figures were
  recovered (setup -407.4 ps, hold -56.6 ps; run record
  `runs/r22_held_rank_drop.rst`). Run 65 (RTL of commit 432db30, the
  machine's build folder lost again, both levels rebuilt) read setup
  -270.8 ps and hold -86.6 ps at the top's global route and -327.9 ps
  and -48.1 ps on its routed ECO's whole global route, and was stopped in
  that ECO's detailed route when the session ended, with the lane in its
  detailed route. The east channel's leaves still hang from buffers west of
  the band, since the tree builder puts no branch buffer east of it.
- Accuracy of ill-conditioned channels held over the RB: with no
  dependent column, `scripts/gram_study.py --kind held_random` finds one
  RB in 2,000 at rms 0.25 with a word 19.52% off `A^H A`, no status bit
  set and every diagonal far above the limit (model notes, Accuracy). No
  rule of Tone types reaches it, and its cause inside the downdate was
  not traced.
- The top's sign-off (run 62, `--record`): open on slack, clocks and
  electrical (figures above and in `signoff/pending`).
  The project's floorplan check fails on run 62's final top: a hold
  buffer stands between `scan_in[12]` and its port buffer (hold repair
  buffered the port's net), and the read-back database kept no routing
  layer settings, which `flow/relink.tcl` now stores (commit
  d4cd9f5; run again on the read-back, the check fails only on the hold
  buffer). Its SLVT share, outline, scan flush, four-state and clock
  report checks pass on it; flat timing fails as its sign-off does, and
  also inside lanes L0, L2 and L3 on setup from the top's load inputs
  (-104.5 ps at L3); memory BIST on the netlists and the IR map
  (1.847% summed at 1.25 times the workload's power) pass. MBIST
  activity and group power were not run on run 62.
  One clean `make signoff` takes the lane about five hours and the top
  about four beside it, more than a session holds; the early lane views
  let the top start after the lane's global route.
- The top's clock tree: the free tree's level-1 stage is still wire (117.3
  ps at SS in run 62, 207.8 ps in run 61), the gated branches are chains
  of cells, and the skew between them moves between the corners; the
  global router leaves leaf clock nets on M2 and M3, and in run 60 one
  non-leaf net, cause unknown.
- The top's timing (run 52 sign-off): setup -328.7 ps at SS (724
  endpoints), hold -94.1 ps at FF on 679 endpoints, port skew 182.2 ps on
  19 of 610 registers, clock slew on 16 pins and signal slew on 58 pins.
  Design review rows 37 to 42 and the routed ECO answer run 52's groups.
  Run 56 on them read -229.9 ps of setup (296 endpoints, mostly the
  macros' data and address pins) and -82.2 ps of hold after the ECO's
  repairs; the ECO's incremental global route did not end in an hour,
  and the run has no final route or sign-off. The tree's
  gated branches still differ across the corners (the alignment chains
  are gates, the long branches wire), which costs thousands of hold
  buffers (run 56's tree: 9,798), and a macro's data pins need 50 ps of
  hold.
- Flat timing across the levels (runs 52 and 49, and run 62) fails on setup and hold,
  as the top's sign-off does.
- The top's routed ECO runs in two sessions with a whole detailed route of
  the repaired placement (run record of the top's routed ECO). On run 52's
  RTL it ended at -1,660.5 ps of setup, since its hold repair, allowed to
  break setup, padded the factor store's packing cone (run 53); the top's
  hold repair now keeps setup.
- The top's hand-off views, the MBIST group power and the integration
  notes' IR figure were built from run 52 and run 49 (integration
  notes), not from run 62 (whose IR map and memory BIST on the netlists
  ran, figures above). Release 1.0 has not been built.
- The lane's own IR drop reads 0.597% of its 0.6% share at the sustained
  power in `scripts/ir_map.tcl` on run 49's database, where the lanes draw
  22.0 mW each against sign-off's 12.44 mW.
- The top's Liberty views are optimistic against flat timing (runs 52 and
  49: median +0.1 to +44.1 ps by corner and direction, up to +145.3 ps on
  output hold at `s_axis_tready`), since the model has no OCV derate and
  one clock-to-output table. The integration notes ask the parent to time
  output hold flat.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sqrd` is the top |
| `tb/` | top-level testbench, SRAM models with stuck-bit injection |
| `model/` | bit-accurate Python reference model |
| `tests/` | generated cases, model tests, unit benches, own checks |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist`, and the lane's `func` and `shift` |
| `flow/` | synthesis settings and the physical stages in Tcl; `flow/lane/` for the hardened lane |
| `designs/` | the lane's design description for sign-off |
| `scripts/` | case and program generators, floorplan, scan and Vt checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, units, floorplan, verification, review, integration notes |
| `runs/` | run table, run records and the layout picture |

## Building and testing

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and OpenROAD-flow-scripts with the ASAP7 platform,
Python 3 with NumPy and pytest, and jemalloc (`libjemalloc2`) for detailed
route.

`.ci/run` on a clean clone of commit cb8f4a7 with an empty HOME passed in
1,067 seconds, beside the top's layout run; its function checks passed
(mutants 26 of 30 and 17 of 20 in control logic), and so did the lanes
run at four, five and six lanes. It runs
sign-off's function checks, the bench's lanes run at four, five and six
lanes, the lane's placement with the register file array and both levels'
early checks.

```
python3 -m pytest -q tests/model                               # reference model
signoff run signoff/sqrd.toml --only lock,design,bench,mutants # function
make lane-synth lane-place lane-cts lane-route lane-gds        # hardened lane (FLOW_DESIGN=sqrd_lane)
make lane-views                                                # its LEF and Liberty, one corner a session
make lane-views-grt                                            # early views from the lane's global route, for a top laid out while the lane routes
make synth floorplan pdn scan place cts grt                    # top, on the lane's views
make route final gds                                           # top detailed route and GDS, with the lane's GDS merged in
make lane-checks checks                                        # project checks on each level's final database
make flat-timing                                               # both levels timed flat from sign-off's netlists and SPEF
make lane-eco eco                                              # ECO on the routed database: the top's routed repairs and whole route, then threshold-voltage swaps; the lane's swaps and its routed pass on SPEF extracted in a session of its own (flow/extract.tcl)
make bench-lanes                                               # the top-level bench's lanes run with LANES 4, 5 and 6
make handoff                                                   # every view of both levels, one corner and mode a session
make check-views                                               # the views read back, the top's Liberty against flat timing
make picture                                                   # runs/layout.png from the final database
make signoff                                                   # lane, then top: sign-off command and project checks
make lane-check-floorplan check-floorplan                      # floorplan and scan targets of each level
bash .ci/run                                                   # what CI runs
```

Stages read their settings from `flow/settings.tcl`, and the lane's from
`flow/lane/settings.tcl` as well. With `ROUTE_ROUNDS=N` detailed route stops
after N rounds; with `ROUTE_TRIAL=1` global route keeps its overflow. make
decides by file dates, so a stage can also be run by hand, for example
`FLOW_DESIGN=sqrd_lane BUILD=build/sqrd_lane openroad -exit flow/cts.tcl`.
Runs 17 to 22 were built on frozen copies of the flow at the commits the
run record names, each lane with `make lane-route LANE_BUILD=build/rNN_lane`
and each top with `LANE_VIEWS` pointing at views written by
`flow/handoff.tcl` with `HANDOFF_PLACED=1` from a lane's `3_place.odb` or
`4_cts.odb` (see the run record).
Run 16 was built with `ROUTE_ROUNDS=2 make lane-route`, then
`ROUTE_TRIAL=1 ROUTE_REPAIR=0 make grt` and `ROUTE_TRIAL=1 ROUTE_ROUNDS=2
make route` at the top.
Runs 38 to 52 ran the stages by hand, with `BUILD` and `LANE_VIEWS` set
and the input database copied from the run they start from. Run 49 gave
its third ECO pass sign-off's parasitics of run 38 with `ECO_SPEF`. Run 51
raised the tree's hold buffer limit to 20% through
`FLOW_SETTINGS_OVERRIDE`, and run 52 ran the global route with
`ROUTE_REPAIR=0`. Run 56 ran its stages by hand in make's order for the
top (three rounds of first detailed route, the routed ECO's repair and
route sessions, the threshold-voltage swaps, the final stage and the GDS
with run 49's lane); its tree stage ran twice, the second time with
`macro_skew_late` at 26 ps through `FLOW_SETTINGS_OVERRIDE`, which is now
the top's setting. Run 53 ran the routed ECO's sessions on a copy of run
52's database (see the run record of the top's routed ECO). A trial
setting comes from a file that `FLOW_SETTINGS_OVERRIDE` names. Run 38 gave
its ECO sign-off's parasitics with `ECO_SPEF`, and run 46 started from run
41's global route through `flow/trials/shift_lanes.tcl` (see the run
records). That script is the one database patch in the tree that a new
layout does not need: it runs on run 41's global route at commit
dc2fe08, outside the build and CI, since the floorplan places the lanes
on that grid itself. Every other ECO is a stage of the flow.
Run 60's lane ran `make lane THREADS=8` to its threshold-voltage pass;
its routed pass ran by hand with the SPEF of `flow/extract.tcl` (run 60b),
and its threshold-voltage pass was finished, streamed and written as views
by hand in a folder of its own with the make rules' commands. Runs 60 and
61 ran the top's stages by hand in make's order: up to their first
detailed route on views that `flow/handoff.tcl` wrote with
`HANDOFF_PLACED=1` from the lane's `5_1_grt.odb`, and from the routed ECO
on with the lane's routed views; run 61 started from run 60's `4_cts.odb`.
Run 62's lane ran `make` to the extraction of its threshold-voltage pass,
then its routed pass, the SPEF of `flow/extract.tcl`, its last
threshold-voltage pass (`5_5_eco.odb`), finish, GDS and views by hand with
the make rules' commands. Run 62's top ran by hand in make's order on
the views of `make lane-views-grt` up to its first detailed route, its
routed ECO's two sessions with `LANE_VIEWS` at views written from the
lane's first threshold-voltage pass (`views_53`), and from its
threshold-voltage pass on with the lane's final views; its read-back was
run again after sign-off with commit d4cd9f5.

`build/` holds every generated file and is not part of the repository.
