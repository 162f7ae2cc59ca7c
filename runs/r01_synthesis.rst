First synthesis and the lane count
==================================

The first synthesis of the full RTL, with the flow's settings in
``flow/config.mk`` (slow corner, LVT, RVT and SLVT, no adder map, ABC for
delay), gave 281,413 cells and 33,570 um2 of standard cells with a 26-bit
CORDIC datapath. The plan expected about 50,000 cells.

Before that flow run, a quick count (Yosys and ABC, RVT at SS, xp33 cells
allowed) was taken for each accepted lane count on the same RTL:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 4
     - 166,270
     - 29,365
     - 20,367
   * - 5
     - 196,594
     - 35,576
     - 24,550
   * - 6
     - 199,282
     - 34,153
     - 24,544

We took ``LANES`` = 4, the nearest to the plan. The synthesis report puts
most of the area in the lanes: each register file (three contexts of 44
lane words) is about 23,000 cells, each CORDIC pipeline about 30,000 and the
sort unit 12,000.

In the same period the reference model's accuracy study (``python3 -m
model.reference``, 1,000 random RBs) showed an rms error of 13,421 lane-word
LSBs on incremental tones with the 26-bit datapath. The hyperbolic
expansion stages scale values by 0.023, so only about 13 significant bits
were left. The datapath was widened to 36 bits (rms 30, against 21 for exact
rotations), and the second synthesis gave:

::

   326981  7.6E+04 cells
   Chip area for top module '\sqrd': 75966.827160
     of which used for sequential elements: 8599.838040 (11.32%)

That is 38,650 um2 of cells once the macros (37,316 um2 in this report) are
taken off. Sign-off's size check reads 294,270 logic cells (buffers and ties
aside) against its bar of 150,000, so the size limit is a listed miss. The
specification's Size section carries the corrected planned size.
