Fixed outline, first attempt
============================

Run 17 is the first attempt at the outline fixed at RTL freeze (275.346 x
411.750 um), with the floorplan of the floorplan notes (Plan for the fixed
outline): the four lanes as slabs stacked in the band between the macro
rows, loads on their west edges and results on their east edges. Two
placement probes on today's RTL came before it and decided three changes.

Probes
------

The first lane probe took a netlist with the xp cells allowed (6,522 um2)
into a 199.152 x 54 um slab. Placement ended at -1,306 ps: the xp cells
drive the slab's long nets with slews up to 990 ps, and the flow's resizer
may not size them.

::

   u_cordic/g_expand[2].u_expand/_2536_/Y (A2O1A1O1Ixp25_ASAP7_75t_R)  990.5 slew, 445.6 delay

The second lane probe (Brent-Kung carry map, flattened) placed at -146 ps
and 65% utilization. Its views, taken before the lane's tree, served the
top probe: the top's floorplan, grid and placement passed, and placement
ended at -100 ps on 6 endpoints. A quick global route of that placement
(five rounds, 0.25 adjustment) left 257,304 overflows:

::

   M3              1150550        776446           67.48%             1 /  9 / 107873
   Total          6510503       3411827           52.40%            34 / 24 / 257304

Binned by location, the overflow lay over the lanes' span and over the
north macro row, and the nets in the overflowed bins were the read gather
(``u_read_port`` nets in 47,190 bins, ``rd_data`` in 29,594) and the factor
store (23,640). The flat gather tree's nodes stood between the two rows, so
its nets crossed the lanes, which block M1 to M7. The read gather is now a
chain along each row inside the macro wrappers (design review row 28).

The top probe's tree fed the lanes from the root, 200 um away at the
middle of the south edge, and the feeds loaded the root itself: the lanes'
clock pins came out at 742 to 773 ps against an aim of 313 ps. The clock
now enters at the middle of the band on the west edge, beside the lanes'
clock pins, and a lane is fed only from a tree net within 40 um. A second
top probe on that change is not a test of the feed: its lane views came
from the placed lane, whose clock pin carries every flip-flop's clock pin
(1,080 ps at the pins).

Run 17
------

Run 17 builds the lane from the new synthesis (51,420 cells, 6,510 um2)
and the gain fix, in a 226.8 x 54 um slab, and the top on the lane's views
from after its tree, with the read gather as one chain per row. Threads:
eight for the lane up to global route, ten for its detailed route, five for
the top.

.. list-table::
   :header-rows: 1

   * - Run 17
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cell area (um2)
   * - lane, placed after setup repair
     - -31.4
     - not read
     - not run
     - 145 (quick route, five rounds)
     - 6,920 (58%)
   * - lane, after its tree and repair
     - -48.5
     - not read
     - +7.8
     - not run
     - 7,290 (61%)
   * - lane, global route at 0.25 on every layer
     - not read
     - not read
     - not read
     - about 120, stopped after 55 minutes
     - 7,290
   * - lane, global route at 0.15 on M2, M4 and M6, after repair
     - -48.1
     - -1,024
     - +10.0
     - 0
     - not read
   * - top, placed after setup repair
     - -344.7
     - -92,257
     - not run
     - 416,091 (quick route, five rounds)
     - 6,147 (top's own cells)

Lane global route. The first route looped for 55 minutes through five
rounds of 40 repair iterations and did not converge. A separate route of
the same database with congestion allowed showed 117 overflows, all on the
horizontal layers (M2 36, M4 67, M6 14) and all in gcells at x = 173, 179
and 184 um, which are M5 strap positions (0.3 um plus multiples of 5.4
um) in the register file. The vias from the M2 rails up to each M5 strap
take horizontal tracks there, and the slab's nets run mostly east and west
(M5 and M7 stayed at 14% and 2.5%). With 0.15 in place of 0.25 on M2, M4
and M6 the route had none:

::

   M2              342067        188213           55.02%             0 /  0 /  0
   Total          1821693        617924           33.92%             0 /  0 /  0

Top placement. The worst path is the south row's gather, from F8 through
five wrapper stages to ``det_data``, with 556 ps of slew on the last wire:

::

   u_factor_store/g_macro[8].u_sram/u_macro/rd_out[163] (fakeram7_256x256)  239.8
   ...
   u_read_port/_656_/A (OR2x6_ASAP7_75t_SL)   556.2 slew   184.3 delay
   -344.7   slack (VIOLATED)

The quick route of the top's placement left more overflow than the probe's
(416,091 against 257,304), now at the band's east end. In the east region
(x 256 to 274 um) the nets in overflowed gcells are the factor store's
(21,488), the read port's (6,895), ``done_r`` (5,292) and the scheduler's
(4,574). Over the lanes' footprint, where the top has no tracks on M1 to
M7, another 29,363 overflows come from the same nets. The east region is
17.4 um wide and holds the factor store, which takes all four result buses
from the lanes' east edges, the read port and the row gathers' ends, so its
nets spill over the lanes. This is the first of the attempts at the fixed
outline, and it does not route.

Top tree. Fed after the tree from nets within 40 um of their pins, the
lanes' clock pins arrived at 722 to 858 ps against an aim of 503 ps, and
the macro clock gates at 833 to 900 ps against 664 ps: the feeds load the
tree nets they hang on, and the top's registers averaged 543 ps before the
feeds and 884 ps after them. Kept on the tree with their views' insertion
delay (``lane_clock_in_tree``), the lanes pulled the top's registers to 747
ps on average and the macro gates to 1,073 to 1,166 ps. Balancing the
boundary registers to those late lanes then added 613 and 690 buffers. The
top's tree is open (item of the pending list).

Second attempt: every lane pin on the west edge
-----------------------------------------------

The cause of the first attempt's overflow was the east region's width, not
the total area: the top's own cells took 34% of its rows, but the factor
store, which captures all four result buses, had to stand in the 17.4 um
between the lanes and the core's east edge. The second attempt puts every
lane pin on the lane's west edge (M4 and M6, at least 0.128 um apart on
each), so the result buses end in the west region beside the scheduler,
where the loads start, and moves the lane stack 9.5 um east
(``lane_west`` 35.5 um). The east region then holds only the read port's
output register beside the detector ports.

A probe of this change took run 17's lane netlist through its tree with the
new pins, and the top's run 17 netlist through placement on that lane's
tree views. Its routability-driven global placement diverged:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

so it was placed timing-driven alone (``place_routability`` is now 0 at the
top). A quick global route of that placement left 61,061 overflows, against
416,091 for the first attempt's routability-driven placement:

::

   M3               953308        500234           52.47%             1 /  8 / 16841
   M6              1043787        575578           55.14%             6 /  1 / 22563
   Total          5693971       2518068           44.22%            20 / 21 / 61061

Placement ended at -350.2 ps on 171 endpoints (938 in the first attempt).
What overflow is left lies over the north macro row (x 90 to 220 um), in
the nets of the macro wrappers (49,237 of the overflowed gcells' nets are
wrapper nets, 24,731 factor store nets), and at the corner between H and
the west region (``sched_hist_rdata``, ``u_history``, ``u_mbist``). Each
wrapper reads its macro's 256 output bits twice, in the read gather and in
the BIST comparator, so the read escapes of the north row crowd M5 to M7
over the macros. The third attempt aims at that: one comparator behind the
row gather instead of one in each wrapper, or strips wide enough to hold
both beside their macros. It was not run in this session, and neither the
lane nor the top was routed on the second attempt's floorplan.

Lane detailed route
-------------------

Run 17's lane went into detailed route from the global route with no
overflow, at ten threads, and was stopped after three rounds, when the
count had nearly stopped falling:

::

   [INFO DRT-0199]   Number of violations = 44169.
   [INFO DRT-0199]   Number of violations = 21232.
   [INFO DRT-0199]   Number of violations = 19564.

Each round took 20 to 30 minutes. Of the 19,564 violations after the
third, 17,410 lie between x = 160 and 200 um, the middle of the register
file, which stands at the lane's east end (x 143 to 226 um). Their nets are
the register file's (31,528 of the named nets), and the rules are M2
end-of-line keep-out (8,118 in that stretch), shorts (3,829), metal spacing
(2,260) and end-of-line spacing (1,971), on M2, M4 and M3. It is the same
stretch where global route had found its last horizontal overflows at the
M5 straps. The register file's read multiplexers gather every word's bits
there, so the local pin and wire density, not the lane's average of 61%,
decides. The next lane run pads the register file's cells (a site on each
side of its cells only, about 480 um2) and keeps the rest of the lane as
it is; the M5 strap pitch in the lane is the other candidate. Neither was
run in this session, so the lane has no routed database on the fixed
outline, and no views or sign-off run.

Register file padding
---------------------

A probe on the flow of the second attempt (every lane pin on the west
edge) gave the register file's cells alone a site of padding on each side
(``regfile_padding``) and took run 17's lane netlist through its tree.
Routed globally at 0.25 on every layer with congestion allowed (ten
rounds), like run 17's tree database, it left 37 overflows against 117:

::

   M2              298157        164062           55.03%             1 /  0 / 11
   M4              324398        111559           34.39%             1 /  0 / 16
   Total          1717460        582367           33.91%             4 /  1 / 37

After its tree and repair the lane stood at -2.3 ps and +8.9 ps of hold
(run 17: -48.5 and +7.8 ps), at 60% of its core. Both the pin edge and the
padding changed between the two, so the figures do not split the gain
between them. Detailed route was not run on it.
