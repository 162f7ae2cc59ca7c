Reference model
===============

The reference model in ``model/`` computes what ``sqrd`` must produce, bit
for bit, from the number formats, CORDIC operation and algorithm of the
specification. It works on Python integers only. Every CORDIC stage wraps to
the 36-bit datapath with arithmetic shifts, the gain stage rounds and clamps
to the 22-bit lane word, and a packed value is rounded and clamped as the
packed word defines. The testbench compares the RTL against the case files
that ``scripts/gen_cases.py`` writes from this model.

Entry points
------------

.. list-table::
   :header-rows: 1

   * - Function
     - Module
     - Use
   * - ``pivot(mode, x, y)``, ``follower(directions, x, y)``, ``pass_through(x, y)``
     - ``model.cordic``
     - one CORDIC operation on lane words; a pivot returns its ``Directions``
       (PRE negate flag, HYP singular flag, four expansion bits and 18
       rotation bits); ``trace`` collects the value after every stage
   * - ``phase_step(p, followers)``, ``givens_step(mode, a, b, pairs)``
     - ``model.cordic``
     - the two steps on complex lane words
   * - ``update``, ``downdate``, ``swap``, ``closing_phase``, ``full_factorization``
     - ``model.qr``
     - the algorithm on R (a 4x4 list of complex lane words)
   * - ``sort_order``, ``swap_rounds``, ``swap_bits``
     - ``model.qr``
     - new order, odd-even rounds and the lane's ``start_swaps`` field
   * - ``Slot.tone(k, estimate, r_shift)``, ``factor_rb``
     - ``model.qr``
     - one tone of an RB slot; returns the packed word, R, ``perm``,
       status and rounds
   * - ``pack``, ``unpack``, ``done_r``
     - ``model.qr``
     - the 256-bit word and the lane's 352-bit ``done_r`` bus
   * - ``symbol_beats``, ``expected_words``, ``processing_order``
     - ``model.stream``
     - beats of a symbol in stream order and the word of every tone address
   * - ``sorted_qr``, ``accuracy``
     - ``model.reference``
     - floating-point sorted QR and the error study
       (``python3 -m model.reference``)
   * - ``word_factor``, ``gram_error``
     - ``model.reference``
     - R of a packed word, and ``R^H R`` against ``A^H A`` of the applied
       rows, which holds a word to the mathematics and not to the model

``MAX_SWAP_ROUNDS`` is a constant of ``model.qr`` and is read at every
tone, so a test can change it.

Rules fixed in the model
------------------------

The specification leaves a few details open. The model takes these, and
the RTL must do the same.

- Only a clamp of a value that is written sets ``saturated``. The y output of
  a pivot and both outputs of a singular operation are replaced by zero, so
  their clamps are ignored.
- The full factorization takes ``h0`` to ``h3`` as the applied rows 0 to 3,
  each permuted to the new column order. Tone 0 and every fallback tone set
  ``full``.
- A fallback tone runs no downdate, so it never sets ``singular``. A tone
  falls back when it needs more than ``MAX_SWAP_ROUNDS`` rounds, when a
  column norm is zero before or after it, or when a diagonal entry
  ``Re R(j,j)`` of the slot's R before it is at most 64 lane LSB
  (``DIAGONAL_LIMIT``; ``runs_full`` and ``low_diagonal``).
- The pairs of one swap round can run in either order with identical
  results, because each pair's followers apply the same operation to every
  column. The model runs them in ascending ``j``.
- ``singular`` is set by a singular pivot in columns 0 to 2 of the
  downdate. Removing one of four rows leaves rank 3, so the column-3 pivot
  has a ratio of 1 within rounding and is singular on about a third of
  incremental tones of a random channel. It writes zero like any singular
  pivot but does not set the status.

Case files
----------

Each folder in ``tests/cases/`` holds three files for ``$readmemh``. The
first line of each is a comment that names the generator and its arguments.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Content
   * - ``beats.hex``
     - 65 hex digits
     - one beat in stream order: bit 257 ``s_axis_tlast``, bit 256
       ``s_axis_tuser``, bits 255:0 ``s_axis_tdata``
   * - ``expected.hex``
     - 64 hex digits
     - the packed word of tone addresses 0 to ``12 * B - 1`` of the first
       symbol, then those of the next symbol
   * - ``config.hex``
     - 4 hex digits
     - one line per symbol: band size in the first three digits, ``r_shift``
       in the last

A band is never zero, so a bench that clears its configuration array before
reading finds the end of the list at the first zero entry. Where two symbols
write the same address, the second word is the one that remains.

.. list-table::
   :header-rows: 1

   * - Case
     - Symbols (band, ``r_shift``)
     - Content
   * - ``sustained_100rb``
     - (100, 1)
     - random channel, the sustained workload
   * - ``band_1rb``, ``band_4rb``, ``band_273rb``
     - (1, 0), (4, 2), (273, 1)
     - random channel, short and full bands
   * - ``reversal``
     - (2, 1)
     - column norms 10, 11, 12, 13, old row adding 0, 3, 6, 9 and new row
       adding 9, 6, 3, 0, on tone 1 of RB 0 and tone 6 of RB 1
   * - ``adjacent_swaps``
     - (10, 0)
     - each single adjacent swap on tone 1 and tone 7, both even pairs in one
       round, two rounds starting odd and starting even, and three rounds
   * - ``hyperbolic``
     - (9, 0)
     - ``0.5 * I``, two 2x2 blocks, an upper triangular channel, and one row
       holding all or almost all of a column (other rows at 0 to 0.1 of it)
   * - ``saturation``
     - (4, 3)
     - full-scale entries (a channel of rank 1, full on every tone) and
       large random channels
   * - ``rank_loss``
     - (7, 2)
     - random rows with columns at exactly zero: column 0 held by one row
       on tone 0 only, column 2 zero throughout, columns 1 and 3 held by
       one row on tone 0 only, column 3 held by row 2 on tone 0 only,
       column 1 zero on tones 0 to 4 and live from tone 5, column 3 zero
       on tones 0 to 7, and column 2 held by one row on tone 0 only; every
       tone with a column at zero before or
       after it falls back, and every word is a QR of its applied rows
   * - ``zero_column``
     - (1, 0)
     - the same four real rows on every tone, column 0 at zero, column
       norms 0, 0.39, 0.22 and 0.42 (full scale 1.0), order (0, 2, 1, 3)
   * - ``copied_column``
     - (1, 0)
     - the rows of ``zero_column`` with column 0 a copy of column 2, column
       norms 0.22, 0.39, 0.22 and 0.42, order (0, 2, 1, 3); ``R(1,1)`` is
       1 lane LSB, and every tone is full with tone 0's word
   * - ``dependent_columns``
     - (4, 0)
     - random rows with column 1 equal to column 0, column 1 equal to
       column 0 turned by 90 degrees, column 2 the sum of columns 0 and 1,
       and column 1 equal to column 0 again; ``R(j,j)`` of the dependent
       column is rounding, so every tone is full (Accuracy)
   * - ``rank_drop``
     - (4, 0)
     - random rows with column 1 equal to column 0 (RBs 0 and 2) or to
       column 0 turned by 90 degrees (RBs 1 and 3) on every row but row 0
       of tone 0; tone 4 removes that row, and its downdate is singular in
       the dependent column with ``x`` equal to row ``j`` of R, so the
       update pivots on the zero that the singular operation wrote; tones
       5 to 11 are full
   * - ``held_rank_drop``
     - (12, 0)
     - one channel held over each RB, with column 1 equal to column 0 (RBs
       0 to 6) or to column 0 turned by 90 degrees (RBs 7 to 11) in every
       row but one, which holds column 1 apart on tone 0 only; the tone
       that replaces that row leaves ``R(1,1)`` at 9 to 18 lane LSB, and
       every tone after it is full (Accuracy)
   * - ``two_symbols``
     - (5, 0), (14, 2)
     - back-to-back symbols of different size and scale

The random channel is a tapped delay line of 24 taps 50 ns apart with an
exponential power profile of 300 ns rms delay spread. Every tap is an
independent 4x4 matrix of complex Gaussian gains, and the channel of tone
``n`` is the sum of the taps turned by ``n`` times 30 kHz. This correlates
neighbouring tones closely, but the column order of an RB still changes on
about one incremental tone in five. The entries have an rms amplitude of
0.25 before rounding to Q1.15 with clipping. Every case draws from
``numpy.random.RandomState`` with a fixed seed, whose stream numpy keeps
unchanged across versions, so the files can be rebuilt exactly:

.. code-block:: sh

   python3 scripts/gen_cases.py             # every case
   python3 scripts/gen_cases.py --case reversal
   python3 -m pytest -q tests/model

The tests check that the committed files match the generator, so a change
of the model needs the cases rebuilt in the same commit.

Accuracy
--------

We compare R with a floating-point QR of the same applied rows, in the same
column order and with a real non-negative diagonal
(``python3 -m model.reference --seed N``). The study draws 1,000 RBs of 12
tones, each RB from its own draw of the random channel of the case files
(tapped delay line, rms amplitude 0.25). Errors are in lane word LSBs
(2^-18). One packed LSB at ``r_shift`` 0 is 64 lane LSBs.

.. list-table::
   :header-rows: 1

   * - Seed
     - Max
     - RMS
     - Tones with a value off by more than one packed LSB
   * - 1
     - 4,450
     - 30.0
     - 3.9%
   * - 2
     - 6,521
     - 47.2
     - 4.1%
   * - 3
     - 14,289
     - 83.1
     - 4.4%
   * - 4
     - 10,146
     - 49.8
     - 3.7%
   * - 5
     - 13,663
     - 81.4
     - 4.4%

Tone 0 (full factorization) stays within 17 lane LSBs at rms 1.0 to 1.1,
and the median error of all tones is 1.0 to 1.1. The error of an
incremental tone comes from the downdate:

- A pivot in columns 0 to 2 whose ratio is close to 1 amplifies rounding by
  about ``1 / (1 - ratio**2)``, and each later hyperbolic step amplifies
  the error it carries again.
- Column 3 loses rank on every downdate, so the error that reaches its
  pivot is left in ``R(3,3)``. The largest error of four of the five
  studies is in ``R(3,3)``.
- The error stays until the RB's next full factorization (tone 0 or a
  fallback tone).

The largest error we have seen on this channel is 34,254 lane LSBs (535
packed LSBs), in ``R(3,3)`` on tone 10 of RB 21 of the 40-RB draw with seed
125 below. A column 2 pivot on tone 8 had a ratio of 0.999982, an
amplification of about 27,500. Exact rotations rounded to lane words give
rms 21 and max 4,483 on the channels of seed 1, so the error is the
downdate's own amplification and not the datapath.

A first datapath of 26 bits (Q7.19) gave rms 13,421 and max 1,755,570 on
the channels of seed 1. The hyperbolic expansion stages scale the values by
0.023 before the iterations, so it kept only about 13 significant bits. The
datapath was widened to 36 bits (Q7.29) for that reason.

The model test of the incremental path draws 40 RBs with seed 21 and holds
rms under 64 and max under 8,192 lane LSBs (it reads rms 8.9 and max 346).
These bounds hold for that seed, not in general. The same draw with seeds 1
to 200 gives rms 3.8 to 575 (median 9.7) and max 75 to 34,254 (median
365). Eleven seeds exceed rms 64 and one exceeds max 8,192 (seed 125: rms
575, max 34,254).

Columns at zero and dependent columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every QR of the applied rows ``A`` of a tone has ``R^H R = A^H A``.
``python3 scripts/gram_study.py`` (200 RBs of independent complex Gaussian
entries of rms amplitude 0.25 for each kind, seed 12, ``r_shift`` 0)
measures the relative Frobenius error of ``R^H R`` from the packed words
over the 2,200 incremental tones of each kind. With the model's rule
(Tone types in the specification):

.. list-table::
   :header-rows: 1

   * - Channel
     - Full
     - Singular
     - Max
     - 99%
     - Median
   * - no constraint
     - 703
     - 0
     - 0.21%
     - 0.07%
     - 0.03%
   * - column 1 at zero throughout
     - 2,200
     - 0
     - 0.08%
     - 0.06%
     - 0.03%
   * - column 1 held by one row on tone 0 only
     - 2,200
     - 0
     - 0.08%
     - 0.06%
     - 0.03%
   * - columns 1 and 2 held by row 3 on tone 0 only
     - 2,200
     - 0
     - 0.11%
     - 0.07%
     - 0.03%
   * - column 1 at zero on tones 0 to 4
     - 1,371
     - 0
     - 0.07%
     - 0.06%
     - 0.03%
   * - column 1 equal to column 0
     - 2,200
     - 0
     - 0.09%
     - 0.06%
     - 0.03%
   * - column 1 equal to column 0 turned by 90 degrees
     - 2,200
     - 0
     - 0.09%
     - 0.06%
     - 0.03%
   * - column 2 the sum of columns 0 and 1
     - 2,200
     - 0
     - 0.12%
     - 0.09%
     - 0.04%

Tone 0 of every kind stays within 0.13%, and no incremental word of any
kind is over 1% off. A column at zero makes every tone with the zero
before or after it a full factorization. A column that is an exact
combination of the columns before it leaves ``R(j,j)`` at rounding, a few
lane LSBs, which the column norms cannot show; the diagonal test on the
slot's R makes every later tone full, so such channels are factored to the
accuracy of tone 0. The test adds no full tone on the channels without a
constraint (703 either way).

Without the diagonal test (``--rule either``: full on a column at zero
only), the dependent kinds are far off: the largest error is 3,244% with
column 1 equal to column 0, 679% turned, 837% for the sum and 176% for two
columns held by row 3 on tone 0 only, and 33.5%, 33.8%, 73.3% and 16.3% of
their incremental tones are over 1%. There a downdate pivot on two values
of rounding size is singular on about a third of the tones and clears a row
``j`` that holds data. ``python3 scripts/gram_study.py --rules`` gives the
largest error of any word of the cases under each rule: without the test,
``copied_column`` reads 36.79% and ``dependent_columns`` 62.29%; with it,
0.02% and 0.05%, and ``zero_column``, ``rank_loss`` and the RB with a
column back from tone 5 read 0.03%, 0.01% and 0.04%.

A downdate can still lose rank in a column where ``R(j,j)`` is not at
rounding: when the removed row is the last one that holds a column apart
from the columns before it, ``x`` equals row ``j`` of R and the pivot is
singular as specified (case ``rank_drop``, tone 4). The update then pivots
on the zero that the singular operation wrote and a rounding residue of
the new row, so ``R(j,j)`` after the tone is rounding again, but not
always within one port LSB: ``rank_drop`` leaves 1 to 4 lane LSB and
``held_rank_drop`` 9 to 18. Both stay within the diagonal limit of 64
lane LSB, so the next tone is full.

A limit of one port LSB (8 lane LSB) misses such residues on channels
held over the RB. ``python3 scripts/gram_study.py --kind held_equal --kind
held_turned --kind held_random --rbs 2000 --rms A --limit L`` (seed 12)
counts the RBs with a word over 10% off ``A^H A``:

.. list-table::
   :header-rows: 1

   * - rms
     - Limit 8: RBs over 10%, equal / turned
     - Limit 8: worst
     - Limit 64: RBs over 10%
     - Limit 64: worst
     - Held, no dependency (either limit)
   * - 0.1
     - 2 / 1
     - 27.98% / 21.80%
     - 0 / 0
     - 1.36% / 1.24%
     - 0 RBs, worst 6.27%
   * - 0.25
     - 1 / 0
     - 20.84% / 0.52%
     - 0 / 0
     - 0.47% / 0.52%
     - 1 RB, worst 19.52%
   * - 0.5
     - 6 / 1
     - 271.99% / 22.89%
     - 0 / 0
     - 0.24% / 0.39%
     - 0 RBs, worst 2.41%

Under the limit of 64 the held rank-drop channels stay within the errors
of held channels without a dependent column, whose worst RBs come from the
downdate amplification of ill-conditioned channels and run no full tone at
either limit. The limit adds under one percentage point of full tones on
the held kinds (9,586 to 9,764 of 22,000 incremental tones at rms 0.5,
``held_equal``) and none on the kinds of the table above at 300 RBs.

Uncorrelated channels
~~~~~~~~~~~~~~~~~~~~~

Channels that are not correlated across tones give larger errors. We drew
1,000 RBs with independent complex Gaussian entries of rms amplitude 0.3 on
every tone, from one ``numpy.random.RandomState(seed)``, taking
``standard_normal((12, 4, 4))`` for each RB's real parts and then for its
imaginary parts. With seeds 1 to 5 they read rms 40 to 187 and max 11,453
to 61,113. The largest comes from a column 2 pivot at a ratio of 0.99994
on tone 1 (seed 4) and stays in ``R(3,3)`` until a fallback tone on tone 7.
