Microarchitecture notes
=======================

These notes fix the unit boundaries inside ``sqrd`` so that units can be
written and tested apart. Every unit but the TAP and the APB registers runs
on ``clk``. Every module takes a synchronous active-low reset ``rst_n`` from
its domain's reset synchronizer, and ``cg_test`` (``test_mode | scan_en``)
for the test enable of its clock gates. Signal names below are the port
names of the modules.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - File
     - Job
   * - ``sqrd``
     - ``rtl/sqrd.sv``
     - top: ports, reset synchronizers, unit instances
   * - ``sqrd_ingest``
     - ``rtl/sqrd_ingest.sv``
     - AXI4-Stream slave, symbol alignment, beat and tone counting, history writes
   * - ``sqrd_history``
     - ``rtl/sqrd_history.sv``
     - history macro port arbitration (scheduler first, then ingest)
   * - ``sqrd_sched``
     - ``rtl/sqrd_sched.sv``
     - rounds and turns, slot bookkeeping, row loads and lane starts,
       symbol completion
   * - ``sqrd_sort``
     - ``rtl/sqrd_sort.sv``
     - column norms per slot, new order, swap rounds, full fallback
   * - ``sqrd_lane``
     - ``rtl/sqrd_lane*.sv``
     - CORDIC pipeline, register file, sequencer and program ROM
   * - ``sqrd_factor_store``
     - ``rtl/sqrd_factor_store.sv``
     - packing, fixed-turn write, thirteen macros
   * - ``sqrd_read_port``
     - ``rtl/sqrd_read_port.sv``
     - detector address pipeline, one-hot select, read bus, output register
   * - ``sqrd_apb_regs``
     - ``rtl/sqrd_apb_regs.sv``
     - APB3 registers, holding copy, handshake (pclk side)
   * - ``sqrd_core_cfg``
     - ``rtl/sqrd_core_cfg.sv``
     - configuration pull and status push (clk side)
   * - ``sqrd_tap``
     - ``rtl/sqrd_tap.sv``
     - IEEE 1149.1 controller and data registers (tck)
   * - ``sqrd_mbist``
     - ``rtl/sqrd_mbist.sv``
     - March C+ controller, start rules, results
   * - wrappers
     - ``rtl/sqrd_sram_256x256.sv``, ``rtl/sqrd_sram_64x256.sv``,
       ``rtl/sqrd_clock_gate.sv``, ``rtl/sqrd_sync.sv``,
       ``rtl/sqrd_reset_sync.sv``
     - macro with BIST mux, clock gate and comparator; ICG; two-flop
       synchronizer; reset synchronizer

Lane interface
--------------

One ``sqrd_lane`` per lane. The lane is hardened once and placed four
times, so the top instantiates it without a parameter override. Its
``CONTEXTS`` parameter keeps its default of 3, which serves the twelve RB
slots over four to six lanes; the top maps the contexts it uses onto its own
``ctx_busy``. A row is 128 bits: four complex entries of 16-bit I (low) and
Q (high), as at the port, already in the column order of the tone.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``load_valid``
     - in
     - write one row into the register file this cycle
   * - ``load_ctx[1:0]``
     - in
     - context
   * - ``load_full``
     - in
     - the tone is a full factorization
   * - ``load_index[1:0]``
     - in
     - full: row ``h0`` to ``h3``; incremental: 0 is ``x``, 1 is ``y``
   * - ``load_row[127:0]``
     - in
     - the row
   * - ``start_valid``
     - in
     - start the context's program; its rows were loaded in earlier cycles
   * - ``start_ctx[1:0]``, ``start_full``
     - in
     - context and tone type
   * - ``start_swaps[5:0]``
     - in
     - bit ``3q + j``: round ``q`` swaps columns ``j`` and ``j + 1``; with
       ``MAX_SWAP_ROUNDS`` = 1 bits 5:3 are zero
   * - ``start_tag[23:0]``
     - in
     - returned unchanged with the result
   * - ``ctx_busy[CONTEXTS-1:0]``
     - out
     - a tone of that context is in flight or its result not yet taken
   * - ``done_valid``, ``done_ctx[1:0]``
     - out
     - a loop has closed; held until ``done_ready``
   * - ``done_ready``
     - in
     - the factor store takes the result this cycle
   * - ``done_tag[23:0]``
     - out
     - the tone's tag
   * - ``done_status[1:0]``
     - out
     - bit 0 singular, bit 1 saturated
   * - ``done_r[351:0]``
     - out
     - sixteen lane words, 22 bits each, lowest first: ``Re R(0,0)``,
       ``Re R(1,1)``, ``Re R(2,2)``, ``Re R(3,3)``, then ``R(0,1)``,
       ``R(0,2)``, ``R(0,3)``, ``R(1,2)``, ``R(1,3)``, ``R(2,3)``, each real
       then imaginary
   * - ``scan_en``, ``scan_in[2:0]``
     - in
     - scan enable and the inputs of the lane's three chains, which the top
       takes from its ports 3 x lane to 3 x lane + 2
   * - ``scan_out[2:0]``
     - out
     - ends of the three chains; tied low in the RTL and driven by the
       chains, gated by ``cg_test``, once they are stitched in the layout

A context accepts loads only while its ``ctx_busy`` is low, and
``start_valid`` comes at least one cycle after the last load. ``ctx_busy``
of a context must fall within 378 cycles of its last row load.
The scheduler drives ``load_ctx``, ``load_full`` and ``load_index`` from
registers on the free clock and ``load_row`` from gated ones, because the
lane decodes the first three into the enables of its word clock gates.

The tag is ``{sym, full, r_shift[1:0], perm[7:0], addr[11:0]}`` (bit 23 is
the symbol parity). The lane keeps R in the context until the next load of
that context, so ``done_r`` stays valid while ``done_valid`` is high.

Factor store and read port
--------------------------

``sqrd_factor_store`` takes ``done_*`` of every lane, packs the word (see
the packed word in the specification) and writes it to macro ``addr[11:8]``
at row ``addr[7:0]`` in its slot's turn of the next round, as named by
``write_turn``, ``write_slot`` and ``write_expected`` from the scheduler. It
reports each write to the scheduler by ``wr_done`` with ``wr_done_sym`` (tag
bit 23), and the diagonal test of each taken result by ``r_low_valid`` and
``r_low`` (control notes, Sort unit). It exports ``wr_block`` to the read port, high in the cycle before
the one whose accepted read would meet the write in the macro access cycle.
``sqrd_read_port`` owns ``det_addr_ready`` and the four-stage
read pipeline; it reaches the macros' read side through the factor store
(``rd_ce[12:0]``, ``rd_addr[7:0]``). The read data comes back gathered
along each macro row in the SRAM wrappers, as ``rd_north`` and
``rd_south``, and the read port ORs the two beside its output register.

The read port also holds the register that drives ``det_symbol_done``, so
that every detector output leaves a flip-flop at the east edge with no
logic before the port. The scheduler computes the condition a cycle early
as ``symbol_done_next`` and keeps its own register for ``ev_symbol_done``.
Both pulses rise two cycles after the ``wr_done`` of the symbol's last
word.

Scheduler, sort and ingest
--------------------------

These three, with ``sqrd_history``, form the control plane and share one
owner. Their interfaces to the rest are:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``cfg_valid``, ``cfg_band[8:0]``, ``cfg_r_shift[1:0]``
     - core_cfg to ingest
     - the configuration the core holds
   * - ``cfg_pull_req``, ``cfg_pull_done``
     - ingest to core_cfg, back
     - pull with a symbol's last beat; one-cycle pulses
   * - lane ``load_*``, ``start_*``, ``ctx_busy``
     - sched to lanes
     - see the lane interface
   * - ``wr_done``, ``wr_done_sym``
     - factor store to sched
     - a word was written
   * - ``r_low_valid``, ``r_low``
     - factor store to sched
     - in the admission cycle of the slot's turn: its result was taken, and
       a diagonal entry of it is at most 64 lane LSB
   * - ``engine_idle``
     - sched to mbist
     - no symbol open, every tone written, and ingest can take no beat
   * - ``mbist_pending``
     - mbist to ingest
     - a start request waits; ``s_axis_tready`` stays low between symbols
   * - ``mbist_active``
     - mbist to ingest, sched, read port
     - a run is in progress; ready outputs low
   * - ``mbist_clear``
     - mbist to sched, ingest
     - one-cycle pulse after a run: clear slot state
   * - ``ev_symbol_done``, ``ev_stream_err``, ``ev_singular``, ``ev_saturated``
     - sched, ingest, factor store to core_cfg
     - one-cycle event pulses for the status registers
   * - ``symbol_done_next``
     - sched to read port
     - ``det_symbol_done`` and ``ev_symbol_done`` rise in the next cycle

Memory BIST bus
---------------

``sqrd_mbist`` drives one shared bus to every macro wrapper. Wrapper
``m`` (0 to 12 the factor store, 13 the history) obeys it while
``bist_sel[m]`` is high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``bist_sel[13:0]``
     - the wrapper's macro is under BIST control (the group in test)
   * - ``bist_valid``
     - an access this cycle
   * - ``bist_we``
     - write (else read)
   * - ``bist_addr[7:0]``
     - word address; the history wrapper uses bits 5:0
   * - ``bist_data``
     - write: the background bit of every data bit; read: the expected bit
   * - ``bist_clear``
     - clear the wrapper's fail flag
   * - ``bist_fail`` (per wrapper)
     - sticky: a read returned a bit other than the expected one

A wrapper registers the bus once, accesses the macro in the next cycle and
compares the read data in the cycle after, so the controller never waits on
a read. The controller's ``done`` follows the last compare.

A wrapper accepts a command only in a cycle with ``bist_valid`` and its
``bist_sel`` bit both high, and ``bist_sel`` may change from cycle to cycle.
In group 6, ``bist_sel[13]`` is high only for addresses below 64.
``bist_clear`` is sent with every ``bist_sel`` bit high. While
``mbist_active`` is high, the functional ports of every macro stay idle.
