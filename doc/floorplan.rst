Floorplan
=========

The ``sqrd`` block has two levels in ASAP7. The rotation lane
``sqrd_lane`` is hardened once and placed four times at the top. The
fourteen fakeram macros stand in two rows along the north and south edges of
the core, the four lanes in a stack of flat slabs in the band between the
rows, and the top's logic to the west and east of the stack and in strips
beside the rows carries the data flow from the channel input on the west
edge to the detector port on the east edge. The scripts in
``flow/`` build the floorplan, the power grid, the scan chains and the
placement of both levels, and find every macro, lane, port and flip-flop by
query. ``flow/settings.tcl`` holds the numbers below, grouped by stage, and
``flow/lane/settings.tcl`` the lane's, which a stage reads over the top's
when ``FLOW_DESIGN=sqrd_lane``.

Why the lane is hardened
------------------------

The flat design is about 321,000 instances, 255,000 of them in the four
lanes. Its first detailed-route round had reached 60% after 70 minutes at
twelve threads and held 41 GB (run 12), so a clean route and a full
sign-off run of the flat block did not fit in one working session. One lane
is about 67,000 cells and the top without lanes about 35,500, so each level
routes in well under an hour, and the lane is routed once for all four
copies. The cost is a fixed budget at the lane's ports and a lane clock that
the top must feed early by the lane's own insertion delay.

Plan for the fixed outline
--------------------------

The outline is fixed at 275.346 x 411.750 um (specification, Outline). Its
core is 272.322 x 408.510 um (111,246 um2) from x = 1.512, y = 1.620. The
fourteen macros take 37,865 um2 of it, so the lanes and the top's logic
share about 73,400 um2 once the macro rows' channels are counted. The
trial floorplan (lanes at the east end of the macro rows) needs 28 um more
width than the die has east of the rows, so the lanes move into the band
between the rows, where they stand as four flat slabs stacked north to
south. Each slab takes its loads and gives its results on its west edge,
which faces the scheduler and the factor store, and no lane bus has to
cross another lane. The first attempt (run 17) gave the results on the
east edge, and the factor store then stood in a 17 um east region whose
nets spilled over the lanes (run record of the fixed outline).

.. code-block:: text

   y 410 +-------------------------------------------------------------+
         | F0 | F1   F2 | F3   F4 | F5   F6 |   east strip              |
   y 326 +-----------------------------------------------------------+-+
         | north strip: write bus repeaters                              |
         | west  |<> L0  loads and results                       | east |
 s_axis->| ingest|<> L1                                           | read |->det_*
    clk->| sched |<> L2                                           | port |
         | store |<> L3                                           |      |
         | south strip: write bus repeaters                              |
   y 86  +-----------------------------------------------------------+-+
         | H  | F7   F8 | F9   F10| F11  F12|   east strip              |
   y 2   +-------------------------------------------------------------+
           APB, TAP, MBIST above H            scan, test_mode

The lanes keep their own state. R stays in a lane's register file from
tone to tone, and the sort unit in the scheduler works on the applied rows
that the history returns, so no R flows between the lanes' ends. The only
signals between the west and east regions are the read port's address and
select from the detector side, the row gathers' ends and the detector's
symbol event, about 40 nets besides the gathers.

Area budget
~~~~~~~~~~~

The top's figures come from run 16's routed top by unit (6,352 um2 of
cells with 3,698 hold buffers). The lane's come from the synthesis
settings of the synthesis record (``runs/r08_synthesis_settings.rst``),
which place at 7,023 um2. At run 16's 8,686 um2 of routed lane cells the
slab would be about 270 um wide at 62% and the plan would not fit. The slab
is 226.8 um wide, so the placed lane fills 59% of its core, and the west and
east regions take what is left of the band's width.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Area (um2)
     - Holds
     - Cells (um2, run 16)
   * - macro rows
     - 2 x 259.75 x 84.0
     - 43,638
     - 13 factor macros and H, three 9.0 um pin channels a row, each with
       5 um of rows for its pair's wrappers (address and control muxes,
       BIST comparators, the read gather's stage)
     - macros 37,865, wrappers about 800 after the write register took
       the BIST data, gather about 400
   * - H corner
     - 33.25 x 35.2
     - 1,170
     - rows above H, open to the west region: APB, TAP, MBIST controller,
       and the history's read registers and write logic beside H's pins
     - 230 for APB, TAP and MBIST
   * - east strips
     - 2 x 12.5 x 84.0
     - 2,100
     - the wrappers of F6 and F12 and the ends of the two row gathers
     - with the east region
   * - north and south strips
     - 4.6 and 5.4 (clear of halos) x 231 beside the lanes
     - 2,300
     - write bus and address repeaters
     - a few hundred
   * - west region
     - 33.6 x 236.25
     - 7,940
     - ingest, history port, scheduler and sort, factor store (result
       capture, packing, write register), APB, core configuration
     - 3,580 plus a share of the taps, clock and hold buffers, about 4,200
   * - lanes
     - 4 x 226.8 x 54.0, 2.256 um apart
     - 48,990
     - ``sqrd_lane``, R0, loads and results west
     - 4 x about 7,300 (7,023 placed with the new synthesis)
   * - east region
     - 8.0 x 236.25
     - 1,890
     - the read port's output register beside the detector ports
     - about 300
   * - lane halos
     - 2.0 um round each lane
     - about 3,600
     - no cells
     -

The figures add up to the core with the macro halos (about 4,000 um2)
counted. The west region holds its cells at about 50%, and the east region
with the east strips, which hold the ends of the row gathers, at a few
percent. The lanes take the density, and
their register file is what must route at it.

Lane outline and pins
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 226.8 x 54.0 um, core 0.54 um inside it (196 rows of 0.27 um),
       11,945 um2 of core
   * - west edge
     - every pin, 563, on M4 and M6 at least 0.128 um apart on each, with
       ``clk`` in the middle: about 360 slots on M4 and 410 on M6
   * - placement at the top
     - x = 37.152 um (86 x 0.432), y a multiple of 0.192 um (four M4 and
       three M6 tracks), all four in R0, L0 to L3 from north to south, the
       stack centred in the band with 2.256 um between lanes

Every lane keeps R0, so the load bus's pins lie in the same order on every
lane and the bus runs straight down the west region. A y of a multiple of
0.192 um puts each lane's M4 and M6 pins on the top's tracks. The first
plan's 2.16 um grid (eight rows and 45 M4 tracks) left L0 and L2 half an M6
track off, and detailed route found no access point for L0's ``cg_test``
(run 41). The lane's rows need no parity with the top's, since the halo
keeps the top's rows 2 um away.

Lane register file
~~~~~~~~~~~~~~~~~~

The register file's 2,904 flops stand as an array at the lane's west end,
x 2.16 to 91.3 um. Each of the 22 bits has a column, 4.05 um apart, that
holds all 132 words spread evenly over the 196 rows, addresses in order and
the three contexts of an address side by side. A word takes the same row in
every column. A bit's read trees, write data and row loads then run down
its column on M3 and M5, and a word's clock, write selects and read selects
along its row on M2, M4 and M6. The operand read gathers each pair of
addresses over the three contexts first, six words that stand together in
the column, and merges the 22 pairs after that (design review row 30). The
flops are fixed for global placement only, so the legaliser and repair
may still move and size them. Placed freely, the words clustered round
their clock gates and every bit's read tree spanned the register file, and
its multiplexer band needed more horizontal tracks than M2, M4 and M6 hold
(run record of the register file).

Track budget
~~~~~~~~~~~~

Horizontal tracks are M2 (about 26 a micron, half of them free where cells
stand), M4 (20.8 a micron) and M6 (15.6 a micron, 26% of it under the M6
straps over the band and 13% over the macro rows). Vertical tracks are M3
(27.8), M5 (20.8) and M7 (15.6). The macros block M1 to M4, and the lanes
M1 to M7. Over a macro row only M6 runs east and west, and M5 and M7 north
and south. The top routes nothing over a lane.

Each macro's read pins (``rd_out``, the end nearest the band) end in the
pin channel, where the pair's wrappers stand, so the read data never leaves
the channel. Only the gathered word does, on M6 over the next macro to the
next channel. The write data is one 256-bit bus from the factor store's write
register to all thirteen macros, since the register also carries the BIST
data. It runs west to east on M6 over each row, and drops on M5 to each
pair's pins. Every macro therefore uses the same 256 M6 tracks for its
write data, and its read escapes use none.

.. list-table::
   :header-rows: 1

   * - Cut
     - Tracks that cross it
     - Nets that cross it
     - Use
   * - north-south line through the lanes (each side of them)
     - 1,140 on M6 over the macro row, 260 in the strip (4.9 um clear):
       1,400
     - write bus 256, address and enables 30, BIST bus and fail 20, the
       read gather's west and east chains 512, the east-west handshake
       about 20: about 840
     - 60%
   * - one lane's west edge from the west region
     - 1,100 on M4 and 620 on M6 over the lane's 53 um, and about 700 free
       on M2: 2,420
     - 382 results, and the lane's own copy of the load row (128) with
       about 50 controls
     - 23%
   * - a macro row's edge over one macro pair and its channel (69.5 um)
     - 1,390 on M5, 900 on M7: 2,290
     - read data 2 x 256, write bus drops 256, address and controls 20:
       790
     - 34%

The read gather is the largest flow. Each macro's 256 read bits are ANDed
with its select in its pin channel and ORed into a chain that runs east
from channel to channel. Each row has a west and an east chain (F0 to F3
and F4 to F6, F7 to F9 and F10 to F12), merged by one OR at the row's east
end, so at most 512 wires a row cross any north-south line. The write bus
runs the same way from the write register in the west region. With the gather stages in the 4.6 um strips instead, the read
bits had to turn along the strip beside three 256-bit buses in each
macro's stretch (third attempt, run record of the fixed outline). Left
as one flat tree, thirteen read buses of 256 would cross the lanes' span
(3,328 wires against about 2,800 tracks on both sides), which is what
overflowed at run 16's north row.

Timing of the long paths
~~~~~~~~~~~~~~~~~~~~~~~~

- Read: a macro's access, at most about 300 um of channels and M6 over
  the macros with the AND-OR chain, and the output register (``det_data``) in the east
  region at band height. The detector's ports are on the east edge at band
  height, beside that register.
- Write: the write register in the west region to the pins of F6 and F12,
  about 250 um on M6 with repeaters, in one cycle.
- BIST: the controller in the H corner drives the macro wrappers' bus
  registers, at most about 300 um away, and each wrapper compares its own
  read data, so no BIST read data crosses the die.
- Lane ports: every lane port is registered at the top on its far side,
  in the scheduler or the factor store's capture registers, both in the
  west region, with the budgets of the lane's constraints.

Clock, power and test
~~~~~~~~~~~~~~~~~~~~~

- ``clk`` and ``rst_n`` enter at the middle of the band on the west edge,
  beside the lanes' clock pins (the middle of each lane's west edge). The
  tree feeds each lane's ``clk`` early by the lane's insertion delay from a
  net near the pin, and reaches the east region along the strips. From the
  middle of the south edge (the first probe), the nearest early net was the
  root, 200 um away, and the feeds came out 430 ps late.
- The bumps stay on the 50 um checkerboard from 25 um inside the die
  corner: 20 on each rail. The M8 straps (10 um pitch) cross the lanes' M7
  supply pins, and the M9 straps run under each bump column. The top's M5
  to M7 straps stop at the lanes. The IR limit is 1.8% at the top and 0.6%
  in the lane at the sustained run's power.
- Scan: three chains in each lane (chains 0 to 11), three over the top's
  ``clk`` flip-flops and one on ``pclk``. Scan ports are on the south edge
  east of the H corner.
- H stands on the core's bottom edge, so the rows above it run into the
  west region with every routing layer free. Its read and write data
  leave the top of its pin edge into those rows. The APB and TAP pins stay
  on the south edge below H, and their nets cross H on M5 and M7 to the
  corner logic, about 50 um.

Hardened lane
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 226.8 x 54.0 um, core 0.54 um inside it
   * - pins
     - ``done_*`` on the east edge, every other signal on the west edge,
       all on M4, ``clk`` within 2 um of the middle of the west edge, placed
       again after global placement
   * - routing
     - signals M2 to M7, clocks M4 to M7
   * - supply
     - M1 and M2 rails, M5 straps (5.4 um pitch), M6 straps (2.7 um pitch)
       and M7 straps (10.8 um pitch), which are the lane's supply pins
   * - scan
     - three chains over every lane flip-flop, each ended by an AND with
       ``cg_test``
   * - budgets
     - data inputs 440 ps, data outputs 540 ps, load controls 340 ps, from
       the mean clock arrival at the lane's registers, each with 40 ps for
       the error of the lane's early clock feed
       (``constraints/sqrd_lane_func.sdc``)

Every lane port is registered at the top on its far side, in the scheduler
or the factor store, so the 1,017 ps period is split between the top's
wires and the lane's logic. The lane is a macro at the top, placed as the
plan above gives. The top's M8 straps cross the
lanes' M7 straps, and a lane grid adds only the M7 to M8 vias. The top's own
M5 to M7 straps stop at the lanes.

The lanes' clock pins are taken off the clock net while the top's tree is
built, and each is then fed through its own buffer from the tree net whose
arrival best leads the top's registers by the lane's insertion delay
(``flow/early_clocks.tcl``). Balanced as plain sinks, the lanes' registers
would be clocked that much after the top's.

Trial outlines before RTL freeze
--------------------------------

The outline is now fixed (see Plan for the fixed outline). Until RTL
freeze it was a trial, sized as below.

Utilization is the standard-cell area (scan flip-flops, taps, clock and
repair buffers included, fill and decap not) over the core area less the
macro area. The outline is fixed at RTL freeze at 56% utilization on the
routed design. Until then it is a trial sized from the same rule and the
latest synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - macro area
     - 37,865 um2
     - 13 x 33.25 x 84 um plus 33.25 x 46.8 um
   * - synthesized cell area
     - 38,650 um2
     - synthesis report, 29,462 flip-flops
   * - scan swap
     - +2,150 um2
     - 29,394 flip-flops, SDFHx1 is 0.073 um2 larger than DFFHQNx1
   * - taps, tree and repair
     - +8%
     - the low end of the 8 to 24% seen from scan netlist to routing
   * - routed cell area, estimate
     - 44,050 um2
     -
   * - free core at 56%
     - 78,660 um2
     - 44,050 / 0.56
   * - core area
     - 116,525 um2
     - free core plus macro area

The width must hold a row of seven macros and four pin channels
(7 x 33.25 + 4 x 3.0 = 244.75 um), and the aspect ratio must stay at or
below 1.5, which needs a width of at least 279 um for this area. We take a
die of 288 x 413 um with a 1.5 um margin to the core, snapped to the site
and row grid:

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
   * - die
     - 0, 0
     - 288, 413
   * - core
     - 1.512, 1.620
     - 286.470, 411.480

The core is 116,793 um2, the free core 78,928 um2, and the aspect ratio
1.43. The trial was sized from the netlist of the RTL as it stood then. The
latest netlist has 36,040 um2 of cells and 28,811 flip-flops, so the same
rule gives a core of about 111,400 um2 and the trial is about 5% large. It
is sized again when the RTL settles.

Routing trial outline
~~~~~~~~~~~~~~~~~~~~~

The 288 x 413 um trial did not route: a quick global route of its placement
left 1,230,740 overflows with M3 at 109%. To reach the later stages, runs
05 to 07 used a die of 360 x 520 um (aspect 1.44) with the same macro rows,
and a quick global route still left 619,046 overflows, 98% of them on the
vertical layers while the horizontal layers stayed near half full. A tall
band makes its connections run north and south, so the trial outline is now
the same area on its side: a die of 520 x 360 um (aspect 1.44), with the
macro rows packed from the west edge as before and the logic band 185 um
tall. Run 09 on it, with routability-driven placement, left 21,853
overflows after five repair rounds, with M3 at 55% and M2 at 43%. A larger
die (600 x 420 um, run 10) left more, because the overflow follows the
local crowding of the lanes rather than the total area. This outline is a
trial of the flow and not a candidate for the final one. The runs and their
figures are in the run records on the routing trial and the rotated
outline.

Note that the plan's trial outline (245 x 240 um) assumed 11,000 to 12,000
um2 of cells, a third of what the RTL synthesizes to. The logic band then
comes out at 242 um rather than the 50 um that the plan expects, because all
free area except the channels, the corner beside H and the east column lies
in the band.

Macro rows
----------

The north row holds F0 to F6 and the south row H and F7 to F12, each from
west to east. Fn is the factor store macro ``g_macro[n]`` (tone address bits
11:8) and H the history macro. The fakeram pins are all on the macro's west
edge on M4, with ``rd_out`` at the south end in R0. Pairs are mirrored so
that their pin edges face each other across a pin channel, and their backs
abut. Each row is oriented so that ``rd_out`` is at the end nearest the band.

.. list-table::
   :header-rows: 1

   * - Slot
     - North
     - Orientation
     - South
     - Orientation
     - Pins face
   * - 0
     - F0
     - MY
     - H
     - R180
     - east
   * - 1
     - F1
     - R0
     - F7
     - MX
     - west
   * - 2
     - F2
     - MY
     - F8
     - R180
     - east
   * - 3
     - F3
     - R0
     - F9
     - MX
     - west
   * - 4
     - F4
     - MY
     - F10
     - R180
     - east
   * - 5
     - F5
     - R0
     - F11
     - MX
     - west
   * - 6
     - F6
     - MY
     - F12
     - R180
     - east

The north row is flush with the top of the core and the south row with its
bottom. Each macro origin is snapped so that its pins lie on M4 tracks
(12 nm plus a multiple of 48 nm), which is a multiple of 48 nm in R0 and MY
and 24 nm off it when flipped in y. H is 37.2 um shorter than the factor
store macros and stands on the core's bottom edge like the rest of the
row, with its pins on the upper 25 um of its east edge (``rd_out`` at the
top). The rows above it (33.25 x 35.2 um inside the halos) are open to the
west region and hold the APB registers, the TAP and the MBIST controller,
with the history's read registers and write logic next to H's pins. Hung
from the row's top edge, H left a closed corner below it, and every net
between that corner and the west region crossed H on M5 to M7 (fifth
attempt, run record of the fixed outline).

Channels and keep-outs
----------------------

- A pin channel is 9.0 um wide. Each macro has 523 signal pins at a pitch
  of 144 nm on M4. The channel keeps 2 um clear of each pin edge for the M4
  stubs and vias, and its middle 5 um holds rows for the pair's two
  wrappers, fenced there for global placement.
- Rows are cut 2 um from every macro edge, so no cell sits against a
  macro, and the band keeps 2 um of routing space along each row of macro
  pins.
- The core is wider than the macro rows, and the remaining 40 um at the east
  end of both rows is placeable. The pins of F6 and F12 face it, and it holds
  the read bus end and the detector output registers.

Logic band
----------

The band runs from the top of the south row to the bottom of the north row,
236 um tall, and holds the lane stack, the west and east regions and the
two strips (see Plan for the fixed outline). The placer arranges the top's
cells in the free rows, with no fences.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Range
   * - west
     - ``s_axis_*``
     - the band, 2 um inside each macro row
   * - east
     - ``det_*``
     - the band, 2 um inside each macro row
   * - south, corner
     - ``apb_*``, ``pclk``, ``presetn``, ``tck``, ``trst_n``, ``tap_*``
     - x from 0 to 2 um past the east edge of H
   * - west, centre
     - ``clk``, ``rst_n``
     - 2 um either side of the middle of the band
   * - south, rest
     - ``scan_*``, ``test_mode``
     - from the corner to 2 um short of the east edge

West and east pins are on M4 and south pins on M5. Pins are placed again
after a first global placement, within the same regions.

Power grid and bumps
--------------------

Supply enters only from flip-chip bumps: 20 um pads on a 50 um pitch, with
the grid origin 25 um inside the die corner and VDD and VSS alternating along
rows and columns (VDD at the origin). On the fixed die that is five
columns of eight bumps, 20 on each rail, or one bump of each rail per
5,669 um2.
``scripts/bumps.py`` writes the assignment (net, x, y) to ``flow/bumps.csv``
from the outline in ``flow/settings.tcl``, and with ``--sources`` prints the
feed points for sign-off: three points along each strap of the bump's own
net under its pad.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD/VSS pair (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rails)
     - rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - whole core, over the macros too
   * - M6
     - horizontal
     - 0.288
     - 2.7 over the band, 5.4 over the macro rows
     - whole core
   * - M7
     - vertical
     - 0.544
     - 10.8
     - whole core
   * - M8
     - horizontal
     - 1.6
     - 10.0
     - whole core
   * - M9
     - vertical
     - 1.6
     - four straps under each bump column
     - at -7.5, -2.5, +2.5 and +7.5 um from the column, VDD, VSS, VDD, VSS

Each bump therefore lands on two M9 straps of its own net. The macros'
supply pins are M4 stripes, and the core grid's M5 straps cross them with
M4 to M5 vias. M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias
0.114 um, because pdngen's default arrays break the cut spacing of the
layout deck there. The grid is heavier than the kit's stock grid (which ends
at M6 with 5.4 um pitches) and densest on M6 over the band, where the lanes
switch. On run 16's routed top (trial die, 35 bumps a rail),
``scripts/ir_map.tcl`` gives a worst drop of 2.180% from the top alone and
2.793% with the lane's own drop added, on lane 1's VDD, at 1.25 times the
workload's power (see the checks notes, IR map). The fixed outline has 20
bumps a rail, and its grid has not been analysed yet.

Scan chains
-----------

Every flip-flop on ``clk`` or ``pclk`` is replaced by the SDFH of the same
drive and flavor under its own name, before placement. The
TAP's flip-flops on ``tck`` stay out of scan. After global placement the
flip-flops of each clock are grouped by the clock net on their CLK pin.
The gated nets follow a serpentine over 10 um strips of the die by their
centroid, and each net's flip-flops are taken nearest first. The free
clock's flip-flops come last, back along the serpentine, so no chain passes
from the free clock into a gated branch, where a hop needed up to 280 ps of
hold padding after the tree. The sequence is then cut into chains:

- at the top, chains 0 to 11 run through the lanes, three a lane: top port
  ``scan_in[n]`` reaches lane ``n / 3``'s ``scan_in[n mod 3]`` through a port
  buffer, and the lane's ``scan_out[n mod 3]`` drives the top's output gate;
- chains 12 to 14 share the top's ``clk`` flip-flops evenly (lengths differ
  by at most one), chain 15 takes every ``pclk`` flip-flop;
- in the lane, three chains share its 6,278 flip-flops (2,092 to 2,093
  each) and end on an AND with ``cg_test`` rather than ``test_mode``;
- a chain never ends on a synchronizer's first stage (a flip-flop whose D
  comes from a port or from another clock), and such a tail trades places
  with the nearest ordinary flip-flop before it;
- ``scan_out[n]`` is driven through a port buffer by an AND of the last QN
  and ``test_mode``, and ``scan_in[n]`` reaches the first SI through a port
  buffer. The SDFH has only QN, so each chain inverts at every stage.

The chain list with lengths and end flip-flops is written to
``scan_chains.txt`` in each level's build folder. A lane chain is about 2,090
flip-flops against about 1,260 for a top chain, so shift takes as long as
the lane chains.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
VDD and VSS.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
top and ``make lane-check-floorplan`` runs it on the placed lane
(``FLOW_DESIGN=sqrd_lane``). ``CHECK_DB`` names another database of the same
level. At the top the script also opens the lane's database of the same
stage (the file of the same name in ``build/sqrd_lane``, or ``LANE_DB``),
and it fails when that database is missing.

Utilization is counted over all levels. At the top it is the standard-cell
area of the top plus four times that of the lane, read from the lane's
database, over the top's core less the fourteen SRAM macros. The lanes'
footprint therefore counts as free core, as in the flat design. In the lane
it is the lane's own cells over the lane's core. Fill and decap are left
out at both levels, and both must lie within 40 to 62% at placement. The
lower bound guards against a die larger than the logic needs. With the
outline fixed by the specification it no longer decides the die, and run
22's top placed at 44.8%, so it stands at 40%.
Because the flat figure hides how full the top's own rows are, the top's
cells must also take no more than 62% of the rows left to the top once the
macro and lane halos are cut.

At the top the check fails on any of the following:

- a macro missing or not fixed, in the wrong row, with its pins on the
  wrong edge or ``rd_out`` away from the band, a pin channel other than
  ``channel_width`` or one without rows between the halos, or a pair whose
  backs do not abut;
- a lane missing or not fixed, in an orientation other than R0, or with
  its ``clk`` pin off its west edge or its ``done_valid`` pin off its east
  edge;
- a lane x other than ``lane_west`` from the core's west edge rounded up to
  the 0.432 um grid, an x off that grid or a y off the 0.192 um grid;
- a lane outside the core, past the core's east edge less the halo, or
  inside the halo of a macro row;
- lanes that are not stacked from L0 in the north to L3 in the south with
  exactly ``lane_gap`` (2.256 um) between neighbours, or a stack whose
  centre lies one grid step (0.192 um) or more from the centre of the band;
- a lane whose ``clk`` pin is not on ``clk`` or whose ``scan_en`` pin is
  not on ``scan_en``;
- a cell or row inside the halo of a macro or a lane;
- an outline other than the settings' die, an aspect ratio over 1.5, or
  either utilization figure outside its limit;
- a port off its edge, on a layer other than M4 on the west and east edges
  or M5 on the south edge, or off the tracks of its layer;
- a west or east port outside the band less the halo, a corner port more
  than the halo east of H, ``clk`` or ``rst_n`` more than 10 um from the
  middle of the south edge, or any other south port outside the stretch
  from the corner to the halo short of the east edge;
- a scan port without its port buffer;
- a chain ``n`` of 0 to 11 whose ``scan_in[n]`` reaches anything but pin
  ``scan_in[n % 3]`` of lane ``n / 3``, or whose lane pin
  ``scan_out[n % 3]`` does not drive the ``test_mode`` gate of
  ``scan_out[n]``;
- a chain of 12 to 15 that is missing, broken, on the wrong clock or not
  ended by the ``test_mode`` gate, a flip-flop in two chains or in none, a
  flip-flop on ``clk`` or ``pclk`` left without scan, a chain ending on a
  synchronizer's first stage, chain 15 off ``pclk``, or chains 12 to 14
  that differ in length by more than one;
- signal routing other than M2 to M7 or clock routing other than M4 to M7,
  in the settings or in the database, a signal route set above the locked
  top layer, or M8 and M9 without supply straps or with a signal on them.

In the lane the check fails on any of the following:

- an outline other than the die of ``flow/lane/settings.tcl``, or any
  macro;
- a ``done_*`` port off the east edge or any other signal port off the
  west edge, a pin on a layer other than M4 or off the M4 tracks, ``clk``
  more than 2 um from the middle of the west edge, another pin within 1 um
  of a corner, or two pins of one edge less than 0.096 um apart;
- utilization outside the range above;
- one of the three chains missing, broken or not ended by the ``cg_test``
  gate, a lane flip-flop in two chains or in none, a flip-flop left without
  scan, a chain ending on a synchronizer's first stage, or chains that
  differ in length by more than one;
- signal routing other than M2 to M7 or clock routing other than M4 to M7,
  any wiring above M7, a supply pin on a layer other than M7, or fewer M7
  supply pins than M7 straps on VDD or VSS.

The aspect limit is the block's and is not applied to the lane, which is a
slab of the top's plan.

Each case folder ``tests/cases/floorplan_*`` holds a ``break.tcl`` that
writes a broken copy of a placed database, and the ``FAIL`` lines that the
check must print on it (``expected``). Where a figure in a line follows
from the settings rather than from the fault, the line matches any number.

.. list-table::
   :header-rows: 1

   * - Case
     - Level
     - Fault
   * - ``floorplan_lane_slots``
     - top
     - L1 half a grid step north, L2 in MY, L3 off the grid and past the
       core, floating lane clock and scan enable, L0 unfixed
   * - ``floorplan_lane_overlap``
     - top
     - L0 five grid steps north, into the north row's halo
   * - ``floorplan_top_pins``
     - top
     - ports outside their regions, off their edge, on the wrong layer and
       between tracks
   * - ``floorplan_top_scan``
     - top
     - lane chains cut and gated wrongly, L3 removed, scan port buffers
       removed
   * - ``floorplan_top_outline``
     - top
     - die 1.6 times as tall as wide
   * - ``floorplan_top_crowded``
     - top
     - nine rows in ten removed
   * - ``floorplan_lane_outline``
     - lane
     - die and core twice as tall
   * - ``floorplan_lane_pins``
     - lane
     - pins off their edge, layer, region and tracks, two too close,
       routing layers up to M8, supply pins missing or on M6
   * - ``floorplan_lane_scan``
     - lane
     - a chain cut, a chain gated by ``scan_en``

``tests/cases/floorplan_run/run.sh`` runs the check on the input and on
each copy. A case passes when the check fails on the copy with every
expected line and prints none of them on the input:

.. code-block:: sh

   LANE_VIEWS=build/sqrd_lane/views_placed tests/cases/floorplan_run/run.sh top \
     build/sqrd/3_place.odb build/fpcheck/top floorplan_lane_slots \
     floorplan_lane_overlap floorplan_top_pins floorplan_top_scan \
     floorplan_top_outline floorplan_top_crowded
   tests/cases/floorplan_run/run.sh lane build/sqrd_lane/3_place.odb \
     build/fpcheck/lane floorplan_lane_outline floorplan_lane_pins \
     floorplan_lane_scan

``make congestion`` runs a quick global route on the placed database
(``flow/congestion.tcl``) and reports the overflow by layer. It is not part
of CI. The flow itself stops on a constraint that matches nothing, on an
unconstrained endpoint (``check_setup``), on an illegal macro and on a
supply pin off its net.
