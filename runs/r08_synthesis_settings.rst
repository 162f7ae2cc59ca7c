Synthesis settings
==================

The lane synthesized with the flow's settings to 67,140 cells and 8,033 um2,
against a quick count from the start of the project that was about half as
large. That comparison mixed two widths: the quick count of 166,270 cells
was taken with the 26-bit datapath and the 326,981 cells with the 36-bit
one (1.97 times). At the same 26 bits the flow gave 281,413 cells and
33,570 um2 (run 01), which is 1.69 times the count and 1.65 times the area.
Every figure below is for the lane on the RTL of commit e6841e5, which is
also the lane RTL of commit 18def20, at SS with the lane's functional SDC.

A run of the lane in the style of the quick count (flattened, Yosys's
default ABC script, RVT only, xp cells allowed, no buffering) gives 36,230
cells and 4,428 um2. It misses timing by more than 4.5 ns at synthesis,
before any wire, so it is a count and not a netlist that could be used.

Causes
------

Each variant changes one setting from the flow's, or adds one to the
variant before it. Slack is from OpenSTA on the synthesized netlist with
ideal clocks and no wires.

- ABC's speed script ends in ``buffer -c``, which added 6,397 buffers
  (522 um2). Placement removes every one of them first
  (``[INFO RSZ-0026] Removed 6397 buffers.``), so they swell the synthesis
  report and never reach the layout.
- The flow adds a Kogge-Stone carry map whenever ``SYNTH_OPERATIONS_ARGS``
  is empty. Each of the CORDIC's 18 rotation and 4 expansion stages holds
  two 36-bit adders, and Yosys's own Brent-Kung map saves 9,799 cells and
  956 um2.
- The flow passes ``-D 1017.25`` to ABC, but its speed script has no place
  for a delay target, so ``ABC_CLOCK_PERIOD_IN_PS = 3000`` gave the same
  netlist bit for bit. ABC therefore maps each module that is kept apart for
  that module's own shortest path. With every module kept
  (``SYNTH_MINIMUM_KEEP_SIZE = 0``), each of the 18 rotation stages was
  mapped for its own minimum depth. Merging the stages into the CORDIC saves
  a further 5,353 cells and 489 um2, and the stages are then mapped against
  the CORDIC's longest path.
- The don't-use list bars every xp cell, which takes away most of the
  library's inverting gates (AOI, OAI, NAND3, NOR3 and the like), so ABC
  builds the logic from AO21, AND3 and OA21. Allowing them saves 3,693
  cells and 1,245 um2 on top of the two changes above.
- The rest, about 10,900 cells and 820 um2 between that netlist (without
  its ABC buffers) and the quick count, is the speed script's delay
  restructuring and sizing. It was not split further.

The threshold-voltage mix does not change the count. Without SLVT the lane
has the same 67,152 cells and loses 84 ps at synthesis. ``ABC_LOAD_IN_FF``
at 1.0 fF instead of 3.9 fF removes only 106 cells. ABC's area script is
worse on both counts, at 82,145 cells and 9,360 um2.

Fix
---

The lane now drops the Kogge-Stone map (``SYNTH_OPERATIONS_ARGS = -noabc``,
which only repeats ``SYNTH_ARGS``) and keeps only modules above 10,000 gate
equivalents: the CORDIC, the register file, the sequencer and the program
table. Thresholds of 5,000 and 10,000 give the same netlist, and 20,000
merges the program table into the sequencer.

With the Brent-Kung map, a fully flat lane is smaller still (48,942 cells
and 6,271 um2), but ABC then sees the start ports, which arrive 440 ps into
the cycle, as arriving at zero inside one large network. The paths from
those ports into the program table were left at -176 ps at synthesis and at
-146 ps after setup repair:

::

   u_sequencer.u_program.operation[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  964.62 1111.03 -146.41 (VIOLATED)

The xp cells are not taken. Placement's resizer still has them on its
don't-use list, so it cannot size them, and the placed lane with them was
left at -45 ps on its result outputs. Their pin access in the register file
was not checked either, and that file already needed cell padding to route
(run 14).

The top gets the same carry map change. It keeps every module, because the
sign-off's clock-crossing lists, the MBIST constraints, the power scripts
and the four-state test name cells by instance path. Its one synthesis (RTL
of commit 1538873, which changed the factor store's write register) gave
32,385 cells and 3,974 um2. Most of the drop from run 16's 36,930 cells is
that RTL change in the thirteen macro wrappers (613 cells each before, 300
after). The scheduler and sort unit, whose RTL did not change, lost 589 and
159 cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lane synthesis
     - Cells
     - Area (um2)
     - Buffers
     - Inverters
     - Flip-flops
     - SLVT
     - Worst slack (ps)
   * - flow's settings (run 16)
     - 67,140
     - 8,033
     - 6,397
     - 5,526
     - 6,278
     - 31%
     - +88
   * - Brent-Kung carry map
     - 57,341
     - 7,077
     - 5,311
     - 5,019
     - 6,278
     - 31%
     - +43
   * - flat
     - 57,337
     - 7,066
     - 6,251
     - 3,559
     - 6,263
     - 15%
     - -198
   * - xp cells allowed
     - 62,841
     - 6,522
     - 1,967
     - 5,404
     - 6,278
     - 36%
     - +18
   * - Brent-Kung, flat
     - 48,942
     - 6,271
     - 4,939
     - 3,188
     - 6,260
     - 16%
     - -176
   * - Brent-Kung, modules above 10,000 kept (chosen)
     - 51,988
     - 6,588
     - 4,921
     - 2,961
     - 6,242
     - 22%
     - +42
   * - chosen, xp cells allowed
     - 48,295
     - 5,343
     - 1,139
     - 3,080
     - 6,242
     - 28%
     - +16

The placements below ran on the lane outline of the floorplan plan (199.152
x 54.0 um, 10,482 um2 of core) with the flow as it stood in the working
tree, at four threads for the flow's settings and the flat lane and two for
the other two. Run 16's lane was placed on the earlier 130 x 135 um outline
(17,262 um2 of core) and is listed for reference. With the flow's settings
the new outline does not hold the lane:

::

   [INFO GPL-0019] Utilization:                    85.816 %
   [INFO DPL-0034] Detailed placement failed on the following 1213 instances:
   [ERROR DPL-0036] Detailed placement failed.

.. list-table::
   :header-rows: 1

   * - Lane placement
     - WNS before repair (ps)
     - TNS before repair (ps)
     - WNS after (ps)
     - TNS after (ps)
     - Cell area (um2)
   * - run 16, flow's settings, 130 x 135 um
     - -14
     - -59
     - +5.9
     - 0
     - 8,307 (48%)
   * - flow's settings
     - failed
     - n/a
     - n/a
     - n/a
     - n/a
   * - Brent-Kung, flat
     - -333
     - -18,400
     - -146
     - -3,394
     - 6,866 (65%)
   * - chosen
     - -97
     - -19,799
     - +1.3
     - 0
     - 7,023 (67%)
   * - chosen, xp cells allowed
     - -135
     - -36,788
     - -45
     - -6,047
     - 6,055 (58%)

With the chosen settings the lane places at 67% and ends setup repair at
+1.3 ps, with the result outputs (``done_r``) as its worst endpoints. The
SLVT share at synthesis falls from 31% to 22%. Setup repair runs to zero
slack with no margin, so the figures after it show that the netlist can be
repaired, and the figures before it show how much work that took.

The gain and CORDIC changes of the setup fix reached the working tree after
these runs, uncommitted. On that RTL the flow's settings give 67,479 cells
and 8,068 um2, and the chosen ones 51,420 cells and 6,505 um2, with +124 ps
against +244 ps on register-to-register paths at synthesis. The worst path
moves from the gain stage to the rotation stages, which ABC now maps against
a shorter CORDIC path. The chosen netlist places at 6,912 um2 (66%) and goes
from -84 ps before setup repair to +2.9 ps after it, with rotation stages as
the worst endpoints.

Not checked
-----------

- No new netlist went through the clock tree, routing or sign-off, so the
  -65 ps of run 16's global route was not measured again, and hold was not
  run.
- Yosys removed 36 flip-flops once the CORDIC's stage boundaries were gone.
  They were not checked one by one, and no simulation ran on the new
  netlist.
- The floorplan plan counts about 6,300 um2 of routed cells per lane. The
  chosen lane is already at 7,023 um2 after placement.
- The top was synthesized once and not placed. At synthesis, without
  wires or buffers, its worst path is -431 ps from the factor store's write
  register to the data pins of the thirteen macros, which that register now
  drives directly. Run 16's top netlist had no failing path there.
