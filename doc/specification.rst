Sorted QR engine specification
==============================

The sorted QR engine (``sqrd``) takes per-tone 4x4 complex channel
estimates from the channel estimator of a 4x4 MIMO receiver and writes, for
every tone of the band, one packed word that holds a column-sorted upper
triangular R and its column permutation. The detector reads these words by
tone address. The block runs at 983.04 MHz (eight times 122.88 Msps) in
ASAP7 and is hardened as one flat level with fourteen SRAM macros.

We keep R per resource block (RB) and carry it from tone to tone. Tone 0 of
every RB is factored from its four rows. On tones 1 to 11 one receive row is
replaced: the row last applied is removed by a hyperbolic downdate, the new
row is added by a circular update, and adjacent column swaps restore the
sort order. This document is the reference for the RTL, the reference model
in ``model/`` and the testbench. Ports and registers are in the interface
specification (``interface.rst``).

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 4 (accepted 4 to 6)
     - rotation lanes; each RB slot runs on one lane (see Slot map)
   * - ``SLOTS``
     - 12
     - RBs in flight, one slot each
   * - ``CONTEXTS``
     - ceil(12 / LANES)
     - tone contexts in use in one lane. The hardened lane holds three,
       enough for four to six lanes
   * - ``TURN``
     - 32 cycles
     - one slot's turn in a round
   * - ``ROUND``
     - 384 cycles
     - twelve turns; the tone-loop budget
   * - ``MAX_BAND``
     - 273 RBs
     - 3,276 tones, a 100 MHz carrier at 30 kHz
   * - ``MAX_SWAP_ROUNDS``
     - 1
     - odd-even swap rounds that an incremental tone may run

Size
~~~~

The plan put the block at about 50,000 cells and 11,000 to 12,000 um2 of
standard cells. The first synthesis of the full RTL is far larger, and the
planned size is corrected here. We set ``LANES`` to 4, the smallest value
the design accepts and the nearest to the plan.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``LANES``
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - quick count (Yosys and ABC, RVT at SS)
     - 4
     - 166,270
     - 29,365
     - 20,367
   * - quick count
     - 5
     - 196,594
     - 35,576
     - 24,550
   * - quick count
     - 6
     - 199,282
     - 34,153
     - 24,544
   * - flow synthesis (mixed Vt, no xp33 cells)
     - 4
     - 326,981
     - 29,462
     - 38,650
   * - flow synthesis, Brent-Kung carry map, lane stages merged, two
       levels (run 17)
     - 4
     - 239,408
     - not read
     - 29,481 (4 x 6,510 and 3,441 at the top)

Most of the area is in the lanes. Each lane holds a register file of three
contexts of 44 lane words (2,904 flip-flops with their write and read
paths) and a 25-stage pipeline of two 36-bit words, and the plan counted
neither at its full width. The planned size is therefore corrected to about
250,000 cells and 30,000 um2 of standard cells at synthesis over both
levels, with the settings of the synthesis record. No function was cut or
padded to approach the plan.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cell area (um2)
     - Locked ceiling (cells)
   * - ``sqrd_lane`` (run 26, RTL of design review row 30)
     - 53,381
     - 6,630
     - 134,000
   * - ``sqrd`` with the lanes as black boxes (run 17)
     - 33,728
     - 3,441
     - 100,000
   * - both levels, four lanes
     - about 247,000
     - about 29,960
     -

Each level's locked ceiling holds that level's own cells, and both levels
are within theirs. Scan, the tree and repair add about 10% to the lane by
the time its tree is built (run 26: 6,630 to 7,305 um2).

Earlier counts are kept for comparison. Synthesized on its own with the
settings of run 16, a lane was 67,257 cells and 8,054 um2 with 6,278
flip-flops and 181 clock gates, and the top 35,552 cells, about 305,000
over both levels. The Kogge-Stone carry map and the flattened CORDIC
accounted for most of the difference (synthesis record). The quick count
above was taken with the 26-bit datapath of that time, so it is not
comparable with the 36-bit flow figures.

Outline
~~~~~~~

The outline is derived from 56% utilization on the routed design:
standard-cell area with scan flip-flops, taps, clock and repair buffers,
without fill and decap, over core area less macro area, at an aspect ratio
of at most 1.5. The width must hold a macro row (7 x 33.25 um + 4 x 3.0 um
= 244.75 um). The hardened lanes count with their own standard cells, not
their footprint. ``scripts/outline.tcl`` computes it from the routed top
and the routed lane. The figures below come from run 16 (RTL of commit
e6841e5, two-round detailed routes at both levels), and the SRAM areas
rest on the abstract fakeram models.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard cells, top
     - 6,352 um2
     - routed top, 3,698 hold buffers included
   * - standard cells, lanes
     - 34,744 um2
     - 4 x 8,686 um2, routed lane
   * - standard cells
     - 41,096 um2
     - top plus lanes
   * - SRAM macros
     - 37,865 um2
     - 13 x 33.25 x 84.0 + 33.25 x 46.8
   * - free core at 56%
     - 73,386 um2
     - 41,096 / 0.56
   * - core
     - 111,251 um2
     - free core plus macros, 272.3 x 408.5 um at 1.5
   * - die
     - 275.346 x 411.750 um, 113,374 um2
     - core plus 1.5 um margins, on the site and row grid

The die area of 113,374 um2 is the goal on ``die_area_um2``. Note that it
does not hold the present floorplan. Each hardened lane is 130 x 135 um
at 50% of its own core, so the four lanes take 70,200 um2, and with the
macros and the top's cells at 56% they need about 119,400 um2 of core
against the 111,251 um2 above. The lanes themselves do not route clean at
50% (run 16), and the top's band already overflows at 28% on the 520 x
360 um trial outline. Reaching the goal therefore needs a denser lane and
a band that routes, and the trial outline stays until it does.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e6841e5, the RTL that run 16 took through
layout and a full sign-off run at both levels. From then on an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit message. Run 16 already gives reasons for these:

- In the lane, the path from the last rotate stage's control register into
  the gain stage takes 1.03 ns of logic (sign-off setup report, -67 ps).
- At the top, each factor macro's BIST select register drives all 256
  write data multiplexers, and hold repair pads its shared trunk
  (-380 ps after the tree).

Number formats
--------------

All values are two's complement. ``Qm.f`` has one sign bit, ``m - 1``
integer bits and ``f`` fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Notes
   * - estimate I or Q at the port
     - 16
     - Q1.15
     - full scale is 1.0
   * - lane word (register file)
     - 22
     - Q4.18
     - port value shifted left by 3
   * - CORDIC datapath
     - 36
     - Q7.29
     - lane word shifted left by 11; wraps on overflow
   * - packed R value
     - 15
     - Q3.12
     - scaled by ``2**r_shift`` before rounding
   * - column norm
     - 36
     - unsigned integer
     - sum of ``I*I + Q*Q`` of the port values

Conversion from a port value ``v`` to a lane word is ``w = v << 3``. A lane
word enters the CORDIC as ``c = w << 11``.

The eleven guard bits are set by the hyperbolic mode. Its expansion stages
scale every value by 0.023 before the iterations, so a datapath one bit finer
than the lane word kept only about 13 significant bits, and the downdate
amplified that error by ``1 / (1 - ratio**2)`` from tone to tone. Over 1,000
random RBs the model gave an rms error of 13,400 lane-word LSBs with a 26-bit
datapath and 30 with 36 bits, against 21 for exact rotations rounded to lane
words (reference model, ``python3 -m model.reference``).

CORDIC operation
----------------

Every arithmetic step of the engine is one CORDIC operation on a pair of
lane words ``(x, y)``. An operation is a *pivot* (vectoring: it drives ``y``
to zero and records one direction bit per stage) or a *follower* (rotation:
it applies the direction bits of its pivot). An operation has a mode:
circular (``CIRC``), hyperbolic (``HYP``) or ``PASS``, which copies both
inputs to the outputs unchanged and serves to move words. Every operation
passes through the same 25 stages, so all have the same latency.

Stage list
~~~~~~~~~~

``>>>`` is an arithmetic right shift. ``d`` is the direction bit of the
stage. A pivot computes ``d = (y < 0)`` from its own ``y`` at that stage, a
follower uses the bit its pivot computed at the same stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - CIRC
     - HYP
   * - PRE
     - ``n = (x < 0)`` (pivot); if ``n``: ``x = -x``, ``y = -y``
     - pass; pivot computes ``z = (y >= x - (x >>> 16))``
   * - EXP0 to EXP3, ``s`` = 5, 4, 3, 2
     - pass
     - ``ty = y - (y >>> s)``, ``tx = x - (x >>> s)``;
       ``d = 0``: ``x -= ty``, ``y -= tx``; ``d = 1``: ``x += ty``, ``y += tx``
   * - ROT0 to ROT17, shift ``i``
     - ``i = k``; ``d = 0``: ``x += y >>> i``, ``y -= x >>> i``;
       ``d = 1``: ``x -= y >>> i``, ``y += x >>> i``
     - ``i`` from (1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13, 14, 15, 16);
       ``d = 0``: ``x -= y >>> i``, ``y -= x >>> i``;
       ``d = 1``: ``x += y >>> i``, ``y += x >>> i``
   * - GAIN (two cycles)
     - ``C = 39797``
     - ``C = 2863124``

Both updates of a stage use the values from before the stage. In the
expansion stages ``tx`` and ``ty`` are formed from the stage's inputs. The
gain stage computes, for each of ``x`` and ``y``,
``out = sat22((v * C + 2**26) >>> 27)``, where ``sat22`` clamps to the
22-bit range. ``C`` is ``round(2**16 / K)`` with ``K`` the mode's CORDIC gain
(1.6467603 circular, 0.0228897 hyperbolic with the expansion stages). A
clamp of a value that is written sets the tone's saturation status. The
``y`` output of a pivot and both outputs of a singular operation are
replaced by zero, so their clamps do not count.

A pivot writes ``(out_x, 0)``: the annihilated element is written as an
exact zero. A follower writes ``(out_x, out_y)``. In hyperbolic mode a pivot
whose ``z`` is set is *singular*: the pivot and every follower of it write
``(0, 0)``. A singular pivot in columns 0 to 2 sets the tone's singular
status. Column 3 is singular on most downdates, because four rows less one
leave rank 3, so it does not set the status. The ``z`` test bounds the
pivot ratio below ``1 - 2**-16``, inside the 7.23 rad range of the
expansion and iteration stages (ratio ``1 - 1.04e-6``). It is also set for
``x = 0`` and ``y >= 0``, ``(0, 0)`` included, so the algorithm keeps
hyperbolic pivots off a zero ``R(j,j)`` from a column at zero (Tone
types).

The circular range is 99.9 degrees after the pre-rotation. A vectoring on
``(x, 0)`` with ``x >= 0`` is not an exact identity; its error is a few
least significant bits, and the reference model reproduces it bit for bit.

Steps
~~~~~

A *phase step* on complex element ``p`` with complex followers ``f_k`` is a
CIRC pivot on ``(Re p, Im p)`` and one CIRC follower on ``(Re f_k, Im f_k)``
for each ``k``. It makes ``p`` real and non-negative and turns the followers
by the same angle.

A *Givens step* in mode ``CIRC`` or ``HYP`` on real elements ``a`` (upper)
and ``b`` (lower) with complex pairs ``(A_k, B_k)`` is a pivot on
``(a, b)`` and two followers per pair, on ``(Re A_k, Re B_k)`` and on
``(Im A_k, Im B_k)``. A pair whose lower element is known to be zero is read
with a constant zero operand.

Algorithm
---------

R is kept as four complex diagonal entries ``R(i,i)``, six complex entries
above the diagonal, and one complex scratch entry ``S`` for the element
below the diagonal during a swap. Columns are always in the current sorted
order. ``x`` is the row being removed and ``y`` the row being added, each
four complex entries in the current column order.

Update (add row ``y``), for ``j`` = 0 to 3:

1. phase step on ``y(j)``, followers ``y(k)`` for ``k > j``;
2. CIRC Givens step on ``a = Re R(j,j)``, ``b = Re y(j)``, pairs
   ``(R(j,k), y(k))`` for ``k > j``.

Downdate (remove row ``x``), for ``j`` = 0 to 3:

1. phase step on ``x(j)``, followers ``x(k)`` for ``k > j``;
2. HYP Givens step on ``a = Re R(j,j)``, ``b = Re x(j)``, pairs
   ``(R(j,k), x(k))`` for ``k > j``.

A singular pivot in column ``j`` clears row ``j`` of R and the rest of
``x``. The later columns of the downdate then run on a zero ``x`` and leave
their rows unchanged within rounding. Rows after ``j`` keep their values,
``R(3,3)`` included, and the update restores row ``j``. This is exact where
``x`` equals row ``j`` of R in the columns from ``j`` on. Where ``R(j,j)``
is not zero, that is the only case in which the remaining rows lose rank in
column ``j``: their Gram matrix ``R^H R - x^H x`` is positive semidefinite,
so a zero in its diagonal at ``j`` zeroes its row ``j``, and then
``R(j,k) = x(k)`` for every ``k >= j``. Where ``R(j,j)`` is zero or
rounding, as it is for a column at zero and for a column that is an exact
combination of the columns before it, the test compares two rounding-level
values and proves nothing, and a singular pivot could clear a row ``j``
that is not ``x``. A downdate therefore never runs on such an R (Tone
types).

Swap of columns ``j`` and ``j + 1``:

1. for each row ``i < j``, exchange ``R(i,j)`` and ``R(i,j+1)`` (PASS);
2. phase step on the old ``R(j,j+1)``, written to ``R(j,j)``, with followers
   the old ``R(j,j)``, written to ``R(j,j+1)``, and ``R(j,k)`` for
   ``k > j + 1``; in parallel, phase step on the old ``R(j+1,j+1)``, written
   to ``S``, with followers ``R(j+1,k)`` for ``k > j + 1``;
3. CIRC Givens step on ``a = Re R(j,j)``, ``b = Re S``, pairs
   ``(R(j,j+1), 0)`` written to ``(R(j,j+1), R(j+1,j+1))``, and
   ``(R(j,k), R(j+1,k))`` for ``k > j + 1``.

After the swaps of a tone, if there was at least one, a closing phase step
runs on each of rows 1 to 3: pivot ``R(i,i)``, followers ``R(i,k)`` for
``k > i``.

Full factorization of the applied rows ``h0`` to ``h3`` (each in the new
column order): row 0
of R is loaded with ``h0`` and a phase step makes ``R(0,0)`` real (followers
``R(0,1)`` to ``R(0,3)``). Rows 1 to 3 of R are cleared. Then ``h1``, ``h2``
and ``h3`` are added by the update above, in that order.

Sort order
~~~~~~~~~~

Each RB slot keeps the four column norms ``N(c)`` of its applied rows as
exact integers over the original column index ``c``. Tone 0 sets them from
its four rows. An incremental tone subtracts ``|x(c)|**2`` and adds
``|y(c)|**2``, on the port values. The new order lists columns by ascending
``N``, ties to the lower index. The permutation ``perm`` gives, for each
position, the original column.

The swaps from the current order to the new one are odd-even transposition
rounds. Let ``a(i)`` be the rank in the new order of the column now at
position ``i``. The first round uses pairs (0,1) and (2,3) if either is out
of order, else the pair (1,2); rounds then alternate. In a round every pair
with ``a(i) > a(i+1)`` is swapped. The pairs of one round give identical
results in either order. Rounds stop when ``a`` is sorted. No
round in between is empty, and four rounds always suffice.

Tone types
~~~~~~~~~~

- Tone 0 of an RB: full factorization of its four rows in the new order.
- Tone ``k`` from 1 to 11, ``r = k mod 4``: ``x`` is the row last applied as
  row ``r`` and ``y`` the new row ``r``, both in the current order. The tone
  runs the downdate, the update, the swap rounds and the closing phase step.
- An incremental tone runs the full factorization instead, on the rows
  applied after this tone (the new row ``r`` and the other three as last
  applied), in the new order, when it needs more than ``MAX_SWAP_ROUNDS``
  rounds, when a column norm ``N(c)`` is zero before the tone or after it,
  or when a diagonal entry ``Re R(j,j)`` of the slot's R before the tone is
  at most 64 LSB of the lane word (``2**-12``, 8 LSB of the port). Its
  status bit ``full`` is set. A column at zero in the applied rows gives
  ``R(j,j) = 0``, and an update that pivots on ``(0, 0)`` turns the rest of
  its row by a fixed angle, so row ``j`` of R holds data that is not a row
  of the channel, and the downdate cannot remove the old row from it. A
  column that is an exact combination of the columns before it leaves
  ``R(j,j)`` at rounding, where the downdate's singular test cannot tell
  the old row from the rest (Algorithm). A column loses its rank through
  a downdate when the removed row was the last to hold it apart from the
  columns before it. Its ``R(j,j)`` is then the rounding that the singular
  downdate and the update after it leave, which can exceed one LSB of the
  port.

Either way the new row ``r`` becomes the applied row ``r`` of the slot, and
the stored word holds R in the new order.

Packed word
-----------

Word ``t`` of the factor store holds tone ``t`` of the band, where
``t = 12 * rb + k``. It sits in macro ``t[11:8]``, row ``t[7:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0, 29:15, 44:30, 59:45
     - ``Re R(0,0)``, ``Re R(1,1)``, ``Re R(2,2)``, ``Re R(3,3)``
   * - 239:60
     - ``R(0,1)``, ``R(0,2)``, ``R(0,3)``, ``R(1,2)``, ``R(1,3)``,
       ``R(2,3)``, each real part then imaginary part, 15 bits each
   * - 247:240
     - ``perm``: bits ``2i+1:2i`` hold the original column at position ``i``
   * - 249:248
     - ``r_shift`` used for this word
   * - 250
     - ``full``: the word came from a full factorization (tone 0 or a
       fallback; a fallback runs no downdate and never sets ``singular``)
   * - 251
     - ``singular``: a downdate pivot of this tone was singular
   * - 252
     - ``saturated``: a CORDIC output or a packed value was clamped
   * - 255:253
     - zero

A packed value is ``sat15((w + 2**(5 - r_shift)) >>> (6 - r_shift))`` of the
lane word ``w``.

Data flow and scheduling
------------------------

Stream order
~~~~~~~~~~~~

A symbol is ``12 * B`` tones, two beats each, where ``B`` is the band size
in RBs. Beat 0 of a tone carries rows 0 and 1, beat 1 rows 2 and 3; the
lower row is in bits 127:0. Entry ``c`` of a row is in bits
``32c + 31 : 32c``, I in the low half. RBs are taken in groups of twelve
(the last group of a band can be shorter). Within a group the stream sends
tone 0 of each RB in RB order, then tone 1, and so on to tone 11.
``s_axis_tuser`` marks the first beat of a symbol and ``s_axis_tlast`` its
last beat.

Row history
~~~~~~~~~~~

The 64x256 macro holds, for each of two banks and each slot, two words of
applied rows, and one staging word per slot for the arriving row of an
incremental tone. Each slot has its own bank bit, which alternates at every
tone 0 of that slot.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - ``24*bank + 2*slot + w``
     - applied rows ``2w`` (bits 127:0) and ``2w + 1`` (bits 255:128)
   * - ``48 + slot``
     - the beat of the latest incremental tone that holds its row ``r``
   * - 60 to 63
     - unused

Tone 0 writes both words of its slot in the bank of its group. An
incremental tone's beat that holds row ``r`` is written to the staging word;
``s_axis_tready`` is low while that staging word is still full. When the
tone starts, the scheduler reads the old row from the applied word and the
new row from the staging word, and then writes the applied word back with
row ``r`` replaced.

Rounds and turns
~~~~~~~~~~~~~~~~

The scheduler runs rounds of twelve turns of 32 cycles. In turn ``s`` it
may start a tone of slot ``s``: only when the tone's rows are in the history
and the slot's previous tone has closed its loop. Otherwise the turn is
idle. A slot's tones are therefore at least 384 cycles apart, and a group of
fewer than twelve RBs leaves its empty turns idle. Steady state is one tone
every 32 cycles; a group takes 12 rounds, or 4,608 cycles.

Slot map
~~~~~~~~

Each slot runs on a fixed lane and context. A lane holds one result until
the factor store takes it, so the results of one lane must close in the
order their tones started. The slots of one lane therefore stand at least
four turns (128 cycles) apart around the round, which is more than a loop
varies (258 to 358 cycles in the rotation lane notes). The first ``12 - 2 x LANES``
lanes serve three slots each, lane ``j`` taking slots ``j``, ``j + 4`` and
``j + 8`` in contexts 0, 1 and 2. The other slots, in ascending order, go
to the remaining lanes in turn, in context 0 on the first pass and context
1 on the second. With four and six lanes slot ``s`` therefore runs on lane
``s mod LANES`` in context ``s / LANES``. Five lanes give:

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Slots in contexts 0, 1, 2
     - 0, 4, 8
     - 1, 5, 9
     - 2, 7
     - 3, 10
     - 6, 11

To start a tone the scheduler loads the rows the tone needs into the lane's
register file (already in the column order the tone runs in, see Tone
types), and then starts the lane's program with the swap list and a tag.
The tag travels with the tone and returns with the result.

Lane
~~~~

A lane is one CORDIC pipeline of the 25 stages above and a write register,
a register file with one context per slot it serves, and a sequencer. The
register file is read in the cycle after issue, and every result is
registered once before it reaches the register file, so the latency from
issue to a result that a dependent operation can read is 27 cycles. A follower must enter at least
one cycle after its pivot; it reads the pivot's direction bit at each stage
from a per-stage store indexed by the pivot's tag.

The sequencer issues at most one operation per cycle. Each context steps in
order through a program generated for its tone type and swap list; an
operation issues when its source words have no write outstanding. Among
contexts that can issue, the one whose tone started first wins. Programs
list critical operations first. The generator, the worst case cycle by
cycle and the tone-loop figure are in the lane section of the
microarchitecture notes.

Tone loop
~~~~~~~~~

A tone's loop runs from the cycle its last row is written into the lane to
the cycle its R is final in the register file. It must not exceed 384
cycles. The lane asserts this on every tone, and the scheduler asserts that
a slot's previous loop has closed when its next tone starts.

Factor store and read path
~~~~~~~~~~~~~~~~~~~~~~~~~~

When a loop closes, the lane holds the result. The factor store takes it in
turn cycle 21 of the tone's slot's turn in the next round, packs it and
writes it to its macro in turn cycle 23, so every tone is written a fixed
time after its start. A turn whose slot has no tone in flight writes
nothing. Writes take priority over reads. The detector read is a four-stage
pipeline:

1. ``det_addr`` is registered at the east port when ``det_addr_valid`` and
   ``det_addr_ready`` are both high;
2. it is registered again at the address spine beside the macros, with a
   one-hot macro select;
3. the selected macro is accessed;
4. the macro's data is gated by its select, ORed onto the read bus and
   loaded into the output register ``det_data`` with ``det_data_valid``.

The read latency is four cycles: an address accepted in cycle ``c`` has its
data valid in cycle ``c + 4``. ``det_addr_ready`` comes from a register. It
is low in the one cycle of a turn whose read would share the access cycle
of that turn's write (turn cycle 21), whatever the address, and stays high
in turns without a write, so the detector loses at most one cycle in 32. A
read returns the word as it stands in its access cycle, so a read accepted
after the blocked cycle returns the new word.
An address of 3,276 or more returns zero with ``det_data_err`` high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.01725 ns (983.04 MHz); 10 ns in scan shift
     - everything but APB and TAP
   * - ``pclk``
     - 10 ns
     - APB registers
   * - ``tck``
     - 20 ns
     - TAP

The three clocks are asynchronous. The core pulls its configuration (band
size, ``r_shift``) from the APB holding copy by a request and acknowledge
handshake after its own reset and with the last beat of every symbol. Each
tone carries the configuration of its symbol, so a change never reaches a
symbol in flight. After the last beat of a symbol ``s_axis_tready`` stays
low until the next pull has completed.

Each domain has its own active-low reset pin. ``rst_n`` and ``presetn`` pass
through three-flop synchronizers as data, so both edges of the internal
reset are clocked, and the flip-flops behind them use synchronous reset.
``trst_n`` resets the TAP asynchronously, which therefore reaches
Test-Logic-Reset with ``tck`` stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - core state cleared: ingest, slots, lanes, write pipeline, read pipeline,
       MBIST controller and results; macro contents are kept; ingest then
       discards beats until one with ``s_axis_tuser``; the configuration is
       pulled again 32 cycles after release
   * - ``presetn``
     - 8 ``pclk`` cycles
     - APB registers to reset values; an open configuration request is
       answered after release with those values, but one that the APB side
       acknowledged before its reset took hold (at up to the third ``pclk``
       edge that samples the pin low) is answered with the old values; the
       core keeps its copy
   * - ``trst_n``
     - 20 ns, ``tck`` free or stopped
     - TAP to Test-Logic-Reset, instruction IDCODE, MBIST start bit clear; a
       run in progress completes

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and ``det_addr_ready`` are low while the core is in reset,
``apb_pready`` is low while the APB side is in reset. Because the pin passes
three flip-flops, a port may still complete a transfer at up to the fourth
edge of its clock that samples the pin low. It is closed from the fifth edge
that samples the pin low until the fourth edge after the pin rises. The
detector read port and APB accept a transfer again at the fifth, and the
stream opens once the configuration has been pulled. An APB transfer whose
access phase is open when the APB side leaves reset is decoded at the fourth
edge and completes at the fifth.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - Held by case analysis
   * - ``func``
     - 983.04 MHz
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 100 MHz, ``pclk`` 100 MHz
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``mbist``
     - 983.04 MHz
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST muxes selected

Test
----

Full scan has 16 chains, 15 on ``clk`` and one on ``pclk``. TAP flip-flops
are outside scan, so the TAP keeps its state while chains shift.
``scan_out`` is gated by ``test_mode``. Clock gates are the kit's ICG behind
``sqrd_clock_gate`` with the test enable driven by ``test_mode | scan_en``.

Memory BIST runs 14N March C+ (the case study on DFT and BIST design for a
WEP IP, section 4.2.4): up(w0); up(r0,w1,r1); up(r1,w0,r0); down(r0,w1,r1);
down(r1,w0,r0); down(r0), with solid backgrounds, on every macro at core
speed. Macros are tested in seven groups of two: group ``g`` holds factor
store macros ``2g`` and ``2g + 1``, and group 6 holds macro 12 and the
history macro. Each macro has its own comparator and fail flag.

A start request comes from the TAP instruction ``MBIST_CTRL`` or from the
APB test register, on a rising edge of the start bit. The request clears
``done`` and ``pass`` at once and is held until the engine is idle (no
symbol in progress and every tone written), and the run then starts. While
the TAP instruction register holds ``MBIST_CTRL``, APB starts are ignored.
During a run ``s_axis_tready`` and ``det_addr_ready`` are low. After a run
the slot state is cleared, because March C+ leaves the macros' contents
undefined for function.
