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

![run 16's routed top: SRAM macros in the west, the four hardened lanes in the east, the logic band between them, M2 to M9 in colour](runs/layout.png)

The block is **not signed off**. Run 16, the first full pass,
took both levels from a clean checkout to GDS and through a full
sign-off run in every mode: one rotation lane (`sqrd_lane`, about 67,000
cells) is hardened by its own flow and placed four times at the top. Both
levels were routed with two detailed-route rounds only, so their layouts
still break the routing, drc and lvs checks, and the top takes the trial
path (global route that keeps its overflow, no timing repair on the
route). The picture is the top's GDS with the lanes merged in, drawn by
`scripts/layout_picture.py`. RTL freeze is declared at commit e6841e5
(see the specification, RTL freeze). Figures come from run 16, recorded in
`runs/r07_first_full_pass.rst`: the RTL of commit e6841e5, the flow and
sign-off configuration of commit 79a25c0, unless a row names another run.
Figures that rest on the fakeram models are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_tone_cycles`) | at most 32 cycles a tone | 32.000 | sign-off bench, `+test=workload`, run 16 |
| Read latency (`bench_read_latency`) | at most 4 cycles | 4 | sign-off bench, `+test=workload`, run 16 |
| Detector cycles lost to writes | at most 1 in 32 | 2.785% (1 in 35.9) | sign-off bench, `+test=workload`, run 16 |
| Tone loop | at most 384 cycles | 358 worst case with random neighbours | `scripts/gen_lane_program.py --figures F`, RTL assertion in every run |
| Cells (locked ceiling 100,000, size check 150,000) | about 50,000 planned | 67,140 per lane and 36,948 at the top with macros and lanes (synthesis), about 305,000 over both levels; sign-off's size check counts the top's own cells only and passes | synthesis reports, run 16 |
| Setup at SS, 0.63 V, 100 C with OCV | WNS at least 0 | lane: -67.2 ps (54 endpoints) and -12.1 ps at outputs; top: -570.7 ps in function (646 endpoints, the BIST select of a factor macro), -282 ps in the BIST mode | sign-off `slack`, run 16 |
| Hold at SS and FF | at least 0 | lane: +4.0 ps; top: -44.7 ps at FF on 322 endpoints from the lanes' outputs (top balanced to the lane's tree views) | sign-off `slack`, run 16 |
| Port skew | at most 51 ps | lane: 31.8 ps (120 ps in run 14, before leaf balancing); top: 140 ps at SS, clock slew 185.5 ps at TT against 60 ps | sign-off `clocks`, run 16 |
| Global route overflow | none | lane: 0 (24.8% of resources); top: 6 after 40 rounds (stopped), 552 in the five-round trial route it went on with | run 16 |
| Detailed route | no violations | lane: 10,231 after two rounds, 9,346 in sign-off with 1,313 shorts; top: 3,644 after two rounds, 3,440 in sign-off with 496 shorts | run 16 |
| DRC, LVS | no class beyond a stock block's, no error | lane: 571 markers in 15 rules, 335 shorts; top: 622 markers in 17 rules, 270 shorts | sign-off `drc`, `lvs`, run 16 |
| Sign-off runs | SIGNOFF PASS | lane: FAIL, 21 checks pass, and routing, drc, lvs, slack and electrical stand in the pending list (record failed only on its own stale row, since removed); top: FAIL, 5 checks pass, 13 are open on the pending list and 13 failed only because their pending rows had nothing left to hold (rows removed) | `signoff run`, run 16 |
| Static IR drop at 1.25 x the sustained power | at most 3% (2.4% at the sustained power, locked; lane 0.6%) | top 1.71% on VDD, 1.53% on VSS from the bumps (`runs/ir_map.png`), lane 0.45% in its sign-off; sign-off's top figure 1.52% on VDD (limit 2.4%) | `scripts/ir_map.tcl`, sign-off `ir`, run 16 |
| SLVT share | at most 28% of instances | lane 23.6%, top 18.9% | `scripts/check_vt.py`, run 16 |
| Utilization on the routed design | 56% | 28.0% over every level's cells on the 520 x 360 um trial outline; lane 50% of its own core | `scripts/check_floorplan.tcl`, `scripts/outline.tcl`, run 16 |
| Outline at 56% | die area goal at RTL freeze | 275.346 x 411.750 um = 113,374 um2 (specification, Outline); the present two-level floorplan does not fit in it | `scripts/outline.tcl`, run 16 |
| Memory BIST in simulation | passes on the final netlist | passes in sign-off's gate-level runs on both final netlists, and a stuck bit in each of the 14 macros is caught on the RTL | sign-off `gatesim`, `bench`, run 16 |
| Four-state run after reset | no control output unknown | passes on the top's final netlist with the lanes' gates; it cannot see an unreset flop inside a lane, since the top qualifies every lane output | `scripts/fourstate.py`, run 16 |
| MBIST group power | below the sustained run's | 53.6 mW for the busiest group against 82.2 mW, with the lanes counted idle (estimates on the abstract SRAM model) | `scripts/mbist_power.py`, run 16 |
| Scan chains | 16 chains shift on the final netlist | all 16 chains shift on the top's final netlist with the lanes' netlist (2,092 to 2,093 flip-flops in chains 0 to 11, 1,263 to 1,264 in 12 to 14, 92 on pclk) | `scripts/scan_flush.py`, run 16 |
| Coverage | 90% of lines and of branches | 99.1% of lines, 98.9% of branches (top configuration); lane 99.3% and 99.5% | sign-off `coverage`, run 16 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top: 25 of 30 (miss, in `signoff/pending`), control passes; lane: 28 of 30 and 17 of 20 | sign-off `mutants`, run 16 |

## Closed and open

Closed: specification and interface, reference model, full-size RTL of
every unit (frozen at commit e6841e5), the top-level testbench (eight runs
passing in sign-off's bench check, which also tests the lane where it
stands), constraints by mode for both levels, the top's clock domain crossings
(listed after run 16 and passing in a `--only crossings` run on its
layout) and its constant read data bits, the flow of both levels from synthesis to GDS with the
lane's timing views one corner a run, the bump assignment and sign-off's
power sources generated from the outline, a full sign-off run of each
level in every mode, coverage above 90% at both levels, gate-level
simulation from any start at both levels, the lane's port skew, and the
project checks on both levels' final databases.

Open (each stands in `signoff/pending` with its figure):

- Neither level routes clean. The lane's register file needs more room
  than a density of 0.66 with a site of padding gives (10,231 violations
  after two rounds, against 8,182 at 0.62 without padding in run 14). The
  top's band overflows at the corner beside the history macro and along
  the north macro row, and its detailed route ran only two rounds.
- Setup fails at both levels: in the lane, a 1.03 ns path from the last
  rotate stage's control into the gain stage; at the top, the BIST select
  of each factor macro, whose hold padding lands on the trunk that drives
  all 256 write data multiplexers. Both call for RTL changes with these
  reports as their reason. The top's route had no timing repair.
- The top was built on the lane's views from after its tree. On the
  routed lane's views it misses hold by up to 44.7 ps at the lanes'
  outputs, and its lane LEF differs from the routed one (`macros`). The
  lane's views carry no shift arcs, so the twelve scan outputs that come
  from the lanes are unconstrained in shift (`constrained`).
- The top's run was not made with `--record` (`record`).
- The outline at 56% (113,374 um2) does not hold the present floorplan:
  the four lanes at 50% of their own cores, the macros and the top's cells
  need about 119,400 um2 of core, and neither the lane at 50% nor the band
  at 28% routes clean yet.
- The design is about six times the planned 50,000 cells (see the
  specification, Size). Sign-off's size check counts only the top's own
  cells and passes, so this stands in the pending list as a project item.
- Mutants: 25 of 30 against 26. None of the five survivors shows at the
  ports in function, so no test that keeps to the specification can kill
  them (see the verification notes).
- CI runs the model tests, sign-off's function checks, the lane through
  placement with its floorplan check and early run, and the top through
  its scan swap with its early run. By hand on commit d7faf22 it passed
  in 27 minutes, and `.ci/run` on a clean clone of commit 45ff7fe with an
  empty HOME passed in 25 minutes, longer than the 20 minutes CI aims at. The false path to
  the `SI` pins in the function and BIST modes rests on the floorplan
  check, which fails any scan flip-flop whose enable is not on `scan_en`;
  `scan_en` is held at 0 there.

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
| `doc/` | specification, interface, units, floorplan, verification, review |
| `runs/` | run table, run records and the layout picture |

## Building and testing

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and OpenROAD-flow-scripts with the ASAP7 platform,
Python 3 with NumPy and pytest, and jemalloc (`libjemalloc2`) for detailed
route.

```
python3 -m pytest -q tests/model                               # reference model
signoff run signoff/sqrd.toml --only lock,design,bench,mutants # function
make lane-synth lane-place lane-cts lane-route lane-gds        # hardened lane (FLOW_DESIGN=sqrd_lane)
make lane-views                                                # its LEF and Liberty, one corner a session
make synth floorplan pdn scan place cts grt                    # top, on the lane's views
make route final gds                                           # top detailed route and GDS, with the lane's GDS merged in
make lane-checks checks                                        # project checks on each level's final database
make handoff                                                   # the top's abstract LEF, netlist, SDC, Liberty and SPEF
make signoff                                                   # lane, then top: sign-off command and project checks
make lane-check-floorplan check-floorplan                      # floorplan and scan targets of each level
bash .ci/run                                                   # what CI runs
```

Stages read their settings from `flow/settings.tcl`, and the lane's from
`flow/lane/settings.tcl` as well. With `ROUTE_ROUNDS=N` detailed route stops
after N rounds; with `ROUTE_TRIAL=1` global route keeps its overflow. make
decides by file dates, so a stage can also be run by hand, for example
`FLOW_DESIGN=sqrd_lane BUILD=build/sqrd_lane openroad -exit flow/cts.tcl`.
Run 16 was built with `ROUTE_ROUNDS=2 make lane-route`, then
`ROUTE_TRIAL=1 ROUTE_REPAIR=0 make grt` and `ROUTE_TRIAL=1 ROUTE_ROUNDS=2
make route` at the top, whose placement and tree used the lane's views
from after its tree (`LANE_VIEWS` pointing at views written by
`flow/handoff.tcl` with `HANDOFF_PLACED=1` from `4_cts.odb`).

`build/` holds every generated file and is not part of the repository.
