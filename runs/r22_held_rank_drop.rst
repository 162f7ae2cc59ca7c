Run record 22: a rank lost through a downdate, and the top's layout of the current RTL
=======================================================================================

The fault
---------

A channel held over the RB, with column 1 equal to column 0 in every row
but row 2 of tone 0, loses its rank at tone 2, when that row is replaced.
Tone 2's downdate is singular in column 1 with ``x`` equal to row 1 of R,
as specified, and the update after it leaves ``Re R(1,1)`` at 9 lane LSB.
The diagonal test of Tone types (specification) took an R as rounding only
up to 8 lane LSB, so tone 3 and every later tone ran incremental on a
rounding pivot. The model gives the reported words bit for bit:

.. list-table::
   :header-rows: 1

   * - Address
     - Status
     - ``R^H R`` against ``A^H A``, limit 8
     - Limit 64
   * - 2
     - singular
     - 0.025%
     - 0.025%
   * - 3
     - none (limit 64: full)
     - 4.506%
     - 0.020%
   * - 4 to 7
     - none (full)
     - 973.7% to 973.8%
     - 0.020%
   * - 8 and 9
     - none (full)
     - 1,002.3%
     - 0.020%
   * - 10 and 11
     - saturated (full)
     - 1,632.0% and 1,632.3%
     - 0.020%

The mend
--------

The limit is now 64 lane LSB (``2**-12``, 8 port LSB) in the
specification, the model (``DIAGONAL_LIMIT``) and the factor store's
diagonal test (commit 432db30). ``scripts/gram_study.py`` (commit 29f92e1)
has kinds of channels held over the RB: ``held_equal`` and ``held_turned``
lose their rank at the tone that replaces the one row holding column 1
apart, and ``held_random`` has no dependency. At 2,000 RBs each, seed 12:

.. list-table::
   :header-rows: 1

   * - rms
     - Limit 8: RBs over 10%, equal / turned
     - Limit 8: worst
     - Limit 64: RBs over 10%
     - Limit 64: worst
     - ``held_random``, either limit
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

The full tones of the held kinds rise by 0.47 to 0.81 points (for example
9,586 to 9,764 of 22,000 incremental tones, ``held_equal`` at rms 0.5),
and every other kind reads the same under both limits at 300 RBs. The
default table (200 RBs) is unchanged on the old kinds (``random``: 703
full tones, worst 0.209%).

Not mended, and listed: ``held_random``'s worst RB at rms 0.25 (RB 1317)
is 19.52% off with no status bit set and every diagonal above 26,000 lane
LSB. Its error jumps every fourth tone, when the same row is replaced by
itself. That is the downdate amplification of ill-conditioned channels
that the model notes' Accuracy section describes, and no diagonal limit
reaches it. Its cause inside the downdate was not traced further.

Tests
-----

- New case ``held_rank_drop`` (12 RBs at ``r_shift`` 0): RB 0 is the
  channel above, RBs 1 to 11 are ``held_drop_rb`` seeds with a word over
  10% off under the old limit (rms 0.25 and 0.5). In the model the tone
  that drops the rank leaves ``R(1,1)`` at 9 to 18 lane LSB, every later
  tone is full, and every word is within 0.026% of ``A^H A``. No other
  case file changed with the limit.
- ``+test=arith`` holds its words to ``R^H R = A^H A``: 648 words, 46,874
  cycles, 26,471 matched, worst 0.0539%, passing at ``LANES`` 4, 5 and 6.
  ``make bench-lanes`` passes at 4, 5 and 6 (85,331 cycles, 33,871
  matched).
- A copy of the RTL with the limit at 8 fails ``arith``: on the committed
  case files at address 38 and then at address 3 with the reported word
  ``00e4f56f_...``, and with case files from a model of the same limit
  (whose words it matches) on the ``R^H R`` check, at address 86 (RB 7
  tone 2, 8.83% off), address 39 (10.55%) and address 51 (18.68%).
- Model tests: 91 pass. ``test_held_rank_drop_runs_full_after_the_drop``
  and the case's generator checks fail with the model's limit set back to
  8.
- Sign-off's function checks on commit 432db30 (``--only
  lock,design,bench,coverage,mutants``): all pass, coverage 99.18% of
  lines and 98.56% of branches, mutants 26 of 30 and 17 of 20 with the
  survivors of commit 85a09f9 (0, 3, 17, 27; control 100, 101, 104).

Run 64b's sign-off
------------------

Run 64b's top sign-off with ``--record`` (RTL of commit f62d0d8) was still
running when the session ended. The machine was replaced before the next
session, and only its edit of ``runs/signoff.csv`` came back, as an
uncommitted change; its verdict, logs and reports were lost. Its recorded
figures against run 62's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 62
     - Run 64b
   * - ``setup_slack_ns``
     - -0.188714
     - -0.407374
   * - ``hold_slack_ns``
     - -0.039429
     - -0.056579
   * - ``power_mw``
     - 89.9525
     - 89.7518
   * - ``cell_area_um2``
     - 6436.5
     - 6453.95
   * - ``wire_length_um``
     - 1.25714e+06
     - 1.30203e+06
   * - ``synth_cells``
     - 36382
     - 36306
   * - ``timed_endpoints``
     - 33995
     - 34139

The change is not committed, since its run cannot be read. The flow's
final stage had read setup -183.7 ps and hold -61.8 ps on the routed
lane's abstract. Why sign-off reads more setup was not examined, since
its reports are lost.

Run 65
------

The build folder was lost with the machine, so both levels were built
again from the committed files: the lane with ``make THREADS=8
lane-views-grt`` (33 min, beside the top's synthesis) and ``make THREADS=8
lane``, and the top on the RTL of commit 432db30 with ``make THREADS=6
synth`` and ``make THREADS=6 LANE_VIEWS=build/sqrd_lane/views_grt
build/sqrd/5_2_route.odb``.

- Top synthesis: 36,300 cells.
- Tree: 17 of 131 leaves moved to their nearest branch buffer (run 64b:
  4). Hold repair placed 2,881 buffers and left setup at -130.3 ps (TNS
  -0.76 ns) and hold at +7.3 ps (run 64b: -57.2 ps and +7.0 ps).
- Global route, after its repairs: setup -270.8 ps (TNS -14.92 ns,
  ``u_history/u_sram/u_macro/wd_in[144]``), hold -86.6 ps
  (``u_read_port/rd_addr[67]``'s scan input), 0 overflow (run 64b: -209.4
  ps and -101.6 ps).
- First detailed route: 18,626, 3,495 and 2,979 violations over its three
  rounds (2 h 30 min at six threads beside the lane's route).
- The routed ECO's repair session, on the lane's global-route views
  (``LANE_VIEWS=build/sqrd_lane/views_grt``, so that it could start before
  the lane's threshold-voltage pass, which the lane's slower route put
  past the session's end):

  - before: setup -277.7 ps, hold -89.1 ps;
  - 77 buffers on 70 of 222 resistive nets; 4 clock leaves split; 20 port
    registers moved to other leaves and 12 to 4 leaf buffers of their own;
  - setup repair: 2,046 cells resized and 2 buffers, setup -100.2 ps on
    313 endpoints (``u_factor_store/capture_tag[22]``);
  - hold: 1,049 hold cells, hold -18.2 ps left
    (``u_ingest/hist_wdata[226]``);
  - 2,726 nets changed (run 64b: setup -209.1 ps and hold -131.4 ps after
    this session).

- The routed ECO's route session (seven threads) removed 20 buffers that
  drove nothing; on the whole global route of the repaired placement
  setup read -327.9 ps and hold -48.1 ps, 0 overflow (run 64b: -235.2 ps
  and -62.0 ps). 183 of 1,045 clock nets keep more than 40 um of guides
  on M2 and M3 (``clock_leaf_split_0_net`` 210.3 of 217.7 um). Its
  detailed route read 18,857 violations after its first round (run 64b:
  19,664) and was in its second when the session ended.
- The lane's route was in its sixth round at the same time, with run
  64's counts so far (24,184, 4,787, 4,015, 336 and 57). Its threshold-voltage pass, routed
  pass, views and GDS have not run.

What stopped run 65 is time: the lane's route had taken about 4 h 50 min
to its fifth round at eight threads, against 2 h 12 min for all nine
rounds in run 64, so neither level reached its final stage, and the top's GDS and sign-off did not run. Nothing of run
65 is signed off, and the top's last finished layout is still run 62's.

Not done, and next
------------------

- Run 65's top: the routed ECO's detailed route, the threshold-voltage
  pass and the final stage on the lane's final views, GDS and sign-off
  with ``--record``; the lane: the rest of ``make lane`` (its RTL is run
  64's, which sign-off passed). With the build folder kept, both resume
  from their saved stages (``build/sqrd/5_3_eco_repaired.odb`` and
  ``build/sqrd_lane/5_1_grt.odb``); on a new machine the rebuild takes
  longer than one session, so the lane and the top must run side by
  side from its start, as here.
- The tree: on run 65's placement 17 of 131 leaves were over the reach
  (run 64b: 4), and the tree stage needed 2,881 hold buffers. The east
  channel has no branch buffer, as in run 64b.
- Lane: its route repeated run 64's counts round for round (24,184, 4,787,
  ...).
