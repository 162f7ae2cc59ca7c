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

The block is **not signed off**, and neither level is routed on the
outline fixed at RTL freeze (275.346 x 411.750 um). The four hardened
lanes (`sqrd_lane`) stand as flat slabs stacked in the band between the
macro rows (floorplan notes, Plan for the fixed outline). Four attempts at
that outline are recorded in `runs/r09_fixed_outline.rst`. The fourth,
now the flow's, puts each macro pair's wrappers in a 9 um pin channel, and
its top placement routes globally with 294 overflows after 40 rounds (run
22), against 74,412 to 416,091 in a quick route of the earlier three.
The picture is run 22's placed top, drawn from its placement database by
`make picture`'s scripts.

Figures come from runs 17 to 22 (`runs/r09_fixed_outline.rst`): the lane
on the RTL of commit 959fca5 with the committed lane flow (run 19), the
top on the RTL of commit deaefce with the flow of commit 4ceb329 (run 22),
unless a row names run 16 (`runs/r07_first_full_pass.rst`, RTL of commit
e6841e5, flow of commit 79a25c0), whose sign-off runs are the latest at
either level. Figures that rest on the fakeram models are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_tone_cycles`) | at most 32 cycles a tone | 32 | sign-off bench, `+test=workload`, on the RTL of commit deaefce |
| Read latency (`bench_read_latency`) | at most 4 cycles | 4 | sign-off bench, `+test=workload`, commit deaefce |
| Detector cycles lost to writes | at most 1 in 32 | 2.785% (1 in 35.9) | sign-off bench, `+test=workload`, run 16 |
| Tone loop | at most 384 cycles | 358 worst case with random neighbours | `scripts/gen_lane_program.py --figures F`, RTL assertion in every run |
| Cells (locked ceiling 100,000 at the top, 134,000 in the lane) | about 50,000 planned | lane 51,420 and top 33,728 at synthesis, about 239,000 over both levels (run 16: 305,000); the top's own cells and the lane's pass their ceilings, the sum does not | synthesis reports, run 17 |
| Setup at SS, 0.63 V, 100 C with OCV | WNS at least 0 | lane after global route: -16.8 ps (run 19; the gain path of run 16, -67.2 ps at sign-off, is fixed); top after placement: -141.6 ps (run 22), -379.3 ps after its tree's setup repair | flow reports, runs 19 and 22 |
| Hold at SS and FF | at least 0 | lane after global route: +9.9 ps (run 19); top before hold repair on its tree: -252 to -269 ps on the history's data, and the repair runs out of buffers (run 22); run 16 flat timing: -89.3 ps at SS, -74.2 ps at FF at the lanes' outputs, which the lane's views hide from sign-off (-8.0 and -44.7 ps) | flow reports, run 17; `scripts/flat_timing.py`, run 16 |
| Flat timing across the levels | no violation | run 16: setup -570.7 ps at SS in function, -282.3 ps in BIST; hold as above; the twelve scan outputs from the lanes are timed | `scripts/flat_timing.py`, run 16 |
| Port skew | at most 51 ps | lane: 31.8 ps (run 16); top: 140 ps at SS (run 16); the top's tree on the fixed outline is open (run 22: lanes fed 113 to 152 ps after their aim, macro gates within 124 ps of theirs) | sign-off `clocks`, run 16; flow reports, run 22 |
| Global route overflow | none | lane: 0 after 0.15 on the horizontal layers (run 19); top: 294 after 40 rounds on the fourth attempt's placement, at the history macro's corner (quick routes: 416,091, 101,330, 74,412 and 1,453 for attempts 1 to 4) | runs 17 to 22 |
| Detailed route | no violations | lane: 41,012, 18,693, 17,553, 9,138 and 6,336 after five rounds (run 19, register file padded a site), nearly all in the register file, not yet converged; top: not run on the fixed outline | run 19 |
| DRC, LVS | no class beyond a stock block's, no error | run 16: lane 571 markers and 335 shorts, top 622 markers and 270 shorts | sign-off `drc`, `lvs`, run 16 |
| Sign-off runs | SIGNOFF PASS | run 16: lane FAIL with 21 checks passing, top FAIL with 5; not run on the fixed outline | `signoff run`, run 16 |
| Static IR drop at 1.25 x the sustained power | at most 3% summed over the levels (locked 1.8% top, 0.6% lane at the sustained power) | run 16 on its trial die: worst sum 2.793% on lane 1's VDD (top 15.26 mV at the lane, lane 4.30 mV), top alone 2.180%; not robust, since the script's lane power is 1.76 times sign-off's; sign-off's top figure 1.52% | `scripts/ir_map.tcl`, sign-off `ir`, run 16 |
| SLVT share | at most 28% of instances | lane 23.6%, top 18.9% | `scripts/check_vt.py`, run 16 |
| Utilization | 56% on the routed design | run 22 placed: 44.8% over both levels (lanes at 6,851 um2, 57% of their core), the top's own cells at 31.0% of its rows; the floorplan check passes on it | `scripts/check_floorplan.tcl`, run 22 |
| Outline | die at most 113,374 um2 (goal) | every run since 17 is on 275.346 x 411.750 um (113,374 um2); none is routed yet, and the fourth attempt's placement routes globally with 294 overflows | runs 17 to 22 |
| Memory BIST in simulation | passes on the final netlist | passes on the RTL from the TAP and APB with a stuck bit in every macro and the late-decoder fault; on netlists, run 16 | sign-off `bench`, commit deaefce; `gatesim`, run 16 |
| Four-state run after reset | no control output unknown | passes on the RTL (commit 959fca5) and on run 16's top netlist; it cannot see an unreset flop inside a lane | `scripts/fourstate.py` |
| MBIST group power | below the sustained run's | 40.45 mW for the busiest group, 32.0% of 126.54 mW, with the lanes clocked as in the MBIST run (estimates on the abstract SRAM models) | `scripts/mbist_power.py`, run 16 |
| Scan chains | 16 chains shift on the final netlist | all 16 on run 16's top netlist with the lane's netlist | `scripts/scan_flush.py`, run 16 |
| Coverage | 90% of lines and of branches | 99.1% and 98.9% (top), 99.3% and 99.5% (lane) | sign-off `coverage`, run 16 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top: 26 of 30, control 17 of 20 (commit 18def20); lane: 28 of 30 and 17 of 20 (run 16) | sign-off `mutants` |

## Closed and open

Closed: specification and interface, reference model, full-size RTL of
every unit (frozen at commit e6841e5, with the changes of design review
rows 17, 27 and 28 since), the top-level testbench (eight runs passing in
sign-off's bench check, which also tests the lane where it stands),
constraints by mode for both levels, the flow of both levels from synthesis
to GDS (run 16, on the trial outline), the bump assignment and sign-off's
power sources generated from the outline, the floorplan plan for the fixed
outline with its review and design review row 29 (the wrappers in the pin
channels), the project's own checks (scan flush, four-state, SLVT share,
floorplan, outline, IR map summed over the levels, MBIST group power, flat
timing, hand-off view read-back), each seen to fail on a bad input, the
top's mutant bar, the hand-off view scripts (`make handoff`, `make
check-views`, tried on run 16's databases) and the integration notes
(`doc/integration.rst`). CI runs sign-off's function checks beside the
flow: `.ci/run` on a clean clone of commit d0ceb6f with an empty HOME
passed in 930 seconds, beside a ten-thread detailed route (commit 821c8db:
796 seconds on a quieter machine).

Open (each stands in `signoff/pending` with its figure):

- Neither level is routed on the fixed outline. Three attempts did not
  route at placement (quick global routes of 416,091, 101,330 and 74,412
  overflows), because each macro's read data had to leave its pin channel
  and run along a 4.6 um strip beside the incoming gather bus. The fourth,
  the flow's now, gathers in 9 um pin channels: its placement routes
  globally with 294 overflows after 40 rounds, all at the history macro's
  corner, where the history's data leaves the channel it shares with F7
  (run 22). Wider dies alone did not help (25,533 overflows at 335 um).
- The top's clock tree: fed from the clock port's net, the lanes arrive
  113 to 152 ps after their aim and the macro gates within 124 ps of
  theirs, and hold repair runs out of buffers on the history's data, so
  the tree stage does not finish at the flow's buffer limit. A probe with
  the limit at 30% finished with 7,457 hold buffers, hold +5.0 ps and
  setup -347.7 ps. Port skew and clock slew at the top (run 16: 140 ps and
  185.5 ps) wait for it.
- The lane's register file: detailed route of the committed lane (run 19)
  fell from 41,012 to 6,336 violations in five rounds of 26 to 65 minutes,
  nearly all in the register file, and has not converged; three sites of
  padding made the register file's global route worse (run 23). Global route needs 0.15 on the horizontal layers.
- Setup at both levels (lane -16.8 ps at global route, top -141.6 ps after
  placement and -347.7 ps after its tree), hold at the lanes' outputs
  (flat timing), slew.
- DRC, LVS, antennas and the ECO stage (`flow/eco.tcl`, whose repair half
  ran on run 16's routed lane and whose route half has not run) at both
  levels, and a sign-off run with `--record` at each. The power grid of the
  fixed outline (20 bumps a rail) has not been analysed, and the hand-off
  views, memory BIST on the netlists and release 1.0 wait for routed
  databases.
- The size over both levels (about 239,000 cells against the planned
  50,000); the ceilings are locked per level and each level passes its own.
- The IR sum passes on run 16 only with the script's lane power, 1.76 times
  sign-off's.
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

```
python3 -m pytest -q tests/model                               # reference model
signoff run signoff/sqrd.toml --only lock,design,bench,mutants # function
make lane-synth lane-place lane-cts lane-route lane-gds        # hardened lane (FLOW_DESIGN=sqrd_lane)
make lane-views                                                # its LEF and Liberty, one corner a session
make synth floorplan pdn scan place cts grt                    # top, on the lane's views
make route final gds                                           # top detailed route and GDS, with the lane's GDS merged in
make lane-checks checks                                        # project checks on each level's final database
make flat-timing                                               # both levels timed flat from sign-off's netlists and SPEF
make lane-eco eco                                              # ECO repair on a routed database (written, not yet run)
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
