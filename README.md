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

![placed layout](runs/layout.png)

The block is **not signed off**. Its state is the end of the trial netlist:
full-size RTL with its bench, model and constraints, placed on a designed
floorplan. Figures below come from commit `FIGURES_COMMIT` unless a row
says otherwise.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (`bench_tone_cycles`) | at most 32 cycles a tone | 32.000 | sign-off bench, `+test=workload` |
| Read latency (`bench_read_latency`) | at most 4 cycles | 4 | sign-off bench, `+test=workload` |
| Detector cycles lost to writes | at most 1 in 32 | 2.785% (1 in 35.9) | sign-off bench, `+test=workload` |
| Tone loop | at most 384 cycles | 342 worst case, lane with three contexts | `scripts/gen_lane_program.py`, RTL assertion in every run |
| Cells (locked ceiling 100,000, size check 150,000) | about 50,000 planned | 294,270 logic cells (326,981 in all) | `signoff run --only size` |
| Setup at SS, 0.63 V, 100 C with OCV | WNS at least 0 | PLACED_WNS after placement | `runs/` |
| Hold at SS and FF | at least 0 | not run (no clock tree yet) | |
| Static IR drop at 1.25 x peak | at most 2.4% (locked) | not run (not routed) | |
| SLVT share | at most 28% of instances | PLACED_SLVT | `scripts/check_vt.py` |
| Utilization on the routed design | 56% | PLACED_UTIL at placement | `scripts/check_floorplan.tcl` |
| Memory BIST in simulation | passes, catches a stuck bit | passes, stuck bit caught (RTL) | sign-off bench, `+test=mbist` |

## Closed and open

Closed: specification and interface, reference model, full-size RTL of
every unit, the top-level testbench (eight runs passing in sign-off's bench
check), constraints by mode, and a flow through synthesis, floorplan, power
grid, scan swap and global placement.

Open (each stands in `signoff/pending` with its figure):

- The design is about six times the planned 50,000 cells (see the
  specification, Size), so the locked size ceiling fails.
- Placed timing, the scan chains and every layout, deck and power check
  after placement: clock tree, routing, GDS, IR drop and the full sign-off
  run are the next work.
- Coverage and mutant figures are in the table of `runs/` once measured.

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
make check-floorplan                                           # floorplan and scan targets
bash .ci/run                                                   # what CI runs
```

`build/` holds every generated file and is not part of the repository.
