First full pass
===============

Run 16 takes both levels from a clean checkout to GDS, however dirty, and
runs the full sign-off on each, so that every class of miss is seen. The
RTL is that of commit e6841e5, whose assertions wait for a first reset.
Every stage ran on a frozen copy of the flow scripts. Thread counts are
given with each stage.

Lane
----

Run 14's lane left thousands of detailed-route violations in the register
file, whose 10 um bins reached 66 to 75% cell density. Run 16 places the
lane at a target density of 0.66 with a site of padding on each side of
every cell.

.. list-table::
   :header-rows: 1

   * - Lane, run 16
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cell area (um2)
   * - synthesis: 67,140 cells
     - n/a
     - n/a
     - n/a
     - 8,033
   * - placed, before setup repair
     - -14
     - -59
     - not run
     - 8,307 (48%)
   * - placed, after setup repair
     - +5.9
     - 0
     - not run
     - 8,307
   * - tree and leaf balancing, before repair
     - -107
     - -6,261
     - -61
     - not read
   * - tree, setup then hold repair
     - -58
     - -1,980
     - +6.1
     - 8,673 (50%)
   * - global route and repair (global-route parasitics)
     - -65
     - -2,702
     - +8.9
     - not read

Placement took four minutes at eight threads, the tree six at six threads
and global route three, with no overflow (24.8% of the resources, 478 mm
of wire).

Leaf balancing
~~~~~~~~~~~~~~

Run 14's lane broke the port skew limit because its gated branches arrived
up to 130 ps before the mean. ``flow/balance_clocks.tcl`` now runs after
the tree: each leaf net whose registers arrive, on average, more than 20 ps
before the mean gets one more clock buffer ahead of its registers, a pass
at a time.

The first version moved every load of a leaf net behind the new buffer.
A leaf net that also feeds buffers then delayed its whole subtree, and the
mean rose with each pass:

::

   [INFO FLW-0181] pass 1: mean arrival 314.7 ps, 42 of 548 leaf nets early
   [INFO FLW-0181] pass 8: mean arrival 393.3 ps, 291 of 548 leaf nets early
   [INFO FLW-0182] 1072 balance buffers, registers at 316.3 to 525.5 ps, mean 409.8 ps

That run was stopped. Only the registers move now, and with a window of
20 ps and up to 16 passes the lane converged in eleven:

::

   [INFO FLW-0181] pass 11: mean arrival 327.6 ps, 0 of 548 leaf nets early
   [INFO FLW-0182] 285 balance buffers, registers at 307.4 to 391.5 ps, mean 327.6 ps

Run 14's registers arrived at 200 to 376 ps. The late end is untouched, so
the spread is now 84 ps.

Lane setup
~~~~~~~~~~

Setup after the tree is 58 ps short, on the path from the gain stage's
registers to the CORDIC output register:

::

   383.2 ^ u_cordic/u_gain/second_x[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  1293.1 ^ u_cordic/out_x[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1280.5 ^ u_cordic/out_x[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   (capture, 263 ps after the edge)
   -58.7   slack (VIOLATED)

The launch register sits three buffer levels under the gain stage's clock
gate, at 383 ps, while the capture register is reached at 321 ps late and
263 ps early. The two clock paths part at the root buffer, so the 5% derates
and the slews of about 250 ps of unshared tree cost about 58 ps, and the
910 ps of logic (a carry chain of MAJ cells) leaves no room. Setup repair
took the path from -107 to -58 ps without closing it. Balancing did not
cause this miss, since the capture register was not among the delayed ones.
It needs useful skew on the output register's leaf (it launches into the
register file with several hundred picoseconds to spare) or a shallower
tree under the gain stage's gate.

Detailed route
~~~~~~~~~~~~~~

The padding did not lower the violation count. At ten threads on jemalloc
the first round took 24 minutes and left 35,649 violations (run 14: 32,700
in 27 minutes at eight threads). A six-round route would have outlasted
the session, so it was stopped in its second round and started again with
two rounds at eleven threads. The second round took about 40 minutes and
left 10,231 violations, against 8,182 in run 14. Padding one site and a
density of 0.66 is therefore no better than no padding at 0.62, and the
register file needs more room than this (a lower local density or a
larger lane).

Lane sign-off
~~~~~~~~~~~~~

The two-round route was filled, streamed to GDS and given its views, one
corner a run, and ``signoff run signoff/sqrd_lane.toml`` ran in full in 18
minutes at eight jobs:

::

   SIGNOFF FAIL sqrd_lane (not signed off): 19 passed; failed: gatesim, clocks; open: routing, drc, lvs, slack, electrical, record

Gate-level simulation and clocks failed only because their pending rows
had nothing left to hold: every gate-level run passes, from all ones too,
and the port skew is 31.8 ps against 51 ps (run 14: 120 ps). Both rows
were removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Run 16
   * - setup at SS, function
     - -3.8 ps, one endpoint
     - -67.2 ps, 54 endpoints, and -12.1 ps at 32 outputs
   * - hold
     - +5.2 ps
     - +4.0 ps
   * - port skew
     - 120 ps
     - 31.8 ps
   * - clock skew, latency at SS
     - not read
     - 79 ps, 293 ps
   * - slew over 320 ps at SS
     - 76 pins
     - 113 pins, worst 417 ps in the register file's read multiplexers
   * - router violations
     - 7,330
     - 9,346, and 1,313 shorts
   * - deck markers beyond a stock block's
     - 355 in 15 rules
     - 571 in 15 rules, nearly all in the register file
   * - LVS shorts
     - 283
     - 335
   * - power in the workload, IR drop
     - 13.1 mW, 0.35%
     - 14.7 mW, 0.45%
   * - gate-level runs
     - fail from all ones
     - pass

The worst setup path in sign-off is not the one seen after the tree. Its
data takes 1.03 ns from the last rotate stage's control register into the
gain stage, more than the period, so it needs a shorter path as well as a
better tree.

The project's lane checks passed on the final database: scan flush,
floorplan, SLVT share (15,543 of 65,829 logic cells, 23.6%) and the clock
report (registers at 303.3 to 392.7 ps, mean 329.0 ps).

Top
---

The top was synthesized with the lanes as black boxes and floorplanned on
the 520 x 360 um trial outline. Its 260 stream inputs now lie in bit order
over the whole band of the west edge (88 to 272 um), not packed into 40 um
at the ingest corner as in run 14. It was placed on the lane's views
written after the lane's tree (``views_cts``, placement parasitics), since
views of the placed lane give wrong setup arcs at the load ports (run 14).

.. list-table::
   :header-rows: 1

   * - Top, run 16
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
   * - placed, before setup repair
     - -297
     - -15,301
     - not run
     - n/a
   * - placed, after setup repair
     - +2.7
     - 0
     - not run
     - n/a
   * - tree with leaf balancing, setup then hold repair
     - -436
     - -34,874
     - +6.5
     - 2,962
   * - tree without leaf balancing, setup repair
     - -110
     - -11,021
     - not run
     - n/a
   * - the same, then hold repair
     - -379
     - -44,921
     - +7.7
     - 3,698
   * - trial global route, five rounds, no timing repair (placement parasitics)
     - -385
     - -49,376
     - -18.6
     - 3,698

Leaf balancing first ran at the top as well. Its registers are on three
clocks, and the lanes and macro clock gates are fed early from the free
tree, so one mean arrival over all of them means nothing: the run added
990 buffers and left the registers at 344 to 955 ps. It now runs in the
lane only.

Hold repair costs the top its setup. The worst path after it runs from a
factor macro's BIST select register through its write data multiplexer
into the macro:

::

   531.6 ^ u_factor_store/g_macro[2].u_sram/bist_sel_q$_DFF_P_/CLK
          (seven hold buffers on the select's trunk, then 256 multiplexers
           and wire buffers of 100 to 130 ps along the macro's pin edge)
  1925.1 v u_factor_store/g_macro[2].u_sram/u_macro/wd_in[253] (fakeram7_256x256)
  1602.9 ^ u_factor_store/g_macro[2].u_sram/u_macro/clk            (capture)
  -379.5   slack (VIOLATED)

The macro's clock pin is reached about 55 ps after the select register and
needs 50 ps of hold, so hold repair pads the select, and because one
register drives all 256 data bits the padding lands on the trunk that
every bit shares. The select is static in function, but it is a register,
so this needs an RTL change (a select register for each group of data
bits, kept apart in synthesis) or a later macro clock, not an exception.

The full global route (40 rounds, four threads) ran 80 minutes and ended
with 6 overflows, all at the corner beside the history macro's top edge
(x 37.6, y 82.1) and under the north macro row, where the history macro's
read data and the factor read data cross:

::

   Total         13259110       3150320           23.76%             2 /  0 /  6
   [ERROR GRT-0116] Global routing finished with congestion.

The spread stream pins moved the worst of run 14's 30 overflows away, but
not all. To reach GDS in the session the top took the trial path
(``ROUTE_TRIAL=1``): five rounds that keep their overflow (552, most of
them in the same corner and along the macro rows), and, with
``ROUTE_REPAIR=0``, no timing repair on the route. A first trial with
repair spent 45 minutes in hold repair (1,354 buffers) and then stopped
when the reports asked for route parasitics after antenna repair
(EST-0005), before it wrote its database; the stage now writes it first.

The detailed route then ran two rounds at twelve threads: 20,434
violations after the first (16 minutes) and 3,644 after the second (about
15 minutes). Fill, the GDS with the routed lane merged in, and the views
followed.

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/sqrd.toml`` ran in full, every mode (``func``,
``shift``, ``mbist``) at every corner, in 75 minutes at ten jobs, with the
routed lane's views and its sign-off run in place:

::

   SIGNOFF FAIL sqrd (not signed off): 5 passed; failed: gatesim, size, equiv, rtl, placement, grid, antenna, power, ir, corners, parasitics, sdc, exceptions; open: mutants, structure, crossings, macros, routing, drc, lvs, slack, clocks, electrical, constrained, levels, record

The thirteen that failed did so only because their pending rows, written
before the top had a layout, had nothing left to hold; the rows were
removed. Among them, gate-level simulation passes on the top's final
netlist from every start, equivalence and the RTL comparison pass, and
sign-off's drop is 1.52% on VDD from the 210 bump points (limit 2.4%).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16 top
   * - setup at SS
     - -570.7 ps in function (646 endpoints, TNS -69.6 ns), -282 ps in the BIST mode, -98.8 ps at ``det_data``
   * - hold
     - -44.7 ps at FF on 322 endpoints, from the lanes' ``done_r`` outputs
   * - port skew, clock slew
     - 140 ps at SS against 50.9 ps; 185.5 ps at TT against 60 ps on 23 pins
   * - slew over 320 ps at SS
     - 148 pins, the worst 411 ps on factor store wire buffers
   * - router violations
     - 3,440, and 496 shorts
   * - deck markers beyond a stock block's
     - 622 in 17 rules, mostly M4 spacing at the north macro row
   * - LVS shorts
     - 270
   * - power in the workload
     - 95.8 mW, 83.5 mW of it in the macros and lanes (estimates on the fakeram models)
   * - clock domain crossings
     - 104 with no entry in the configuration
   * - constant outputs
     - 10 APB read data bits
   * - unconstrained in shift
     - ``scan_out[0]`` to ``scan_out[11]``, which come from the lanes

The hold misses at the lanes' outputs come from the lane's views. The top
was built on the views written after the lane's tree, and the routed
lane's outputs come earlier, as the closing notes warn for a block started
from its tree database. Its LEF also differs from the routed lane's in
its obstructions, which the macros check reports. The next top must be
built on the routed lane's views. The lane's views are written from its
function constraints only, so they have no shift arcs, and the scan
outputs that come from the lanes are unconstrained in shift.

The crossings had never been listed for the top. Entries that follow the
registers, crossings and test control notes were added to the
configuration after the run, and ``signoff run signoff/sqrd.toml --only
crossings`` on the same layout then passed every item (the TAP's test
reset is listed as ``other`` and taken on its reason). The ten constant
outputs are the zero bits of the ID register in the upper half of the read
data, which no other register drives; with an ``[[allow]]`` entry the
structure check passes on the same layout. Both pending rows were removed.

Project checks
~~~~~~~~~~~~~~

``make checks`` on the routed top, after the scripts learned the two
levels (scan flush, four-state, IR map and MBIST power), passed every
check but the floorplan check, which fails on utilization (28.0% of the
trial outline's free core, against 45 to 62%):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush
     - all 16 chains shift 64 bits with no mismatch, chains 0 to 11 through the lanes' netlist
   * - four-state
     - no control output unknown after reset, the lanes simulated from their gates
   * - SLVT share
     - 18.9% at the top, 23.6% in the lane
   * - IR map
     - 1.71% on VDD and 1.53% on VSS at 1.25 times the workload's power (``runs/ir_map.png``)
   * - MBIST group power
     - 53.6 mW for the busiest group against 82.2 mW, with the lanes counted idle
   * - clock report
     - every clock pin has an arrival; the lanes' registers at 585 to 779 ps
   * - outline
     - 113,374 um2 at 56% (see the specification, Outline)

Not run in this session: CI, and a sign-off run of the top with
``--record``.
