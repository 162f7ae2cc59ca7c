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

![floorplan: macro rows, supply pins of the bump columns and signal pins](runs/layout.png)

The block is **not signed off**. Its state is the end of the trial netlist:
full-size RTL with its bench, model and constraints, placed on a designed
floorplan. The picture shows that floorplan (macro rows, the M9 supply pins
under the bump columns and the signal pins), drawn by
`scripts/floorplan_picture.py`. Function figures come from the sign-off run
on commit 7febabd, which the later commits leave unchanged in RTL and bench;
placement figures come from the run recorded in `runs/r02_trial_placement.rst`
on the netlist of commit 89b01f9.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_tone_cycles`) | at most 32 cycles a tone | 32.000 | sign-off bench, `+test=workload` |
| Read latency (`bench_read_latency`) | at most 4 cycles | 4 | sign-off bench, `+test=workload` |
| Detector cycles lost to writes | at most 1 in 32 | 2.785% (1 in 35.9) | sign-off bench, `+test=workload` |
| Tone loop | at most 384 cycles | 342 worst case, lane with three contexts | `scripts/gen_lane_program.py`, RTL assertion in every run |
| Cells (locked ceiling 100,000, size check 150,000) | about 50,000 planned | 294,270 logic cells (326,981 in all) | `signoff run --only size` |
| Setup at SS, 0.63 V, 100 C with OCV | WNS at least 0 | -309 ps after placement on the latest RTL, ideal clocks (trial rule: -51 ps); global route overflow 1,230,740 | run 04, `runs/r02_trial_placement.rst` |
| Hold at SS and FF | at least 0 | not run (no clock tree yet) | |
| Static IR drop at 1.25 x peak | at most 2.4% (locked) | not run (not routed) | |
| SLVT share | at most 28% of instances | 22.4% placed, no final netlist yet | run 04 |
| Utilization on the routed design | 56% | 54.7% after placement (43,164 um2 of cells) | run 03, `scripts/check_floorplan.tcl` |
| Memory BIST in simulation | passes on the final netlist | passes on the RTL, and a stuck bit in each of the 14 macros is caught; no final netlist yet | sign-off bench, `+test=mbist` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | coverage passes; 26 of 30 and 17 of 20 caught | `signoff run --only coverage,mutants` |

## Closed and open

Closed: specification and interface, reference model, full-size RTL of
every unit, the top-level testbench (eight runs passing in sign-off's bench
check), constraints by mode, and a flow through synthesis, floorplan, power
grid, scan swap and global placement.

Open (each stands in `signoff/pending` with its figure):

- The design is about six times the planned 50,000 cells (see the
  specification, Size), so the locked size ceiling fails.
- Placed timing misses the trial rule of -51 ps: the lane's gain stage
  feeds the register-file write in the same cycle (-282 ps). The fix, one
  more pipeline register, is described in the run record and not yet made.
- Clock tree, routing, GDS, IR drop, the scan flush on the real chains and
  the full sign-off run are the next work.
- CI runs the model tests and sign-off's function checks (lock, design,
  bench, coverage, mutants). The flow through global placement takes about
  two hours at this size (synthesis 32 min, placement 70 min), beyond CI's
  budget, so it is not in CI yet, nor is `signoff run --early`, which passed
  on the placed database by hand (sdc, constrained, exceptions, taps). The
  false path to the `SI` pins in the function and BIST modes rests on the
  floorplan check, which fails any scan flip-flop whose enable is not on
  `scan_en`; `scan_en` is held at 0 there.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sqrd` is the top |
| `tb/` | top-level testbench, SRAM models with stuck-bit injection |
| `model/` | bit-accurate Python reference model |
| `tests/` | generated cases, model tests, unit benches, own checks |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist` |
| `flow/` | synthesis settings and the physical stages in Tcl |
| `scripts/` | case and program generators, floorplan, scan and Vt checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, units, floorplan, verification, review |
| `runs/` | run table, run records and the layout picture |

## Building and testing

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and OpenROAD-flow-scripts with the ASAP7 platform,
Python 3 with NumPy and pytest.

```
python3 -m pytest -q tests/model                               # reference model
signoff run signoff/sqrd.toml --only lock,design,bench,mutants # function
make synth floorplan pdn scan place                            # flow stages
make check-floorplan                                           # floorplan and scan targets (about a minute on the full design)
bash .ci/run                                                   # what CI runs
```

`build/` holds every generated file and is not part of the repository.
