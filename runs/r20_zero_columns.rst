Tones with a column at zero, and the rebuild on the mended RTL (run 63)
=======================================================================

The fault
---------

A channel whose applied rows hold a column at exactly zero (a transmit
port that carries nothing) was factored right on tone 0 and wrong on every
incremental tone after the column died, until the next full
factorization. On the channel below (``LANES = 4``, band 1, ``r_shift``
0, the same four real rows on every tone, column 0 at zero), address 0
was right, and on addresses 1 to 11 ``R^H R`` differed from ``A^H A`` by
9% to 57% (Frobenius norm, relative to ``A^H A``):

::

   row 0:  0  16384   3277   6554
   row 1:  0   3277  13107   3277
   row 2:  0   6554   3277  19661
   row 3:  0   9830   6554   3277

   address 1 (singular): 08d80000_15fc0000_53700001_1dff397f_
                         bbfce5fe_efce57ee_b0e2c1f9_83788000

The words of ``rank_loss`` (the test case of the previous issue) were off
by 27% to 105% on their incremental tones after the loss of rank, and
matched the reference model bit for bit, since the model followed the same
rule.

Cause: the hyperbolic pivot test ``z = (y >= x - (x >>> 16))`` is true for
``x = y = 0``. Once ``R(j,j) = 0`` and column ``j`` is zero in every
applied row, every downdate was singular in column ``j`` although ``x``
was not row ``j`` of R. The singular operation cleared row ``j``, which
holds data (the full factorization loads its first row there directly,
and a circular pivot on ``(0, 0)`` turns its followers by a fixed angle),
and the rest of ``x``, so the removed row was never taken out of rows
``j + 1`` to 3.

The mend
--------

An incremental tone now runs the full factorization when a column norm is
zero before the tone or after it (specification, Tone types). The sort
unit keeps the exact norms after the tone and tests them for zero, and one
bit a slot (``zero_state``, 12 flip-flops) keeps whether the norms after
the slot's previous tone held a zero. The full tone type, its loads and
its lane program existed already, and its loop (292 cycles alone, 305 in
a loaded lane) is inside the 384-cycle budget.

Both halves are needed. ``python3 scripts/gram_study.py --rules`` gives
the largest relative ``R^H R`` error of any word under each rule, on the
rebuilt cases and on one RB of random rows with column 1 at zero on tones
0 to 4 (seed 3):

.. list-table::
   :header-rows: 1

   * - Rule
     - ``zero_column``
     - ``rank_loss``
     - column back on tone 5
   * - none (before the mend)
     - 56.68%
     - 104.54%
     - 335.04%
   * - zero after the tone (the issue's proposal)
     - 0.03%
     - 76.15%
     - 65.33%
   * - zero before the tone
     - 0.03%
     - 44.73%
     - 0.04%
   * - zero before or after (the rule now)
     - 0.03%
     - 0.01%
     - 0.04%

Without the "before" half, the tone on which a column comes back removes
a row that R does not hold (``rank_loss`` RBs 4 and 5 are such RBs).
Without the "after" half, the tone that removes the one row holding two
dead columns (``rank_loss`` RB 2, tone 1) leaves the second of them with
an ``R(j,j)`` of rounding, on which the emptied ``x`` is singular again.

Columns that are exact combinations of other columns without being zero
are not mended; the model notes' Accuracy section gives their errors
(``scripts/gram_study.py``: up to 3,244% with column 1 equal to column 0,
and 33% to 73% of incremental tones over 1%).

Tests
-----

- Model: ``runs_full`` in ``model.qr`` and ``gram_error`` in
  ``model.reference``; the cases were rebuilt (``rank_loss`` gains two RBs
  with a column that comes back; new ``zero_column``, the channel above,
  and ``dependent_columns``). 77 model tests pass; the ``R^H R`` tests
  fail on the words of the old rule.
- Bench: ``arith`` plays ``zero_column`` first, after a bring-up with band
  1 and ``r_shift`` 0 written in reset, and holds every word read of
  ``zero_column`` and ``rank_loss`` to ``R^H R = A^H A`` of the beats it
  sent (0.5%), failing if any of their words was never held to it. On the
  mended RTL it passes (84 words, worst 0.0267%), at four, five and six
  lanes. A copy of the RTL with the old sort unit, played with case files
  of the old rule, fails at its first read of ``zero_column`` tone 1
  (19.20%, the word above) and tone 2 (52.75%).
- ``rank_loss`` has no singular word any more, so the test that shows what
  a singular operation writes moved to ``dependent_columns``: a copy of the
  RTL whose gain stage writes all ones in ``x`` on a singular operation
  fails ``arith`` at address 13 (RB 1 tone 1 of that case).
- Sign-off's function checks on commit 1272601 (``--only``, own
  ``--out``): lock, design, bench, coverage (99.17% of lines, 98.65% of
  branches) and mutants (26 of 30 and 17 of 20, the same survivors as run
  62) pass. The bench's lanes run passes at four, five and six lanes.

Run 63
------

The machine was replaced again, and the build folder with it, so both
levels are built once more from the committed files of commit 1272601.
The lane's RTL is that of run 62 (commit 3be0fcf); the top's differs in
the sort unit only.

The lane (run 63 lane), ``make THREADS=8 lane-views-grt`` and then
``make THREADS=8 lane``, repeated run 62's lane step for step so far: the
same detailed route violations (24,184, 4,787, 4,015, 336, 18, ... 0 over
nine rounds, 2 h 48 min at eight threads beside the top, 14.6 GB peak),
and its threshold-voltage pass left setup -22.6 ps and hold +2.9 ps, the
figures from which run 62's routed pass started.

The top (run 63 top), ``make THREADS=6 synth`` and
``make THREADS=6 LANE_VIEWS=build/sqrd_lane/views_grt
build/sqrd/5_2_route.odb``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 62
     - Run 63
   * - tree, after hold repair
     - setup -113.4 ps, hold +7.7 ps
     - setup -34.0 ps (TNS -0.17 ns), hold +2.4 ps; 2,738 and 5 hold
       cells
   * - global route, after the final trim (no hold repair there)
     - setup -169.3 ps, hold -67.7 ps
     - setup -172.9 ps (TNS -5.27 ns), hold -174.6 ps
       (``u_factor_store/g_macro[3].u_sram/compare_q``); 0 overflow after
       extra iterations
   * - first detailed route, three rounds
     - 17,978, 3,264, 2,541
     - 17,895, 3,557, 2,844 (1 h 09 min at six threads)
   * - routed ECO, repair session on the lane's threshold-voltage views
     - before: setup -286.5 ps, hold -75.7 ps; after setup repair
       -124.4 ps; 1,082 hold cells, hold -3.9 ps
     - before: setup -342.7 ps (TNS -34.0 ns), hold -197.4 ps; 72 buffers
       on 68 of 322 resistive nets, 5 clock leaves split, 138 port
       registers moved; setup repair resized 1,806 cells (1,591
       threshold-voltage swaps), -110.5 ps on 175 endpoints
       (``u_read_port/det_data[179]``); 1,560 hold cells, hold -70.2 ps
       left (``u_factor_store/g_macro[12].write_row[3]``'s scan enable);
       3,853 nets changed
   * - routed ECO, route session (whole route of the repaired placement)
     - global route: setup -182.2 ps, hold -62.6 ps; detailed route 1
       left after 12 rounds (1 h 48 min); flow extraction: setup
       -245.0 ps, hold -53.0 ps
     - 30 buffers that drove nothing removed; global route: setup
       -458.1 ps, hold -203.7 ps; detailed route 18,867, 3,575, 2,708,
       154, 41, 19, 19 and 0 over eight rounds (1 h 37 min at six
       threads, 18.6 GB peak); flow extraction: setup -656.4 ps (TNS
       -46.8 ns), hold -100.7 ps

The lane finished ``make lane``: its routed pass went 2,404, 778, 654,
42, 4, 4 and 0 violations over seven rounds and read setup -34.6 ps and
hold -1.5 ps on the flow's extraction, and its threshold-voltage pass
+8.9 ps and +3.5 ps, run 62's figures. Finish, GDS and the lane's views
were written; its sign-off has not been run on run 63.

The top's routed ECO ends far behind run 62's on the same flow: the
global route before the repairs already read hold -174.6 ps against
-67.7 ps, and the whole route of the repaired placement -458.1 ps of
setup against -182.2 ps. The paths behind these figures were not read
in this session. The top's threshold-voltage pass, final stage on the
lane's final views, GDS and both sign-offs have not been run. The
databases are kept in the build folder.
