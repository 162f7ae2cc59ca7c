Factor store and read path
==========================

The factor store takes each finished R from the lanes, packs it into the
256-bit word of the specification and writes it to one of thirteen 256x256
macros at a fixed cycle of its slot's turn, one round after the tone
started. The
detector read port owns ``det_addr_ready`` and a four-stage read pipeline
that reaches the same macros. Both run on ``clk`` with the synchronous
reset from the core's reset synchronizer. Every SRAM, clock gate and
synchronizer of the block sits behind one of the wrappers described at the
end of these notes.

Write path
----------

The scheduler names the slot of every turn to the store. In turn cycle 20
it raises ``write_turn`` for one cycle with ``write_slot`` (the slot whose
turn it is) and ``write_expected``, which is high when that slot started a
tone in its turn of the previous round. The store then takes that tone's
result from the slot's lane and context in the specification's slot map,
and writes it. There is no queue, so a word's write cycle does not depend
on its loop length or on other slots, and every tone completes exactly one
round after its start.

.. list-table::
   :header-rows: 1

   * - Turn cycle
     - Event
   * - 20
     - ``write_turn``, ``write_slot``, ``write_expected`` from the scheduler;
       ``wr_block`` is high when ``write_expected`` is
   * - 21
     - ``det_addr_ready`` is low (the blocked cycle); ``done_ready`` to the
       slot's lane, and the result is loaded into the capture register
   * - 22
     - the captured R is packed and loaded into the write register, with
       the row and the one-hot macro select
   * - 23
     - ``ce``, ``we``, address and data of the written macro are at its
       pins, and the access edge closes the cycle; ``ev_singular`` and
       ``ev_saturated`` pulse for a word with that bit set
   * - 24
     - ``wr_done`` is high for one cycle, with ``wr_done_sym`` (tag bit 23)

The result is taken in cycle 21, so the lane's ``ctx_busy`` is low in cycle
22, when the scheduler samples it for the slot's next admission. The loop
must therefore close early enough for ``done_valid`` to be high in cycle 21.
This is the same bound as the scheduler's 378 cycles from the last row
load (see the control plane notes).

The store takes the result only if ``done_valid`` is high and ``done_ctx``
names the expected context. The assertion ``result_in_turn`` fires
otherwise. A lane holds one result on ``done_*`` until it is taken, so the
results of one lane must close in the order their tones started, which the
specification's slot map ensures. When ``write_expected`` is low nothing is
written and ``det_addr_ready`` stays high.

- Packing follows the packed word of the specification. Each value is
  computed as ``((w >>> (5 - r_shift)) + 1) >>> 1``, which equals
  ``(w + 2**(5 - r_shift)) >>> (6 - r_shift)``, and is then clamped to 15
  bits.
- ``saturated`` is the lane's status bit ORed with any clamp in packing.
  ``singular``, ``full``, ``perm`` and ``r_shift`` come from the status and
  the tag.
- In cycle 22 the store also tests the diagonal of the captured R: its
  flag ``r_low`` is set when a ``Re R(j,j)`` is at most 64 lane LSB, and it
  reaches the scheduler with ``r_low_valid`` in cycle 23, the admission
  cycle of the same turn. The scheduler keeps it for the slot, and the
  slot's next tone then runs the full factorization (specification, Tone
  types). The test reads the capture register, since the lanes' ``done_r``
  arrives late in the take cycle.

The capture register and the write register load through their own
``sqrd_clock_gate``. The address bus to the macros is shared. It carries
the write row in cycle 23 and the read row in every other cycle. The write
register drives the data pins of the macros with no logic in between, in
function and in memory BIST (see the memory BIST bus below). Its word has
two copies that load together, ``write_word`` for the north row and
``write_word_south`` for the south row, so that each copy can stand on its
own row's side of the band and drives six or seven macros instead of
thirteen.

``ev_singular`` and ``ev_saturated`` are the AND of ``write_active`` with
bits 251 and 252 of the write register. They pulse in cycle 23 as before,
and the packing cone no longer ends in an event register.

Ready rule
~~~~~~~~~~

``det_addr_ready`` is a register, loaded with
``!wr_block && !mbist_active`` and cleared in reset. It is therefore low:

- in turn cycle 21 of a turn whose slot has a tone in flight, and in no
  cycle of a turn without one;
- in every cycle that follows a cycle with ``mbist_active`` high;
- during reset and in the first cycle after the release edge.

A read accepted in cycle 21 would reach its macro on the write's access
edge. Blocking that cycle whatever the address keeps ``det_addr`` off the
ready path, so the detector loses at most one cycle in 32. Note that
``wr_block`` is high one cycle before the blocked cycle, because the read
port registers it.

Read pipeline
-------------

A read accepted in cycle ``c`` moves through four registers:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register and action
   * - ``c``
     - ``det_addr_valid`` and ``det_addr_ready`` high
   * - ``c + 1``
     - port register at the east edge holds the address
   * - ``c + 2``
     - spine register holds the row, in one copy beside each macro, the
       one-hot macro select and the range error; ``rd_ce`` and ``rd_addr``
       are at the macro pins and the access edge closes the cycle
   * - ``c + 3``
     - the selected macro's wrapper gates ``rd_out`` with its registered
       copy of ``rd_ce``, the word passes along its macro row, and the two
       row buses are ORed and loaded into ``det_data`` at the end of the
       cycle
   * - ``c + 4``
     - ``det_data``, ``det_data_valid`` and ``det_data_err``

The select is decoded from ``det_addr[11:8]`` only for addresses below
3,276. A higher address selects no macro, so the read bus is zero, and
``det_data_err`` is set. Only the selected macro sees ``ce`` for a read.

A read returns the word as it stands at its access edge. With the write in
turn cycle 23, a read accepted in cycle 20 returns the old word and one
accepted in cycle 22 returns the new one. ``wr_done`` is high after the write's
access edge, so any read accepted from then on, including every read after
``det_symbol_done``, returns the written word.

``det_data`` loads only with a read result and holds otherwise. Its clock
gate also closes in reset, so a read cut off by a reset never changes it.

Read gather
~~~~~~~~~~~

The read data is gathered in four chains, a west and an east one for each
macro row, that run from macro to macro west to east along the strip
beside the row. Macro ``g_macro[m]`` is Fm of the floorplan, and ``m`` is
the tone address bits 11:8.

.. list-table::
   :header-rows: 1

   * - Row
     - West chain
     - East chain
     - Bus at the east end
   * - north
     - ``g_macro[0]`` to ``g_macro[3]``
     - ``g_macro[4]`` to ``g_macro[6]``
     - ``rd_north``
   * - south
     - ``g_macro[7]`` to ``g_macro[9]``
     - ``g_macro[10]`` to ``g_macro[12]``
     - ``rd_south``

Each stage sits in the macro's wrapper. The wrapper registers its own
``rd_ce`` bit on ``clk`` in eight copies (``gather_select_q[7:0]``), one
for each group of 32 bits, gates ``rd_out`` with them and ORs the result
into ``gather_in``, the bus from the macro to its west. ``gather_out``
carries the merged bus on to the next macro. The first wrapper of a chain
(``CHAIN_START``) starts the bus from its own gated word and leaves
``gather_in`` unread. The end of the west chain runs past the east chain's
macros as wire, and the store ORs the two chain ends of a row into
``rd_north`` or ``rd_south``. The read port ORs those two once, beside the
output register. At most one macro is selected, so the word is the same as
that of a flat AND-OR of the thirteen.

We split the rows because the single chain of run 46 had up to seven
AND-OR stages in series, each a weak cell driving 20 to 38 fF of wire to
the next channel, and it missed setup by 181.2 ps at SS into ``det_data``.
The west chain now ends after its fourth macro, so the longest path has
two stages fewer between the channels and reaches the east end over
repeated wire. The select copies are in separate ``always_ff`` blocks
with a ``keep`` attribute, which the slang frontend puts on the flip-flops,
so that Yosys does not merge them. One select had driven the 256 gates
through a buffer tree of about 150 ps.

The split costs one more 256-bit bus over the east part of each row, on
M6 over F4 to F6 and F10 to F12. At the cut through the lanes the crossing
nets go from about 580 to about 840 of 1,400 tracks on each side (60%).

The flow synthesizes the top hierarchically and keeps every module, and ABC
restructures only within one. Each merge therefore stays a gate level of
its own inside its wrapper, which the placer can put beside the macro, and
no gate merges words of both rows before the read port. Written as one
flat AND-OR in the read port, the gather became a tree whose nodes the
placer put in the band between the rows, so its nets crossed the lanes,
which block M1 to M7. A quick global route of the placement probe on the
fixed outline left 257,304 overflows, with the read port's nets in 47,190
of the overflowed bins, the thirteen read buses (``rd_data``) in 29,594
and the factor store's nets in 23,640.

The select registers have no reset, because they matter only while
``access_valid`` is high. That flag is cleared in reset, so by the time it
is set the registers hold ``rd_ce`` of a cycle out of reset.

The four chain starts get their ``gather_in`` from a tie cell in the
synthesized netlist. The tie has no other load, and ``repair_tie_fanout``
at the floorplan removes it.

Read timing
~~~~~~~~~~~

The gather from thirteen macros across the band is the one long path of the
read. The fakeram7_256x256 Liberty gives:

.. list-table::
   :header-rows: 1

   * - Arc
     - Value
   * - ``clk`` to ``rd_out``
     - 218 ps, flat over slew and load
   * - setup and hold of ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``
     - 50 ps each
   * - ``clk`` minimum period
     - 157 ps
   * - input capacitance, ``clk`` and other pins
     - 25 fF and 5 fF
   * - ``rd_out`` maximum capacitance
     - 500 fF

The same figures apply to fakeram7_64x256. Both files hold one
characterization (0.7 V, 25 C), which the flow uses at every corner, so
every figure resting on them is an estimate. With a 1,017 ps period and
30 ps of setup uncertainty, about 770 ps remain after ``clk`` to
``rd_out`` for the gather, the wire along the strip and the east strip (up
to about 300 um) and the output register's setup, less the skew of the
gated macro clock. The longest chain starts at ``g_macro[0]`` and has six
gate levels: the AND in its wrapper, an AO21 in each of the three wrappers
east of it, the row's OR in the store and the OR in the read port. On the
synthesized netlist at SS, with the derates of the function constraints,
ideal clocks and no wires, that path arrives at ``det_data`` at 411.9 ps
with 566.6 ps of slack. The single chain had eight levels and 485.9 ps of
slack, and the flat tree three levels and 634.3 ps, on the same terms.
These figures rest on the fakeram model and are estimates.

On run 46's route the single chain took 100 to 150 ps for each hop
between channels. A path from ``g_macro[0]``'s ``rd_out`` then reached
``det_data`` at -78.4 ps, and one from its select register at -181.2 ps,
about 100 ps of which was the select's buffer tree. We expect the select
copies to remove most of that, and the split to take the west chain's
three AO21 hops east of F3 off the path, roughly another 100 to 150 ps.
The route has not been run again on this RTL.

On the access side the spine register drives the wrapper's 2:1 BIST mux and
then the macro pins and the enable of the macro's clock gate. The ICG
enable setup at the slow corner is about 60 to 85 ps.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``sqrd_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ICGx1_ASAP7_75t_R; ``enable`` is latched while ``clk`` is low,
       ``test_enable`` (``test_mode | scan_en``) forces the clock on
   * - ``sqrd_sync #(WIDTH)``
     - ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two flops per bit, synchronous reset to 0; ``q`` follows ``d``
       after two rising edges
   * - ``sqrd_reset_sync``
     - ``clk``, ``rst_n_pin``, ``rst_n``
     - three flops with the pin as data; both edges of ``rst_n`` follow
       the pin after three rising edges, so ``clk`` must run in reset
   * - ``sqrd_sram_256x256 #(CHAIN_START)``
     - ``clk``, ``cg_test``, ``ce``, ``we``, ``addr[7:0]``,
       ``wdata[255:0]``, ``gather_select``, ``gather_in[255:0]``,
       ``gather_out[255:0]``, ``bist_sel``, ``bist_valid``, ``bist_we``,
       ``bist_addr[7:0]``, ``bist_data``, ``bist_clear``, ``bist_fail``
     - fakeram7_256x256 with its clock gate, comparator and read gather
       stage; the BIST mux covers ``ce``, ``we`` and the address, and
       ``wdata`` goes straight to the data pins
   * - ``sqrd_sram_64x256``
     - as above with ``addr[5:0]``; ``bist_addr[5:0]`` is used
     - fakeram7_64x256, the history macro, with the BIST mux on every pin
       and its clock gate and comparator

Functional access
~~~~~~~~~~~~~~~~~

The functional pins reach the macro through the BIST mux alone, and the
data pins of a factor macro through no logic at all. An access
driven in cycle ``k`` takes place on the edge that closes ``k``, and
``rd_out`` carries the read word in cycle ``k + 1``. It holds until the next
access of that macro. The macro clock is gated with the muxed ``ce`` as
enable, so the macro is clocked only on access cycles and in scan shift.
The muxed ``ce`` also drives ``ce_in``, so a macro clocked in shift does not
write.

Memory BIST bus
~~~~~~~~~~~~~~~

A wrapper registers the whole BIST bus once. While the registered
``bist_sel`` is high the macro pins take the bus: ``ce`` from
``bist_valid``, ``we`` from ``bist_we`` and the address. The controller
drives the address and the data bit from three sets of registers that
load the same values, kept apart in synthesis: ``bist_addr[5:0]`` and
``bist_data`` for the history, ``bist_addr_north`` and ``bist_data_north``
for F0 to F6, and ``bist_addr_south`` and ``bist_data_south`` for F7 to
F12. The data pins take the data bit copied to every bit. The history
wrapper does this in its data mux. The factor macros get it from the
store's write register of their row, which loads 256 copies of its row's
data bit on every BIST write (a cycle with ``bist_valid``, ``bist_we`` and
any of ``bist_sel[12:0]`` high). Each row's write register has its own
copy of the capture valid as the select between the packed word and the
BIST bit. It loads
on the same edge as the wrappers' bus registers, so the timing at the
pins is the same for every macro.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action for a bus access driven in cycle ``n``
   * - ``n``
     - the controller drives ``bist_sel``, ``bist_valid``, ``bist_we``,
       ``bist_addr``, ``bist_data``
   * - ``n + 1``
     - the registered bus is at the macro pins and the access edge closes
       the cycle
   * - ``n + 2``
     - a read's ``rd_out`` is compared with 256 copies of the expected bit
   * - ``n + 3``
     - ``bist_fail`` shows a mismatch and stays set

``bist_clear`` is registered with the bus and delayed once more, so a clear
driven in cycle ``n`` removes every mismatch of reads driven before ``n``
and none of those driven in ``n`` or later. A clear acts only on a wrapper
whose ``bist_sel`` is high in the same cycle. ``bist_fail`` has no reset and
is unknown from power-up until the first clear.

The controller must keep to these rules:

- assert ``bist_sel`` no earlier than two cycles after the cycle in which
  ``mbist_active`` rises, because a read accepted in that cycle still
  reaches its macro two cycles later;
- release ``bist_sel`` no later than the cycle in which ``mbist_active``
  falls;
- read the fail flags no earlier than three cycles after the last read
  (the controller registers them once and reads its register a cycle
  later);
- start only with no tone in flight (every tone written), because a
  functional write while ``bist_sel`` is high would be lost, and one in
  the cycle of a BIST write would also replace the BIST data in the write
  register.

BIST registers and hold
~~~~~~~~~~~~~~~~~~~~~~~

The bus registers of a wrapper sit beside their macro on the ungated
``clk``. The macro clock passes the wrapper's clock gate and its own
buffers, so it arrives later, and the fakeram adds 50 ps of hold at every
corner. A path from these registers to the macro pins is shorter than that
difference, so hold repair pads it. In run 16 the clock reached the
registers of macro 2 at 411 ps and the macro at 579 ps (SS, hold
analysis). Where a register drives many pins, repair puts the padding on
the shared trunk. That trunk then also carries the setup path to every
pin, and macro 2 missed setup by 571 ps at SS in function. The same
happened to the controller's address in run 41: four hold buffers for the
history wrapper beside the controller stood on the trunk to both rows,
and F5, F6 and F10 to F12 missed setup by up to 152.6 ps. Each group now
has its own address register. These figures
rest on the fakeram models and are estimates.

The factor macros therefore keep their BIST registers off the data bus.
Their data pins come from the write register, which sits in the band, has
a gated clock of its own and reaches the macros over long nets. In run 16,
with a data mux in each wrapper, these paths had at least 130 ps of hold
slack at FF, 56 ps of it in the mux, so without the mux they need no
padding. Each wrapper's ``bist_sel_q`` drives only the muxes of ``ce``,
``we`` and the eight address bits, the clock gate enable and the
comparator.

The history wrapper keeps its data mux, because its write data comes from
the scheduler's and the ingest's registers through the port mux of
``sqrd_history`` and has no register of its own. Its data pins span 12 um
of the macro edge against 37 um on a factor macro, and in run 16 its worst
data-pin path was a functional one with 42 ps of setup slack at SS.
Yosys merges equal flip-flops. A ``keep`` attribute on the signal does not
stop that, since the slang frontend puts it on the wire, but one on the
``always_ff`` block reaches the flip-flops and keeps each copy. The read
select copies, the spine's and the write's row address copies, the two
write registers with their capture valids and the BIST address and data
registers are written that way, each copy in a block of its own.

Simulation models
-----------------

``tb/models/`` holds behavioural models of the two fakeram masters with the
kit's pins. A write replaces the word (the kit's Verilog model ORs it into
the old one), read data is registered on the access edge, ``rd_out`` holds
while ``ce_in`` is low, and the contents start as the simulator leaves
them.

A stuck bit is injected from the bench through package
``sqrd_sram_fault_pkg`` (``tb/sqrd_sram_fault_pkg.sv``):

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``stuck_enable``
     - injection on
   * - ``stuck_macro``
     - 0 to 12 factor store, 13 history
   * - ``stuck_addr``
     - word address
   * - ``stuck_bit``
     - bit 0 to 255
   * - ``stuck_value``
     - the value the bit always reads

A 256x256 model takes its index from its own instance path, as the number
in the last brackets (``g_macro[m]`` in the factor store). The 64x256 model
is always macro 13. The bench therefore never reaches inside the design.

The sign-off bench builds its own model of every kit cell that the RTL
instantiates, so ``design.json`` lists no model for ICGx1_ASAP7_75t_R. The
fakeram models and the fault package are named as the ``model`` of each
``[[macro]]``, and the sign-off bench then simulates them in place of the
kit's. Simulations run outside sign-off (the unit benches and the
four-state Icarus run) add ``tb/models/ICGx1_ASAP7_75t_R.sv``.

Ports
-----

``sqrd_factor_store`` has the parameter ``LANES`` (4).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``cg_test``
     - in
     - clock, synchronized reset, clock-gate test enable
   * - ``done_valid[LANES-1:0]``
     - in
     - a lane holds a result
   * - ``done_ready[LANES-1:0]``
     - out
     - the result is taken this cycle (at most one lane)
   * - ``done_ctx[LANES-1:0][1:0]``
     - in
     - context of the held result
   * - ``done_tag[LANES-1:0][23:0]``
     - in
     - ``{sym, full, r_shift, perm, addr}``
   * - ``done_status[LANES-1:0][1:0]``
     - in
     - bit 0 singular, bit 1 saturated
   * - ``done_r[LANES-1:0][351:0]``
     - in
     - sixteen 22-bit lane words
   * - ``write_turn``, ``write_slot[3:0]``, ``write_expected``
     - in
     - from the scheduler in turn cycle 20: the turn's slot, and whether it
       has a tone in flight
   * - ``wr_done``, ``wr_done_sym``
     - out
     - a word was written, and its symbol bit
   * - ``ev_singular``, ``ev_saturated``
     - out
     - one-cycle event pulses, from the write register
   * - ``wr_block``
     - out
     - the next cycle's read would meet the write
   * - ``rd_ce[12:0]``, ``rd_addr[12:0][7:0]``
     - in
     - read access from the read port, one row address copy for each macro
   * - ``rd_north[255:0]``, ``rd_south[255:0]``
     - out
     - read gather of the north row (macros 0 to 6) and of the south row
       (macros 7 to 12)
   * - ``bist_sel[12:0]``, ``bist_valid``, ``bist_we``, ``bist_clear``
     - in
     - memory BIST bus
   * - ``bist_addr_north[7:0]``, ``bist_addr_south[7:0]``,
       ``bist_data_north``, ``bist_data_south``
     - in
     - BIST address and data bit for macros 0 to 6 and 7 to 12
   * - ``bist_fail[12:0]``
     - out
     - fail flag of each macro

``sqrd_read_port``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``cg_test``
     - in
     - clock, synchronized reset, clock-gate test enable
   * - ``det_addr[11:0]``, ``det_addr_valid``, ``det_addr_ready``
     - in, in, out
     - detector request
   * - ``det_data[255:0]``, ``det_data_valid``, ``det_data_err``
     - out
     - detector result
   * - ``mbist_active``
     - in
     - memory BIST run in progress
   * - ``wr_block``
     - in
     - from the factor store
   * - ``rd_ce[12:0]``, ``rd_addr[12:0][7:0]``
     - out
     - read access to the factor store
   * - ``rd_north[255:0]``, ``rd_south[255:0]``
     - in
     - the two row buses of the read gather

The factor store instantiates the macros as
``g_macro[m].u_sram.u_macro``.

Unit tests
----------

``make -C tests/unit/store`` builds the unit testbench with Verilator and
runs four tests with three seeds each on 4 lanes, and ``traffic`` and
``reset`` with three seeds each on 5 and 6 lanes. The bench plays the
scheduler and the lanes: a tone offered to a slot starts in that slot's
next turn, its result shows on the slot's lane after a random loop of 250
to 377 cycles from the start, and the bench drives ``write_turn`` in cycle
20 of every turn. Each lane holds the result that closed first until it is
taken, as the lane does. It also drives the detector port and the BIST bus, packs every result
again with its own arithmetic and keeps a model of the macro contents.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``traffic``
     - 300 results to random slots and addresses over every macro (0, 3072
       and 3275 among them) under random reads, then every slot busy for
       two rounds at the longest and the shortest loop (writes exactly 32
       cycles apart), then three slots in use (idle turns write nothing and
       keep ``det_addr_ready`` high); every word read back, latency 4 on
       every read; every macro's row address copy passed to its macro
       only while that macro is selected and a random row otherwise, so a
       macro on another's copy reads a wrong word, and all thirteen copies
       equal to the detector address of two cycles before
   * - ``order``
     - a word read every cycle around its second write: the old word
       before the blocked cycle, the new one after it
   * - ``reset``
     - reset synchronizer and synchronizer edges, its three copies equal,
       a reset in mid-traffic
       with no output active in it, a read in the first cycle after the
       release
   * - ``bist``
     - ``det_addr_ready`` low while ``mbist_active``, march passes on all
       fourteen wrappers with no fail, stuck bits at random places in
       four macros (the history among them) caught by that macro's flag
       alone, the flag three cycles after the read, clears, and function
       afterwards, written over a BIST word of ones so that bits 255:253
       of the write register must have cleared; marches with the south
       row's data bit opposite the north row's, read back through the
       detector port from a north and a south macro

Every test also checks that ``done_ready`` goes only to the lane of the
turn's slot, one cycle after ``write_turn``, and only for the expected
context; that ``wr_done`` comes in turn cycle 24, three cycles after the
take; that ``det_addr_ready`` is low exactly three cycles before each
``wr_done`` and never otherwise; that the event pulses match the written
word; that ``det_data`` holds between results and that no output moves in
reset.
