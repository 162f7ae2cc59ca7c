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

![run 22's placed top on the fixed outline: SRAM macros in two rows (blue), the four lane slabs in the band (purple), the top's cells in the pin channels, west and east of the lanes and along the rows (green), M8 and M9 supply straps](runs/layout.png)

The block is **not signed off**, and the top is not routed on the outline
fixed at RTL freeze (275.346 x 411.750 um). The four hardened lanes
(`sqrd_lane`) stand as flat slabs stacked in the band between the macro
rows (floorplan notes, Plan for the fixed outline). Five attempts at the
top's floorplan are recorded in `runs/r09_fixed_outline.rst`; the fifth,
now the flow's, stands the history macro on the core's bottom edge. The
lane routes with no router violation on the fixed outline (run 26,
`runs/r11_register_file.rst`), and its sign-off is open on slack and
slew. The top's clock tree on the fixed outline now finishes: every
register on `clk` is aimed at the lanes' mean register arrival, and the
macros' clocks are skewed by their own setup (run 35: setup -58.5 ps and
hold +7.1 ps after the tree, `runs/r12_top_tree.rst`), but its global
route on that tree keeps 95 overflows. The ECO stage swaps threshold
voltages on the routed lane and keeps every wire, which took the lane
from -55.0 to -29.4 ps of setup in sign-off (run 37,
`runs/r13_lane_eco.rst`).
The picture is run 22's placed top, drawn from its placement database by
`make picture`'s scripts.

Figures come from runs 17 to 37: the lane on the RTL of commit 3be0fcf
with the lane flow of commit 7f569a5 (run 26) and the ECO of commit
52e1500 (run 37, whose sign-off is the latest at that level), the top
on the RTL of commit deaefce (runs 22 to 31) or of commit a846e7c
(runs 32 to 35, design review row 31, with the flow of commit 22b9c3d
for run 35), unless a row names run 16
(`runs/r07_first_full_pass.rst`, RTL of commit e6841e5, flow of commit
79a25c0), whose sign-off run is the latest at the top. Figures that rest
on the fakeram models are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_tone_cycles`) | at most 32 cycles a tone | 32 | sign-off bench, `+test=workload`, on the RTL of commit deaefce |
| Read latency (`bench_read_latency`) | at most 4 cycles | 4 | sign-off bench, `+test=workload`, commit deaefce |
| Detector cycles lost to writes | at most 1 in 32 | 2.785% (1 in 35.9) | sign-off bench, `+test=workload`, run 16 |
| Tone loop | at most 384 cycles | 358 worst case with random neighbours | `scripts/gen_lane_program.py --figures F`, RTL assertion in every run |
| Cells (locked ceiling 100,000 at the top, 134,000 in the lane) | about 50,000 planned, corrected to about 247,000 over both levels (specification, Size) | lane 53,381 at synthesis (run 26), top 33,968 on the RTL of design review row 31 (run 32; run 17: 33,728); each level within its own ceiling | synthesis reports, runs 17, 26 and 32 |
| Setup at SS, 0.63 V, 100 C with OCV | WNS at least 0 | lane, routed, after the ECO's threshold-voltage swaps: -29.4 ps in function (18 of 6,331 endpoints, TNS -183 ps, from the load_ctx input into a register file gate's enable), output setup -11.2 ps on 2 done_r outputs (run 37 sign-off; run 26: -55.0 and -24.7 ps); top after its tree on the fixed outline: -58.5 ps (run 35, placement parasitics; placed -129.3 ps in run 32) | sign-off `slack`, run 37; flow reports, runs 32 and 35 |
| Hold at SS and FF | at least 0 | lane, routed: -0.5 ps at FF on one scan input (run 37 sign-off, as run 26); top on the fixed outline: -121.5 ps before hold repair and +7.1 ps after 4,825 hold buffers (run 35; run 29: -365.6 ps, and the stage did not finish); run 16 flat timing: -89.3 ps at SS, -74.2 ps at FF at the lanes' outputs | sign-off `slack`, run 37; flow reports, run 35; `scripts/flat_timing.py`, run 16 |
| Flat timing across the levels | no violation | run 16: setup -570.7 ps at SS in function, -282.3 ps in BIST; hold as above; the twelve scan outputs from the lanes are timed | `scripts/flat_timing.py`, run 16 |
| Port skew and clock slew | port skew at most 51 ps, clock slew at most 60 ps at TT | lane, routed: 25.5 ps at SS over 3,204 port registers, clock slew 57.0 ps (run 26 sign-off); top: 140 ps and 185.5 ps (run 16); on the fixed outline the top's registers on clk arrive at 595 to 650 ps (run 32) and a buffer drives each macro's clock pin, which had 208 ps of slew; not read by sign-off, since the top is not routed there | sign-off `clocks`, runs 26 and 16; flow reports, runs 32 to 35 |
| Global route overflow | none | lane: 0 (run 26); top: 95 after 40 rounds on run 35's tree (M6 39, M4 18, M5 17), 3 on the fifth attempt's placement before a tree (run 28a; run 22: 294) | runs 26, 28 and 35 |
| Detailed route | no violations | lane: 0 after the flow's twelve rounds (run 26: 24,772 after the first, 14 after the ninth, 3 h 25 min at ten threads; run 19: 6,336 after five); top: not run on the fixed outline | run 26 |
| DRC, LVS | no class beyond a stock block's, no error | lane, routed: no marker beyond the stock classes in the deck's windows, 0 shorts and 0 opens (run 26 and run 37 sign-off); top: run 16's 622 markers and 270 shorts, not routed on the fixed outline | sign-off `routing`, `drc`, `lvs`, run 26 |
| Sign-off runs | SIGNOFF PASS | lane on the fixed outline (run 37, run 26 with the ECO's 546 threshold-voltage swaps): SIGNOFF OPEN, 24 checks passing, open on `slack` and `electrical` (slew over 320 ps on 179 pins at SS, the worst 401 ps on the register file's clock gates' test enable); routing, DRC, LVS, clocks and IR pass; top: run 16 FAIL, not run on the fixed outline | `signoff run signoff/sqrd_lane.toml --record`, run 37 |
| Static IR drop at 1.25 x the sustained power | at most 3% summed over the levels (locked 1.8% top, 0.6% lane at the sustained power) | lane alone, routed: 0.343% VDD and 0.383% VSS at sign-off's power (run 26 sign-off); fixed outline with the placed top (runs 22 and 19): worst sum 1.953% on lane 0's VDD, top alone 1.417% (1.134% at the sustained power), the lane's own 0.755% on the script's lane power, which ran 1.76 times sign-off's on run 16 | sign-off `ir`, run 26; `scripts/ir_map.tcl`, `runs/r10_ir_fixed_outline.rst` |
| SLVT share | at most 28% of instances | lane 23.6%, top 18.9% | `scripts/check_vt.py`, run 16 |
| Utilization | 56% on the routed design | run 22 placed: 44.8% over both levels (lanes at 6,851 um2, 57% of their core), the top's own cells at 31.0% of its rows; the floorplan check passes on it | `scripts/check_floorplan.tcl`, run 22 |
| Outline | die at most 113,374 um2 (goal) | every run since 17 is on 275.346 x 411.750 um (113,374 um2); the lane routes there (run 26), the top is not routed | runs 17 to 29 |
| Memory BIST in simulation | passes on the final netlist | passes on the RTL from the TAP and APB with a stuck bit in every macro and the late-decoder fault; on netlists, run 16 | sign-off `bench`, commit deaefce; `gatesim`, run 16 |
| Four-state run after reset | no control output unknown | passes on the RTL (commit 959fca5) and on run 16's top netlist; it cannot see an unreset flop inside a lane | `scripts/fourstate.py` |
| MBIST group power | below the sustained run's | 38.24 mW for the busiest group against 127.80 mW for the sustained run (29.9%), from one MBIST run on run 16's final netlists, the lanes clocked at 983.04 MHz as they are in that mode (estimates on the abstract SRAM models) | `scripts/mbist_power.py --saif`, run 16 |
| Scan chains | 16 chains shift on the final netlist | all 16 on run 16's top netlist with the lane's netlist | `scripts/scan_flush.py`, run 16 |
| Coverage | 90% of lines and of branches | 99.1% and 98.9% (top), 99.3% and 99.5% (lane) | sign-off `coverage`, run 16 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top: 26 of 30, control 17 of 20 (RTL of commit a846e7c; commit 18def20 the same); lane: 28 of 30 and 17 of 20 (run 16) | sign-off `mutants` |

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
stage on the fixed outline (run 35), the flow's extraction of routed
wires, which now matches sign-off's, and the ECO's threshold-voltage
swaps on a routed database (the ECO record), the project's own
checks (scan flush, four-state, SLVT share, floorplan, outline, IR map
summed over the levels with its power table, MBIST group power from one
MBIST run on the final netlists, memory BIST on the netlists, flat timing,
hand-off view read-back), each seen to fail on a bad input, the top's
mutant bar, the hand-off view scripts (`make handoff`, `make
check-views`, tried on run 16's databases) and the integration notes
(`doc/integration.rst`). CI runs sign-off's function checks beside the
flow (see Building and testing for its last run).

Open (each stands in `signoff/pending` with its figure):

- The top on the fixed outline is not routed. Its tree stage now finishes
  (run 35: setup -58.5 ps, hold +7.1 ps after the tree, on the placement
  parasitics), and the global route on that tree is recorded in the run
  table (run 35). Its detailed route, DRC, LVS, antennas and a sign-off
  run with `--record` have not been run there.
- The lane's sign-off on the fixed outline (run 37, `--record`): routing,
  DRC, LVS, clocks, IR and the function checks pass; setup (-29.4 ps on 18
  endpoints), output setup (-11.2 ps on 2 outputs), hold (-0.5 ps at FF on
  one scan input) and slew (179 pins, the register file's clock gates'
  test enable) stay open.
- The ECO stage (`flow/eco.tcl`, `runs/r13_lane_eco.rst`) swaps threshold
  voltages only, and keeps every wire (run 37). Its routed form, which
  could add the buffers that the slew and hold misses need, is off: its
  one run wrote its database after the flow's extraction, which rewrote
  the wires, so it has not been judged.
- Flat timing, the hand-off views from final databases and release 1.0
  wait for a routed top.
- The lane's own IR drop reads 0.604% at the sustained power in
  `scripts/ir_map.tcl` on the script's lane power (placed, run 19), over its
  0.6% share, where sign-off's `ir` reads 0.383% on the routed lane (run
  26); the top's drop has been read on placement only.
- The top's Liberty views are optimistic against flat timing (run 16:
  median +34.3 ps for output hold at SS, at most +82.6 ps), since the model
  has no OCV derate and one clock-to-output table.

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

`.ci/run` on a clean clone of commit 26795bd with an empty HOME passed in
820 seconds (commit c7e8fd8: 799 seconds). It runs sign-off's function
checks, the lane's placement with the register file array and both levels'
early checks.

```
python3 -m pytest -q tests/model                               # reference model
signoff run signoff/sqrd.toml --only lock,design,bench,mutants # function
make lane-synth lane-place lane-cts lane-route lane-gds        # hardened lane (FLOW_DESIGN=sqrd_lane)
make lane-views                                                # its LEF and Liberty, one corner a session
make synth floorplan pdn scan place cts grt                    # top, on the lane's views
make route final gds                                           # top detailed route and GDS, with the lane's GDS merged in
make lane-checks checks                                        # project checks on each level's final database
make flat-timing                                               # both levels timed flat from sign-off's netlists and SPEF
make lane-eco eco                                              # ECO on the routed database: threshold-voltage swaps that keep every wire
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

`build/` holds every generated file and is not part of the repository.
