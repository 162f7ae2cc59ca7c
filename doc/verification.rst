Verification plan
=================

The top-level testbench (``tb/sqrd_tb.sv``, module ``sqrd_tb``) tests
``sqrd`` at its ports only. It was written from the specification and the
interface specification, not from the RTL. It instantiates the design once
as ``dut`` with default parameters (its own ``LANES`` reaches the design
only in builds that define ``BENCH_LANES``), does not reach into it, and
judges every result against the reference model through the case files in
``tests/cases/``, which ``scripts/gen_cases.py`` writes. Each run is one
``+test=`` entry, with ``+seed=`` where the run draws random choices.
Verilator builds the bench with ``--binary --timing``. A run passes when its
last line is ``BENCH PASS``.

The hardened lane has no bench of its own. Its sign-off configuration
(``signoff/sqrd_lane.toml`` with ``designs/sqrd_lane.json``) names this bench
and the instance ``dut.g_lane[0].u_lane``, so the lane is tested where it
stands, all four copies at once, and its coverage and mutants are counted
over the same runs. On commit ac01335 that gave lock, design, bench (11
items), coverage and mutants (all and control) passing for the lane.

Clocks and resets
-----------------

``clk`` takes its period from ``+period_ns`` (1.01725 ns). Its edges are
placed on the exact real grid and rounded to the picosecond, so the mean
period is exact. ``pclk`` runs at 10 ns and ``tck`` at 20 ns. The three clocks
start after 0.7071, 3.1416 and 7.3891 ns, so they keep drifting against
each other. ``tck`` can be stopped in its low phase.

Resets are asserted between clock edges and held for the minimum length of
the specification (16 ``clk`` cycles, 8 ``pclk`` cycles, 20 ns) unless a
step says otherwise. No output is judged before a reset has been low for
five edges of its clock, because gate-level runs start from a random state.
Reset pins pass three flip-flops inside the block, so the logic is reset at
the fourth edge that samples the pin low. The bench expects a port to be
closed from the fifth edge of the reset to the second edge after its
release, which is weaker than the specification's fourth edge after the
pin rises:

- ``s_axis_tready`` and ``det_addr_ready`` low, and neither
  ``det_data_valid`` nor ``det_symbol_done``, while ``rst_n`` holds.
- ``apb_pready`` low while ``presetn`` holds.

After a core reset of the minimum length, ``s_axis_tready`` must also stay
low until 32 ``clk`` cycles plus two ``pclk`` cycles after the release, as
the interface specification states. The release comes at the second edge
after the pin rises at the earliest, so at 1.01725 ns the stream must not
open before the 54th edge. Each run prints the earliest rise it saw.

``scan_out`` must be zero in every cycle with ``test_mode`` low. Only the
``mbist`` run raises ``test_mode``, once, for 16 cycles.

How results are checked
-----------------------

Every word that the detector port returns is checked, whenever it is read.
The bench records, for each address, the newest symbol whose word it has
already seen there. A read may return the word of any symbol from that one
(or from the newest symbol whose ``det_symbol_done`` came before the read)
up to the newest symbol whose first beat was accepted before the read. Until
anything is known about an address, any value is legal, because the macros
start undefined. This rule lets the bench read continuously while symbols
overlap in the engine, and still catches a wrong word, a word that changes
after it was written, and a word missing at ``det_symbol_done``.

- After each ``det_symbol_done`` the bench reads back every address of that
  symbol ahead of its other reads.
- At the end of a run, every word of every symbol must have been read with
  its expected value at least once. Status bits 250 to 252 and
  ``r_shift`` are part of the word, so they are compared too.
- Every read must return exactly four cycles after acceptance, and
  ``det_data_valid`` must not appear without a read outstanding.
- An address of 3,276 or more must return zero with ``det_data_err``, and
  an address inside the band must not set it. Most runs send 1% to 2% of
  their reads there.
- Where ``det_addr_ready`` is watched, any two cycles in which it is low
  must be at least 32 cycles apart, so the detector loses at most one cycle
  in any 32.

The bench holds ``s_axis_tvalid`` and ``det_addr_valid`` with their data
until accepted. The core pulls the configuration for a symbol right after
the previous symbol's last beat, so when symbols differ in band or scaling,
the bench holds that last beat until the next symbol's ``BAND`` and
``SCALE`` writes have completed.

Runs
----

The bench list for sign-off is the eight entries below, in this order. ``+test=case
+case=NAME`` plays one case file on its own and is meant for repeating a
failure. It is not part of the sign-off list.

.. list-table::
   :header-rows: 1
   :widths: 16 54 12 18

   * - Run
     - What it checks
     - Covers
     - Figures
   * - ``+test=workload``
     - The 100-RB case with ``r_shift`` 1 at full rate, with a read offered
       in every cycle. Every word, the read latency, the ready spacing and
       the ``SYMBOLS`` count.
     - R2, R3, R5, R11
     - ``tone_cycles``, ``tone_cycles_accepted``, ``read_latency``,
       ``ready_low_percent``, ``steady_from_ns``, ``steady_to_ns``
   * - ``+test=bands``
     - Symbols of 1, 4 and 273 RBs back to back, with ``r_shift`` 0, 2
       and 1, so band and scaling change at each symbol boundary.
     - R3, 13
     -
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - The two-symbol case (5 RBs then 14 RBs, ``r_shift`` 0 then 2) with
       random gaps on ``s_axis_tvalid`` (10% to 60%), pauses of 50 to 600
       cycles, and random gaps on ``det_addr_valid`` (20% to 70%).
     - R2, R3, R11, 13
     -
   * - ``+test=arith``
     - The directed cases: a full column reversal (at tone 1 and tone 6),
       each adjacent reorder and the two-round and three-round orders,
       hyperbolic worst cases (scaled identity, block-diagonal, upper
       triangular, a row holding all or almost all of a column),
       saturation at ``r_shift`` 3, columns at exactly zero (one RB of
       the same four rows with column 0 at zero, played first after a
       bring-up with band 1 and ``r_shift`` 0 written in reset, and
       ``rank_loss``: columns that fall to zero, stay zero or come back),
       and exactly dependent columns (``copied_column``: the same rows
       with column 0 a copy of column 2; ``dependent_columns``; and
       ``rank_drop``, whose singular downdates write the zeros that the
       update after them pivots on; ``held_rank_drop``, channels held over
       the RB whose rank drops at a downdate with ``R(1,1)`` left above one
       port LSB). Every word read of ``zero_column``, ``copied_column``,
       ``rank_loss``, ``dependent_columns``, ``rank_drop`` and
       ``held_rank_drop`` is also held to ``R^H R = A^H A`` of the rows the
       bench sent, within 0.5% of ``A^H A`` (Frobenius). The run fails if
       the cases set no ``full``, ``singular`` or ``saturated`` bit, or if
       a word of those six cases was never held to that, and it checks
       that ``EVENTS`` shows the
       singular and saturation events.
     - R1, R4, R5, 12
     -
   * - ``+test=apb``
     - Reset values of every register with the core held in reset,
       read-only registers ignoring writes, read-back of every read-write
       register, ``apb_pslverr`` on refused ``BAND`` values and on
       undefined addresses, and zero wait states outside a pull.
       Back-to-back writes of ``BAND`` and ``SCALE`` are swept over 24
       delays after a core reset, at least one of them must be stretched by
       the pull, and the values are read back. A symbol with a misplaced
       ``s_axis_tuser`` (stream error, words still correct), ``EVENTS``
       write-one-to-clear and ``apb_irq``. TAP: IDCODE after
       Test-Logic-Reset by TMS and by ``trst_n`` with ``tck`` stopped,
       instruction capture 0101, BYPASS, an unlisted code acting as BYPASS,
       ``MBIST_STATUS``.
     - R7, R8
     -
   * - ``+test=mbist +seed=1``
     - A start from ``TEST[0]`` in mid-symbol is held (``STATUS`` pending)
       until the symbol's last word is written. That run has a stuck bit
       injected through ``sqrd_sram_fault_pkg`` in a macro drawn from the
       seed (0 to 13, macro 5 for seed 1), away from the words the symbol
       uses, and must end with only that macro's fail flag, in
       ``MBIST_FAIL`` and in ``MBIST_STATUS``. A second start from
       ``TEST[0]``, with the engine idle, has a stuck bit in each of the 14
       macros at a word and bit drawn from the seed, again away from the
       symbol's words. It must end with all 14 fail flags set and pass clear
       in both registers, and with the MBIST done event set again after a
       clear. A third start from ``TEST[0]`` has a decoder delay at address
       bit 5 in every macro (a read at a multiple of 32 right after an
       access to the word below returns the word below), which only the
       specified address order finds, and must end with all 14 fail flags
       set. A clean start from the TAP
       follows, during which an APB start is locked out and ``trst_n`` is
       pulsed with ``tck`` stopped, and the run must pass. After it every
       band address (0 to 3,275) is read through the detector port and
       must return zero unless a symbol has written it since, and every
       address must have been read so. Before the two runs that start with
       the engine idle, the SRAM models record the first write of each of
       the 14 macros, which must be all zeros at address 0, the first
       element's background; this is the only check that reaches the
       history macro's data. ``test_mode`` is
       then raised for 16 cycles, which opens every clock gate, and pass must
       read clear with done still set, in ``STATUS`` and in
       ``MBIST_STATUS``, before a core reset. A new TAP start
       after the TAP reset must begin, and a core reset cuts it. With both
       start bits still high, no run may follow and the results must be
       clear. A symbol is checked after BIST. A run that completes must hold
       both ready outputs low for 25,088 to 27,000 cycles.
     - R7, 16
     -
   * - ``+test=resets +seed=1``
     - Each reset alone in mid-symbol, with traffic offered through the
       reset and in the first cycle after it. After ``rst_n`` the stream
       sends seven beats without ``s_axis_tuser`` and then the symbol
       again. After ``presetn``, a read whose setup phase meets the fifth
       edge of the reset completes only after it. The registers then hold
       their reset values, ``STATUS`` and ``SYMBOLS`` follow the core
       again, and the core finishes its symbol. All resets together in
       mid-symbol, and from a random state (random beats with stray
       ``s_axis_tuser`` and ``s_axis_tlast``, register writes, TAP moves).
       ``rst_n`` is swept over 64 cycles of the pull that follows a core
       reset, and ``presetn`` over 60 ns of it. ``presetn`` is held across
       a whole pull, after which ``s_axis_tready`` must stay low until the
       release and the pulled band must be the reset value. Each reset step
       ends with a symbol checked word by word.
     - R7, R8, 14, 15
     -

``+test=lanes`` runs outside sign-off, in ``make bench-lanes`` and CI, on
builds with ``LANES`` 4, 5 and 6. It plays three 12-RB symbols at
``r_shift`` 0 with ``s_axis_tvalid`` high throughout, then bands of 11, 23,
34 and 100 RBs, with random read gaps and addresses and every word checked.
All three builds must pass, each with 85,331 cycles and 33,871 words
matched at seed 1.

The runs use the case files ``sustained_100rb``, ``band_1rb``, ``band_4rb``,
``band_273rb``, ``two_symbols``, ``reversal``, ``adjacent_swaps``,
``hyperbolic``, ``saturation``, ``rank_loss``, ``zero_column``,
``copied_column``, ``dependent_columns``, ``rank_drop``, ``held_rank_drop``,
``lanes_12rb`` and
``lanes_mixed``. The reference model is described in the model notes.

Figures
-------

``tone_cycles`` is the throughput over a whole symbol in steady state. The
bench reads the word of tone 11 of RB 11 (address 143, the RB in slot 11 of
the first group) and of RB 95 (address 1,151, slot 11 of the eighth group)
in every even cycle, until each returns its expected value. The figure is
the distance between the acceptance cycles of those two reads, divided by
the 1,008 tones between them. Both words are written in the same turn slot,
so the polling delay is the same at both ends and cancels. The target is 32.

A word's write time also carries the wait in the factor store's write
queue, which changes from tone to tone by a turn or two. ``tone_cycles``
therefore moves by a few hundredths around the engine's rate.
``tone_cycles_accepted`` takes the same two tones at the input. It uses the
cycles in which their staging beats (beat 1 of tone 11) are accepted, which
in steady state happens only when the slot's previous tone starts. This
figure follows the scheduler's turns and has no queue in it.

``read_latency`` is the longest distance, in cycles, from a read's
acceptance to its ``det_data_valid``. Every read must take exactly 4.

``ready_low_percent`` is the share of cycles with ``det_addr_ready`` low
during the workload. ``steady_from_ns`` and ``steady_to_ns`` bound the
steady part of the workload and can serve as the power window.

Results
-------

On the RTL and bench of commit f62d0d8, every run passes. The times below
are single runs, one after another, on this machine (Verilator 5.046, a
build with ``-j 4``), while layout runs shared its cores, 35.7 s in all.
``arith`` held the words of five symbols (``zero_column``,
``copied_column``, ``rank_loss``, ``dependent_columns`` and ``rank_drop``)
to ``R^H R = A^H A``, the worst 0.0539% off. With the seventh RB of
``rank_loss`` (the commit after f62d0d8), ``arith`` passes with 504 words,
42,166 core cycles and 26,687 words matched. With ``held_rank_drop`` and
the diagonal limit of 64 lane LSB (commit 432db30), ``arith`` passes with
648 words, 46,874 core cycles and 26,471 words matched, every word of six
symbols within 0.0539% of ``A^H A``, at ``LANES`` 4, 5 and 6 (4.6 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Words matched
     - Wall time
   * - ``workload``
     - pass
     - 43,473
     - 14,396
     - 3.4 s
   * - ``bands``
     - pass
     - 119,187
     - 54,886
     - 9.5 s
   * - ``stalls +seed=1``
     - pass
     - 14,925
     - 3,680
     - 1.4 s
   * - ``stalls +seed=2``
     - pass
     - 14,778
     - 5,989
     - 1.3 s
   * - ``arith``
     - pass
     - 42,166
     - 26,703
     - 4.2 s
   * - ``apb``
     - pass
     - 23,812
     - 6,841
     - 1.9 s
   * - ``mbist +seed=1``
     - pass
     - 122,042
     - 3,354
     - 10.0 s
   * - ``resets +seed=1``
     - pass
     - 50,746
     - 19,557
     - 4.0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - ``tone_cycles``
     - 32.000
     - at most 32
   * - ``tone_cycles_accepted``
     - 32.000
     -
   * - ``read_latency``
     - 4
     - at most 4
   * - ``ready_low_percent``
     - 2.785
     - at most 3.125 (one cycle in 32)

Both throughput figures are exactly 32 on the current RTL. An earlier
factor store gave 32.032 for ``tone_cycles`` and 32.000 for
``tone_cycles_accepted``. From group 0 to group 7, the slot-11 word of each
group became readable 4,640, 4,608, 4,640, 4,576, 4,640, 4,640 and 4,544
cycles after the one before, because that store's write queue held some
words for an extra turn. No round was lost.

Seeds 2 to 4 of ``resets``, 3 to 5 of ``stalls`` and 2, 3, 4 and 7 of
``mbist`` (single stuck bits in macros 7, 3, 13 and 4, then one in every
macro, then the decoder delay) also pass. So do
``workload``, ``apb``, ``mbist`` and ``resets`` from random flip-flop,
macro and variable contents (Verilator ``--x-initial unique`` with
``+verilator+rand+reset+2``, two seeds each, design assertions off because
they are armed before reset has acted). Of those random-start runs, only
``mbist +seed=1`` was repeated with the present bench, from two random
starts with the design assertions on, and it passed.

Limits of the bench
-------------------

- Whether a pull cut by ``presetn`` delivered the old or the reset values is
  not observed in the ``presetn`` sweep. Either is legal, and the bench
  only checks that the handshake closes and that the next pull takes the
  values written afterwards. Only the case of ``presetn`` held over the
  whole pull is checked for its outcome.
- A write to a read-only register is checked to be ignored, but its
  ``apb_pslverr`` is not judged, because the interface specification does
  not say which answer it gets.
- A transfer on a port is allowed in the first cycles of a reset, up to the
  fourth edge that samples the pin low.
- The bench does not see the tone loop. The lane and scheduler assertions
  cover it in every run.
- The configuration wait check allows a rise from the 54th edge, and the
  RTL opens the stream 59 to 68 edges after the pin rises. A copy of the
  RTL with the 32-cycle guard removed opened it at the 29th edge and failed
  ``resets`` and ``apb``. A copy with the guard cut to 16 cycles opened it
  at the 46th edge, which the earlier bound of 34 edges allowed, and failed
  ``resets``, ``apb`` and ``stalls +seed=1``.
- Sign-off's mutant check catches 26 of 30 in the draw over all modules
  (bar 26) and 17 of 20 in control logic (bar 14), on the RTL of design
  review rows 37 to 42. The draw on that RTL took
  ``bist_data_north`` inverted in the controller, which runs March C+ on
  the inverted background in the north row and compares against the same
  bit, so every run still passed and the bench caught 25. The zero-read
  and first-write checks of ``mbist +seed=1`` catch it (``read of address
  2 (macro 0, row 2) after a clean memory BIST run: got ffff...ffff,
  expected zero``). On the earlier RTL the decoder delay step caught
  ``bist_addr_q[5]`` inverted in the history wrapper, which runs each
  element over addresses 32 to 63 and then 0 to 31. Four survivors remain,
  none visible at the ports in function:

  - ``guard[4]`` inverted in ``sqrd_core_cfg``. Sign-off inverts the
    register's output, which also feeds its hold path. The count reads all
    ones after exactly 31 increments, as without the mutant, so the first
    pull after a reset starts in the same cycle. In the next cycle the held
    value flips bit 4, and from then on the guard opens one cycle in 17,
    which holds later pulls and status snapshots back by up to 16 cycles.
    The mutant is not equivalent. A SymbiYosys miter of ``sqrd_core_cfg``
    against it (Yosys ``mutate``, from a zero start) fails at step 65, where
    a core reset arrives in the cycle after the guard first opens and only
    the original takes a snapshot. A copy of the RTL with the mutant gave
    64 ns against 58 ns from a core event to its ``pclk`` mirror in
    ``stalls +seed=1``, inside the interface specification's bound of eight
    ``pclk`` cycles. A test at the ports would need a tighter bound on the
    crossings than the specification gives.
  - ``tag`` without reset in the lane sequencer is always loaded when a
    context starts, before any tone of that context can complete, and the
    factor store reads ``done_tag`` only with ``done_valid``.
  - The lane write register's valid (``out_valid`` in ``sqrd_lane_cordic``)
    without reset makes one extra register-file write in the first cycle
    of a core reset. After a reset every slot starts with tone 0, which
    loads all 44 words of its context before the start, so the word is
    rewritten before any read. A monitor in a copy of the RTL with the
    mutant in every lane saw 10 such writes in ``resets +seed=1`` and no
    read of those words before their rewrite, and the bench passed.
  - The test enable stuck at 0 on the clock gate of word 29 of context 0 in
    lane 2's register file shows only with ``test_mode`` or ``scan_en``
    high. The ``mbist`` run checks the test enable at the memory BIST
    result gate, where its effect is specified. What a register-file word
    holds with its gate forced open depends on the write register's data,
    which the specification does not define, and in shift mode the RTL has
    no chains. Only the scan shift simulation on a netlist can see it.

  No proof covers the two lost resets. Sign-off's own proof did not finish,
  and an equivalence run would need the whole lane and the factor store.
  Sign-off starts its mutant runs from all ones, and the bench cannot set
  the design's state, so a random start would not help either: both
  mutants differ only inside a core reset.

- Only ``rank_drop`` and ``held_rank_drop`` show at the ports whether a
  singular operation
  writes zero in ``x``. In the other cases the update that follows a
  singular downdate in column ``j`` pivots on the written value and a
  non-zero element of the new row, a turn of nearly 90 degrees, so the
  written value enters R with a weight near zero, and columns at zero or
  at rounding run no downdate. With all ones written in place of zero,
  the model's lane words change on the four tones 4 of ``rank_drop`` (up
  to 14,166 LSBs) and on 9 tones of ``held_rank_drop`` (up to 24,681
  LSBs), and so do their packed words, and on no tone of any other case
  (``scripts/singular_zero_probe.py``, which prints these counts). There the removed row was the last to hold column ``j`` apart
  from the columns before it, so the update pivots on the written value
  and a rounding residue; the model test
  ``test_rank_drop_case_shows_singular_zeros`` holds the case to that. A
  copy of the RTL whose gain stage writes all ones in ``x`` on a singular
  operation fails ``arith`` at its first read of such a word (address 16,
  RB 1 tone 4 of ``rank_drop``, then addresses 28, 40 and 4; the messages
  name ``dependent_columns``, the last case known to have written those
  addresses).
- The ``R^H R`` check of ``arith`` fails on a sort unit without the zero
  rule of Tone types: a copy of the RTL without ``zero_state`` and the
  zero test, played with case files from a model without the rule (whose
  words that RTL matches), fails ``arith`` at its first read of
  ``zero_column`` tone 1, 19.20% off, and tone 2, 52.75% off. The model
  test ``test_gram_check_sees_the_singular_rule_on_zero_columns`` holds
  the model's check to the same.
- The ``R^H R`` check of ``arith`` fails on the RTL without the diagonal
  test of Tone types: the RTL of commit 74de955, played with case files
  from a model without the test (whose words that RTL matches), fails
  ``arith`` at its first read of ``copied_column`` tone 1, 25.66% off,
  and tone 2, 34.48% off. The model test
  ``test_gram_check_sees_the_diagonal_rule`` holds the model's check to
  the same on ``copied_column`` and ``dependent_columns``.
- The ``R^H R`` check of ``arith`` fails on a diagonal limit of 8 lane LSB
  (one port LSB): a copy of the RTL with that limit, played with
  ``held_rank_drop`` from a model with the same limit (whose words that
  RTL matches), fails ``arith`` at its first read of an RB after its
  rank drop (address 86, RB 7 tone 2, 8.83% off; then address 39, 10.55%,
  and address 51, 18.68%). Played with the committed case files, the
  same copy fails at address 38 and later at address 3, where it reads
  RB 0's word of the old rule (the messages name ``rank_drop``, the last
  case known to have written those addresses). The model test
  ``test_gram_check_sees_a_limit_of_one_port_lsb`` holds every RB of the
  case over 10% off under that limit.
- Simulation runs at about 10,000 to 13,000 core cycles a second. Most of
  the time goes to Verilator's evaluation of the gated clocks, so the runs
  are kept to the cycles they need.
