Project checks
==============

Three checks that the sign-off command does not make are short scripts of
our own. Each one prints a verdict line and exits with 1 when the check
fails. A check that cannot run fails the same way: a missing tool or file,
a line that it cannot read, a tool that stops with an error, or a step that
runs past its time-out.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Input
     - Passes when
   * - four-state reset run
     - ``scripts/fourstate.py``
     - the RTL of ``design.json``, or a netlist
     - no control output is unknown or floating after reset
   * - scan flush
     - ``scripts/scan_flush.py``
     - the stitched netlist or database, and the flow's chain report
     - every chain shifts a pattern through in exactly its length
   * - SLVT share
     - ``scripts/check_vt.py``
     - a netlist or database
     - SLVT cells are at most 28% of the logic cells

Four-state reset run
--------------------

The testbench ``tests/fourstate/fourstate_tb.sv`` instantiates ``sqrd`` as
``dut`` and runs it in Icarus 13 (``iverilog -g2012``). Every input is driven
from time zero: the stream, detector and APB inputs are low, ``tap_tms`` is
high, and ``test_mode``, ``scan_en`` and ``scan_in`` are low. The three
clocks run at their functional periods with staggered first edges.

Each reset is held for exactly its minimum length: 16 ``clk`` cycles, 8
``pclk`` cycles and 20 ns. ``presetn`` falls at time zero, and ``rst_n`` and
``trst_n`` fall on its sixth edge, so all three domains are in reset
together and are released within about 10 ns of each other. The run then
goes on for 3,000 ``clk`` cycles (``--cycles``) with the inputs idle.

An output is judged from the sixth edge of its own domain's reset, because
the reset pins pass a three-flop synchronizer. ``clk`` outputs are sampled
at every falling edge of ``clk``, APB outputs at every falling edge of
``pclk`` and ``tap_tdo`` at every rising edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Treated as
     - Rule
   * - ``s_axis_tready``, ``det_addr_ready``, ``det_data_valid``,
       ``det_data_err``, ``det_symbol_done``, ``scan_out``
     - control
     - 0 or 1 in every sample
   * - ``apb_pready``, ``apb_pslverr``, ``apb_irq``, ``tap_tdo``
     - control
     - 0 or 1 in every sample
   * - ``det_data``, ``apb_prdata``
     - data
     - no floating bit

The two data buses are allowed to be unknown. ``det_data`` is loaded from
the macros, whose contents are undefined until written, and nothing in the
interface specification reads either bus without its valid or ready.
``tap_tdo`` is a serial data output, but it is registered and reset by
``trst_n``, so it is held to the control rule.

A reset that never lets go would leave every output defined, so the run
also fails unless ``s_axis_tready`` and ``det_addr_ready`` are each seen
high after the release, and unless every clock domain gave at least 100
samples.

RTL and netlists
~~~~~~~~~~~~~~~~

Icarus 13 cannot read the RTL as written. It rejects unpacked array
parameters (``sqrd_lane_cordic``, ``sqrd_sort``) and a named assignment
pattern (``sqrd_sched``), and stops on an internal assertion at a struct
field of a two-dimensional array (``sqrd_lane_sequencer``). The script
therefore elaborates the RTL with Yosys ``read_slang`` into one flat Verilog
module (``proc``, ``bwmuxmap`` and ``memory_collect``, with no
optimization) and simulates that. Assertions are left out. Most branches of
the RTL become multiplexers in this form, and an unknown select then gives
an unknown output wherever the two inputs differ. This is more pessimistic
than the RTL's own ``if`` statements and close to what the netlist does.
The SRAM and clock gate models come from ``tb/models``.

With ``--netlist PATH`` the same testbench runs on a gate-level netlist
with the kit's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``.
Icarus accepts them and prints "sorry: ifnone with an edge-sensitive path is
not supported" for three specify paths, which are ignored because the run
has no delays. The kit ships RVT models only, so the script writes LVT and
SLVT copies by renaming the cells, with the same functions. The macros use
the models in ``tb/models``.

What the run does not cover:

- traffic, register accesses and TAP moves (inputs stay idle);
- a reset of one domain alone, which the top-level testbench tests;
- a state register left out of reset whose ``case`` has a default arm. An
  unknown selector takes the default arm, in the elaborated RTL as in the
  RTL, so the register can reach a legal state soon after the release and
  look as if it had been reset. We saw this with the
  MBIST sequencer state, which the run did not catch when its reset was
  removed. In a netlist the decode is gates, which pass the unknown on,
  but this has not been tried;
- resets released one by one. With ``--stagger`` all three fall at time
  zero and each is released after its own minimum length, so the core
  leaves reset at about 17 ns, before the APB logic has seen its reset
  (about 33 ns). The configuration handshake then takes an unknown
  acknowledge into its request register, and the unknown circulates
  through the handshake for the rest of the run (``s_axis_tready`` and
  ``det_addr_ready`` unknown in over 3,000 samples). This is simulation pessimism, since any real start value completes
  the pull, but the variant does not pass.

Scan flush
----------

``scripts/scan_flush.py`` reads the stitched netlist (a ``.odb`` is first
written out as Verilog by OpenROAD) and traces every chain from
``scan_in[n]``. From each net it follows buffers and inverters to the SI
pin of the next SDFH cell, and from that cell's QN onward. The chain ends
at the first QN that reaches no other SI pin, and ``scan_out[n]`` must then
be driven from it, through buffers, inverters and the output AND gate, by a
single driver. SDFH has only QN, so every flip-flop inverts. The trace
counts the flip-flops and the inverters, and the chain inverts when their
sum is odd.

The trace fails on a chain that is empty, branches to two SI pins, passes a
flip-flop of another chain, or does not reach its ``scan_out``, and on any
SDFH cell left on no chain. With ``--report`` it also compares the flow's
chain report (columns ``chain clock length first last``) with the traced
length and end points, and requires chain 15 on ``pclk`` and the others on
``clk``.

The testbench ``tests/scan/scan_flush_tb.sv`` then runs the netlist in
Icarus with the kit's cell models, with ``test_mode`` and ``scan_en`` high,
``clk`` and ``pclk`` at 10 ns, and the TAP held in reset with ``tck``
stopped. Every chain shifts the same maximal-length sequence (a 16-bit
LFSR, x^16 + x^14 + x^13 + x^11 + 1) on its own clock, chain ``n`` starting
4,096 steps after chain ``n - 1``. After exactly its length in shifts, the
chain's output must repeat the input, inverted where the trace says so, for
64 bits (``--pattern-bits``). Shifted by fewer than 4,000 steps, inverted,
or taken from another chain, the first 64 bits of a chain's sequence differ
from the expected ones in at least 16 places. A chain one flip-flop longer
or shorter, a wrong polarity, two chains exchanged, or a flip-flop that
does not shift therefore all show as mismatches, and the testbench refuses
a chain longer than 4,000 flip-flops. Bits before the pattern arrives are
not judged, because the flip-flops start unknown.

The check does not cover capture cycles, shift timing (signoff times the
``shift`` mode), or the chain order along the die, which is the flow's
choice.

SLVT share
----------

``scripts/check_vt.py`` counts the instances of a netlist (submodules once
for each instance) or of a database. A kit cell is named
``NAME_ASAP7_75t_R``, ``_L`` or ``_SL``, and the last gives the SLVT
count. Fill, decap and tap cells (``FILLER``, ``DECAP`` and ``TAPCELL``) and
the macros named in ``design.json`` are not counted. Any other cell name,
and any statement that is neither a declaration, an assign nor a cell
instance, fails the check. The script prints the share as ``slvt_pct N``
and fails when it is above 28%. The share is taken from the final netlist.

Tests of the checks
-------------------

The tests in ``tests/checks/`` run each script on a bad input and expect it
to fail for the right reason (``python3 -m pytest tests/checks``).

.. list-table::
   :header-rows: 1

   * - Test
     - Bad input
     - Expected failure
   * - ``test_fourstate.py``
     - the RTL with the latched MBIST start request left out of reset
       (``tests/cases/fourstate_request_unreset/sqrd_mbist.patch``)
     - ``s_axis_tready`` and ``det_addr_ready`` unknown after reset
   * - ``test_scan_flush.py``
     - copies of the stitched netlist with one scan input tied low, the
       second links of chains 1 and 2 exchanged, or the scan enable of one
       flip-flop tied low; a chain report with one wrong length
     - the broken chain, named
   * - ``test_check_vt.py``
     - small netlists written by the test: 29 SLVT cells in 100, an unknown
       cell, an unreadable statement, a missing file
     - ``VT FAIL``

The scan tests work on the flow's netlist (``SCAN_NETLIST``, default
``build/sqrd/6_final.v``, and ``SCAN_REPORT``, default
``build/sqrd/scan_chains.txt``) and fail while it does not exist. The SLVT
tests also check that exactly 28 SLVT cells in 100 pass, and that fill,
decap, tap cells and macros do not count.
