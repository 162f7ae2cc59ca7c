Control plane
=============

The control plane takes the channel stream, keeps the row history of the
twelve RB slots, and feeds one tone every 32 cycles to the rotation lanes.
It consists of four modules:

- ``sqrd_ingest`` is the AXI4-Stream slave. It follows the stream position,
  writes the beats that matter into the history and reports each arrived
  tone to the scheduler.
- ``sqrd_history`` holds the 64x256 history macro and gives its single port
  to the scheduler first.
- ``sqrd_sched`` runs the rounds and turns, reads the history, drives the
  sort, loads and starts the lanes, writes the applied rows back and counts
  the words written per symbol.
- ``sqrd_sort`` sits inside the scheduler. It computes the column norms,
  the new order, the swap rounds and the full fallback, and keeps the
  current permutation of each slot.

Every register is on ``clk`` with synchronous reset from ``rst_n``. Wide
register groups with an enable are clocked through ``sqrd_clock_gate``.

Ingest
------

The ingest counts beats, slots, tones and groups from the band size that
the core holds when the first beat of a symbol is accepted. Within a group
of ``G`` RBs (12, or fewer in the last group of a band) the stream sends
tone 0 of slots 0 to ``G - 1``, then tone 1, and so on, with two beats per
tone. The tone address of slot ``s``, tone ``k`` in group ``g`` is
``144 g + 12 s + k``.

A beat is written to the history as follows:

- tone 0: both beats, to applied words 0 and 1 of the slot in its new bank;
- tone ``k`` from 1 to 11: the beat that holds row ``r = k mod 4`` (beat 0
  for rows 0 and 1, beat 1 for rows 2 and 3) goes to the slot's staging
  word, and the other beat is dropped.

Each slot has its own bank bit, which flips at every tone 0 of that slot.
Consecutive groups of one slot therefore always use different banks, even
when a short group at the end of a band leaves the slot out. The bank bits
are cleared by reset and by ``mbist_clear``.

Accepted beats pass through a one-word write buffer. The buffer drains in
any cycle in which the scheduler does not use the history port. The
scheduler raises ``hist_claim`` one cycle before each of its accesses, so
the ingest knows a cycle ahead whether the buffer will drain.

The buffer's clock gate opens in every cycle in which ``s_axis_tready`` is
high at a write position (any beat of tone 0, the staging beat of other
tones), whether or not a beat arrives. Its enable therefore comes from
registers alone. With ``s_axis_tvalid`` and ``s_axis_tuser`` in its cone,
the enable missed setup by 94.8 ps on run 41's global route, because an
input with a 450 ps budget had to cross from the west edge and settle
before the gate's early clock. The ready rules already leave the buffer empty or draining in such a
cycle, so a capture without a beat overwrites only a word that is not
valid. ``buffer_valid`` still follows the accepted beat alone, and the
ingest asserts that the gate never opens while a word is held.

``s_axis_tready`` comes from a register, which is computed a cycle ahead
for both cases (a beat taken and none) so that ``s_axis_tvalid`` only
selects between them. It is ANDed with ``rst_n`` so that it is low in the
first cycle of a reset. It is low:

- while ``rst_n`` is low, while ``cfg_valid`` is low, and during
  ``mbist_active``;
- from the last beat of a symbol until ``cfg_pull_done`` of the pull that
  this beat requested;
- between symbols while ``mbist_pending`` is high;
- while the staging word of the next beat is still full;
- while the next beat needs the write buffer and the buffer cannot drain.

After a reset the ingest discards accepted beats until one with
``s_axis_tuser`` high. Between symbols every accepted beat starts a symbol.
A beat in a symbol sets ``ev_stream_err`` when ``s_axis_tuser`` differs from
"first beat" or ``s_axis_tlast`` differs from "last beat". This includes a
first beat without ``s_axis_tuser`` after a symbol that ended by count. The
count alone decides where the symbol ends.

The ingest sends ``cfg_pull_req`` with the last beat of every symbol. It
does not send one after its own reset. It relies on ``sqrd_core_cfg`` to
pull after the core reset and to raise ``cfg_valid`` when that pull is done.

The symbol parity is 0 for the first symbol after a reset and alternates.

Row history
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Content
     - Written by
   * - ``24 b + 2 s + w``
     - applied rows ``2w`` (bits 127:0) and ``2w + 1`` of slot ``s`` in bank ``b``
     - ingest (tone 0), scheduler (write-back)
   * - ``48 + s``
     - the beat holding row ``r`` of the latest incremental tone of slot ``s``
     - ingest
   * - 60 to 63
     - unused
     -

The port is the scheduler's whenever it asks for it. The ingest's write goes
in any other cycle (``ingest_grant``). Read data is valid in the cycle after
the access.

A staging word is full from the cycle its beat is accepted until the
scheduler admits that tone. By then the scheduler has copied the new row
into a register, so the ingest may overwrite the word at once. A tone 0
writes the bank that its slot is not using. The previous group of that slot
used the other bank, and all its tones were admitted before the staging word
could take tone 11 of that group.

Rounds and turns
----------------

A free-running counter divides time into turns of 32 cycles and rounds of
twelve turns. Turn ``s`` belongs to slot ``s``. Each slot has a queue of two
arrived tones, because it can hold at most one tone 0 in a bank and one
incremental tone in its staging word. At cycle 0 of a turn the head of the
slot's queue is taken. The tone is admitted in cycle 23 when its rows are in
the history and the slot's context was free (``ctx_busy`` low) in cycle 22.
Otherwise the turn is idle and the tone waits for the next round.

.. list-table::
   :header-rows: 1

   * - Turn cycle
     - Action
   * - 0
     - head of the slot's queue taken
   * - 3
     - history read of the staging word (incremental tones)
   * - 5, 9
     - history reads of applied words 0 and 1 for the sort
   * - 5
     - new row copied from the staging word
   * - 7 to 14
     - eight row halves to the sort, the new row in place of row ``r``
   * - 20
     - ``write_turn`` with ``write_slot`` and ``write_expected`` to the
       factor store
   * - 21
     - the factor store takes the result of the slot's previous tone
   * - 22, 24
     - history reads of applied words 0 and 1 for the loads
   * - 23
     - sort result ready, admission
   * - 24
     - commit: slot permutation, queue pop, staging word released
   * - 25 to 28
     - row loads at the lane
   * - 25 or 27
     - write-back of applied word ``r / 2`` with row ``r`` replaced
   * - 29
     - ``start_valid`` at the lane

The last row load is at cycle 28 (cycle 27 for an incremental tone with
``r = 3``). The next admission of the same slot samples ``ctx_busy`` 378
cycles after that load. So ``ctx_busy`` of the context must be low within
378 cycles of the last row load. This bound covers the loop, the result
hand-off to the factor store and the lane's own delay to drop ``ctx_busy``.
The scheduler asserts that a slot with a tone ready finds its context free.

A tone is written in its slot's turn of the next round. Each slot has an
``in_flight`` bit, set when its tone starts (cycle 29) and cleared by the
slot's next ``write_turn``. ``write_expected`` carries that bit, so an idle
turn neither writes nor drops ``det_addr_ready``. The factor store takes the
result in cycle 21 and writes the macro in cycle 23, so the write time of
every tone is fixed at 375 cycles after its ``start_valid`` plus three.
Reset and ``mbist_clear`` clear every ``in_flight`` bit.

In steady state a full group starts one tone every 32 cycles. A group of
fewer than twelve RBs leaves its empty turns idle.

Loads and start
---------------

Each slot runs on the lane and context of the specification's slot map,
which the scheduler computes at elaboration (``slot_lane`` and
``slot_context``). The assertion ``slot_map`` checks that map for the value
of ``LANES``, and ``lane_start_spacing`` checks that no lane starts two
tones fewer than four turns apart.
``load_valid`` and ``start_valid`` are one-hot per lane. The start signals
are shared by all lanes.

Each lane has its own copy of ``load_ctx``, ``load_full``, ``load_index``
and ``load_row``, and of the clock gate of ``load_row``, so that each copy
can be placed beside its lane's pins. A single set of registers drove all
four lanes over about 220 um and missed setup at lanes 2 and 3 by up to
70.4 ps on run 41's global route. Every copy loads in every load cycle, whichever lane
is loaded, so each lane sees exactly the values and cycles that the shared
registers gave. The copies' processes carry the ``keep`` attribute, because
synthesis would otherwise merge the equal registers into one.

The row multiplexer ahead of the copies (the new row or a half of the
read word, then the permutation) takes registered selects, loaded a cycle
ahead from the next cycle's row index. The tone, the sort's ``full`` flag
and both permutations hold from the admission in cycle 23 through the load
window, so only the row index moves. Selects taken from the sort's
``full`` flag directly missed setup by 155.0 ps on run 52. The assertion
``load_select_copy`` compares the registered selects with the load's own
in every load cycle. The history's write-back select is likewise a copy of
the tone's row bit, loaded with the tone (assertion ``write_half_copy``).

.. list-table::
   :header-rows: 1

   * - Tone type
     - Rows loaded, in order
     - Column order
   * - tone 0
     - ``h0`` to ``h3`` (``load_index`` 0 to 3), the four rows as received
     - new
   * - full fallback
     - ``h0`` to ``h3``, the new row in place of row ``r``
     - new
   * - incremental
     - ``x`` (index 0) and ``y`` (index 1), ``x`` first except for ``r = 3``
     - current

The tag is ``{sym, full, r_shift, perm, addr}``, where ``perm`` is the new
order. ``start_swaps`` is zero for a full tone.

Sort unit
---------

The norms are recomputed for every tone from the four applied rows after
the tone, as read from the history with the new row in place of row ``r``.
This gives exactly the integers of the running update (subtract ``|x|^2``,
add ``|y|^2``), because the norms are exact sums over the applied rows. The
recomputation saves the 1,728 flip-flops that twelve slots of stored norms
would need. Four rows of at most ``2^31`` need 34 bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - 1
     - byte products ``h*h``, ``h*l``, ``l*l`` of four 16-bit values (two entries)
   * - 2
     - squares, ``v*v = h*h 2^16 + h*l 2^9 + l*l``
   * - 3
     - two magnitudes ``I*I + Q*Q``
   * - 4
     - per-column sums of the magnitudes' bits 16:0 and 31:17
   * - 5
     - 34-bit norms
   * - 6
     - six pairwise orders, the lower column first on a tie; whether a
       norm is zero
   * - 7
     - ranks, new permutation, new rank of each current position
   * - 8
     - swap rounds, full decision

The odd-even rounds follow the specification. The sort simulates
``MAX_SWAP_ROUNDS`` rounds and sets ``full`` when the order is still unsorted
after them, so rounds beyond the limit are never built. A tone 0 is always
full with no swaps. A tone is also full when a norm after it is zero, or
when the slot's bit ``zero_state`` says that a norm was zero after the
slot's previous tone (specification, Tone types). The norms before a tone
are not recomputed, so the bit is the one fact of them that the sort keeps,
in 12 flip-flops where stored norms would take 1,728. On commit the slot's
current permutation takes the new order and its ``zero_state`` whether a
norm after the tone is zero. Reset and ``mbist_clear`` set every slot to
the identity with ``zero_state`` clear.

The sort cannot see R. The scheduler's ``tone_full``, which drives the
loads, the start and the tag's ``full`` bit, is the sort's ``full`` ORed
with the slot's ``low_state`` bit: set when a diagonal entry ``Re R(j,j)``
of the slot's last result was at most 64 lane LSB (specification, Tone
types). The factor store tests each result as it takes it and hands the
flag over in cycle 23 of the slot's turn (``r_low_valid``, ``r_low``),
which is the admission cycle and the first cycle that reads ``tone_full``;
in that cycle the flag passes straight to ``tone_full``, and
``low_state`` keeps it for a tone admitted in a later round. The
assertion ``low_at_admission`` checks that the flag comes in no other
cycle. A tone made full this way starts with no swaps. Reset and
``mbist_clear`` clear ``low_state``.

Symbol completion and idle
--------------------------

``symbol_start`` carries the band size and parity of each symbol. The
scheduler counts ``wr_done`` per parity (``wr_done_sym``) and raises
``symbol_done_next`` in the cycle before the count reaches ``12 B``. The read
port registers it onto ``det_symbol_done``, so that output leaves a
flip-flop with no logic before the port, and the scheduler pulses
``ev_symbol_done`` in the same cycle.
Two parities are needed because the last tones of one symbol are written
while the next symbol loads.

``engine_idle`` is high when no symbol is open and the ingest can take no
beat (``ingest_idle``: no symbol in progress and ``s_axis_tready`` low). The
ready term closes the race in which a first beat is accepted in the cycle a
memory BIST run starts. It also means that, between symbols,
``engine_idle`` rises only once ``mbist_pending`` has dropped
``s_axis_tready``. ``sqrd_mbist`` must therefore drive ``mbist_pending``
while a start request waits.

Ports
-----

``sqrd_ingest``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``cg_test``
     - in
     - 1
     - clock, synchronized reset, clock-gate test enable
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 256, 1, 1, 1
     - channel input
   * - ``s_axis_tready``
     - out
     - 1
     - channel input ready
   * - ``cfg_valid``, ``cfg_band``, ``cfg_r_shift``
     - in
     - 1, 9, 2
     - configuration held by the core
   * - ``cfg_pull_req``
     - out
     - 1
     - pulse with the last beat of a symbol
   * - ``cfg_pull_done``
     - in
     - 1
     - pulse, pull completed
   * - ``mbist_pending``, ``mbist_active``, ``mbist_clear``
     - in
     - 1
     - BIST start waiting, run in progress, slot clear pulse
   * - ``hist_claim``
     - in
     - 1
     - from the scheduler: the port is taken next cycle
   * - ``hist_grant``
     - in
     - 1
     - from the history: the ingest write goes this cycle
   * - ``hist_valid``, ``hist_addr``, ``hist_wdata``
     - out
     - 1, 6, 256
     - ingest write request
   * - ``staging_release``, ``staging_release_slot``
     - in
     - 1, 4
     - from the scheduler: the slot's staging word is free
   * - ``arrive_valid``, ``arrive_slot``, ``arrive_tone``, ``arrive_bank``, ``arrive_addr``, ``arrive_sym``, ``arrive_r_shift``
     - out
     - 1, 4, 4, 1, 12, 1, 2
     - a tone's rows are in the history
   * - ``symbol_start``, ``symbol_start_sym``, ``symbol_start_band``
     - out
     - 1, 1, 9
     - first beat of a symbol taken
   * - ``ingest_idle``
     - out
     - 1
     - no symbol in progress and ``s_axis_tready`` low
   * - ``ev_stream_err``
     - out
     - 1
     - stream error pulse

``sqrd_history``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``cg_test``
     - in
     - 1
     - clock, clock-gate test enable
   * - ``sched_ce``, ``sched_we``, ``sched_addr``, ``sched_wdata``
     - in
     - 1, 1, 6, 256
     - scheduler access, first priority
   * - ``sched_rdata``
     - out
     - 256
     - read data, valid the cycle after the access
   * - ``ingest_valid``, ``ingest_addr``, ``ingest_wdata``
     - in
     - 1, 6, 256
     - ingest write request
   * - ``ingest_grant``
     - out
     - 1
     - the ingest write goes this cycle
   * - ``bist_sel``, ``bist_valid``, ``bist_we``, ``bist_addr``, ``bist_data``, ``bist_clear``
     - in
     - 1, 1, 1, 8, 1, 1
     - memory BIST bus (``bist_sel`` is bit 13 of the bus)
   * - ``bist_fail``
     - out
     - 1
     - sticky fail flag of the history macro

``sqrd_sched`` (parameters ``LANES``, ``CONTEXTS``, ``MAX_SWAP_ROUNDS``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``cg_test``
     - in
     - 1
     - clock, synchronized reset, clock-gate test enable
   * - ``arrive_*``, ``symbol_start*``, ``ingest_idle``
     - in
     - as the ingest
     - from the ingest
   * - ``staging_release``, ``staging_release_slot``
     - out
     - 1, 4
     - to the ingest
   * - ``hist_claim``
     - out
     - 1
     - to the ingest
   * - ``hist_ce``, ``hist_we``, ``hist_addr``, ``hist_wdata``
     - out
     - 1, 1, 6, 256
     - to the history's ``sched_*``
   * - ``hist_rdata``
     - in
     - 256
     - from the history's ``sched_rdata``
   * - ``load_valid``
     - out
     - ``LANES``
     - one bit per lane
   * - ``load_ctx``, ``load_full``, ``load_index``, ``load_row``
     - out
     - ``LANES`` x (2, 1, 2, 128)
     - one copy per lane, lane ``l`` in element ``l``
   * - ``start_valid``
     - out
     - ``LANES``
     - one bit per lane
   * - ``start_ctx``, ``start_full``, ``start_swaps``, ``start_tag``
     - out
     - 2, 1, ``3 MAX_SWAP_ROUNDS``, 24
     - shared by the lanes
   * - ``ctx_busy``
     - in
     - ``LANES * CONTEXTS``
     - bit ``CONTEXTS * lane + context``
   * - ``write_turn``, ``write_slot``, ``write_expected``
     - out
     - 1, 4, 1
     - to the factor store: the turn's slot, in turn cycle 20
   * - ``wr_done``, ``wr_done_sym``
     - in
     - 1
     - from the factor store
   * - ``symbol_done_next``
     - out
     - 1
     - to the read port: the symbol completes in the next cycle
   * - ``ev_symbol_done``
     - out
     - 1
     - symbol completion pulse (one register)
   * - ``engine_idle``
     - out
     - 1
     - to the memory BIST controller
   * - ``mbist_clear``
     - in
     - 1
     - clear slot state

Verification
------------

The unit bench in ``tests/unit/control`` connects the four modules with the
project's SRAM and clock-gate models, a behavioural stand-in per lane (busy
flags and a random loop of 250 to 370 cycles from ``start_valid``), a
factor store stand-in that takes the turn's slot from the lane and context
its tone started on, in the cycle after ``write_turn``, and reports
``wr_done`` three cycles later, and stand-ins
for the configuration and memory BIST controllers. The stand-in lane hands
results over in the order they close, as the lane does, so the spread of
its loop must stay below 128 cycles. ``gen_control_case.py`` builds each case from the reference
model's channel generator and its norm, order and swap-round functions. For
every tone it gives the source rows in their stored column order, the
permutation, the swaps, the ``full`` flag, the tag and the write-back word.
The bench applies the permutation itself (``perm_new`` for a full tone,
``perm_current`` otherwise) and compares every lane's loaded row with it,
so it does not rest on the scheduler's own selects. The bench checks:

- every history write of the ingest (address and data) against the stream
  position that it tracks itself, and every scheduler read against the
  words written;
- the row loads, start command, tag, lane and context of every tone, and
  the write-back in its turn;
- that each slot starts only in its own turn, at least a round apart;
- that ``write_turn`` names each slot in cycle 20 of its turn,
  ``write_expected`` is high exactly when the slot started a tone 375 cycles
  earlier, and that tone's result is present in the take cycle;
- that every tone is started and written once, one ``det_symbol_done`` per
  symbol after its last word, the stream error count, and the ready rules
  in reset, before configuration, during a pull and around memory BIST.

``make -f tests/unit/control/Makefile`` lints the four modules, builds the
cases and the bench for 4, 5 and 6 lanes, and runs the stand-in lanes with two
swap rounds:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Cycles per started tone
   * - ``band1``, two symbols
     - one-slot groups, staging stalls
     - 384.00
   * - ``band4``, no gaps
     - short groups
     - 96.67
   * - ``bands``, 40% gaps
     - 14, 5 and 13 RBs, band and ``r_shift`` changes
     - 60.07
   * - ``band100``, no gaps
     - sustained band, 8 full groups and one of 4
     - 34.56
   * - ``band273``, no gaps
     - two full carriers
     - 32.35
   * - ``patterns``
     - 22 of the 24 relative order changes, ties, the full reversal, each single swap
     - 48.42
   * - ``errors``
     - ``s_axis_tuser`` mid-symbol, early and missing ``s_axis_tlast``
     - 194.70
   * - ``mbist``
     - BIST request mid-symbol, idle, clear, restart
     - 87.52
   * - ``bands`` and ``band4`` with a reset
     - core reset mid-symbol and at the first beat
     - 50.96, 91.91
   * - ``band100``, loop 340 to 365 cycles
     - long loops
     - 34.56
   * - 5 lanes: ``band100``, ``band273``, ``bands``, ``patterns`` with a reset
     - ``LANES`` = 5, slots 10 and 11 on lanes 3 and 4
     - 34.56, 32.35, 60.07, 54.72
   * - 6 lanes: ``bands``, ``band100``, ``patterns`` with a reset
     - ``LANES`` = 6
     - 60.07, 34.56, 54.72

All runs pass. A steady band gives 32 cycles per tone. The figures above
include the idle turns of the last short group and the stream gaps. With a
fixed stand-in loop, 375 cycles from ``start_valid`` to done passes and
376 leaves no result in the take cycle. That matches the 378-cycle bound
above, since the stand-in needs two more cycles to drop ``ctx_busy``.

The target ``real`` runs the same bench with ``sqrd_lane`` in place of the
stand-ins. It uses one swap round, because the lane's program ROM holds
one. Cases ``band4``, ``patterns``, ``band100``, ``bands`` with a reset and
``mbist`` pass on 4 lanes, ``band100`` and ``bands`` on 5 lanes, and
``bands`` and ``patterns`` with a reset on 6 lanes. No loop or busy assertion fired in these runs.

Synthesis trial
---------------

We synthesized each module alone with Yosys (Kogge-Stone adder map, RVT
cells at the slow corner). We then placed it in OpenROAD, repaired it and
timed it at 1,017 ps with 30 ps uncertainty. Inputs were given 200 ps, and
``s_axis_*`` 450 ps. These figures are estimates from a block placed on its
own.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flip-flops
     - Clock gates
     - Worst slack
   * - ``sqrd_ingest``
     - 916
     - 388
     - 1
     - 0 ps, ``s_axis_tvalid`` to the position registers
   * - ``sqrd_sched`` with ``sqrd_sort``
     - 12,958
     - 2,044
     - 8
     - -1.8 ps, a byte product of the sort

The first trial had 34-bit norm accumulators and missed by 207 ps. They
are now split into two sums, which are joined one stage later.

In the flow's synthesis of the top, with the lanes as black boxes, the
lane copies of the load registers stand as four separate sets of 133
flip-flops, each set with its own clock gate (``g_load[0]`` to
``g_load[3]`` in ``u_sched``). Against the shared registers they add 399
flip-flops and three clock gates.

.. list-table::
   :header-rows: 1

   * - Top synthesis
     - Cells
     - Area (um2, macros included)
     - ``sqrd_sched`` cells (without the sort)
   * - shared load registers
     - 35,184
     - 41,481.1
     - 8,171
   * - one copy per lane
     - 36,394
     - 41,626.4
     - 9,411
