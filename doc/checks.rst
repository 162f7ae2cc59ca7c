Project checks
==============

The checks that the sign-off command does not make are short scripts of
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
   * - clock report
     - ``scripts/clock_report.tcl``
     - the database after the clock tree
     - every register and macro clock pin has an arrival
   * - IR map
     - ``scripts/ir_map.tcl``
     - the routed databases of both levels, the workload's activity, the
       bump file
     - the top's drop at each lane plus the lane's own, per rail, at 1.25
       times the sustained power, is at most 3%
   * - MBIST group power
     - ``scripts/mbist_power.py``
     - the workload's power table, and that of one MBIST run on the final
       netlists of both levels, the lanes as clocked in each
     - the busiest MBIST group draws less than the sustained run
   * - flat timing
     - ``scripts/flat_timing.py``
     - both levels' sign-off netlists and SPEF
     - no setup miss at SS and no hold miss at SS or FF in any mode
   * - floorplan
     - ``scripts/check_floorplan.tcl``
     - a placed or routed database of either level
     - the floorplan, pin, scan, utilization and routing-layer targets hold
   * - memory BIST on the netlists
     - ``scripts/netlist_bench.py``
     - the top's final netlist and the lane's
     - March C+ passes from APB and from the TAP in every group, and a stuck
       bit in a factor macro and in the history macro is flagged
   * - hand-off views
     - ``scripts/check_views.py``
     - the views of ``make handoff`` for both levels
     - every view reads back without an unexpected warning, and every port
       of the top's Liberty view is timed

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

With ``--block`` and a block's netlist (the hardened lane's), a top chain
that enters a block instance's ``scan_in[j]`` is traced through the block's
own chain ``j`` and leaves by its ``scan_out[j]``, every block chain must be
entered exactly once, and the whole hierarchy is simulated. The chain count
comes from the width of ``scan_in``, and the lane's chains end on an AND
with ``cg_test`` (``--top sqrd_lane``). A chain cut inside the block, a
block chain entered twice, a block's ``scan_en`` tied low and a missing
``--block`` each fail in ``tests/checks/test_scan_flush.py`` on the
hand-written case in ``tests/cases/scan_hierarchy``.

The check does not cover capture cycles, shift timing (signoff times the
``shift`` mode), or the chain order along the die, which is the flow's
choice.

Scan flush and four-state run on the full-size netlist
-------------------------------------------------------

We ran both checks on the placed and stitched netlist of run 04
(``runs/r02_trial_placement.rst``), which OpenROAD's ``write_verilog``
wrote from the database in 7 s. It has 314,636 instances: 306,089 cells,
8,533 tap cells and 14 macros, with 28,743 SDFH scan flip-flops among the
cells. The final netlist gets the same two commands, and each exits with 1
on a miss:

.. code-block:: sh

   python3 scripts/scan_flush.py build/sqrd/6_final.v --report build/sqrd/scan_chains.txt --build build/sqrd/checks/scan
   python3 scripts/fourstate.py --netlist build/sqrd/6_final.v --build build/sqrd/checks/fourstate

Shift cone
~~~~~~~~~~

The scan flush took 24 minutes on every cell of the netlist. Most of that
time goes into functional logic that toggles with the chain contents and
has no effect on a shift. The script therefore simulates only the shift
cone. It keeps every scan flip-flop and every cell that reaches an SI, SE or
CLK pin of one, or a ``scan_out`` port, through any logic that is not a scan
flip-flop. The rest is dropped, so the D pins of the scan flip-flops are left
undriven and read as unknown.

The kit's SDFH model ignores D while SE is 1, so a working chain shifts
exactly as it does in the whole netlist. A flip-flop whose SE is 0 or
unknown during the shift takes an unknown, and the compare reports it. A
flip-flop that shifts only because its D path happens to copy its SI passes
in the whole netlist and fails in the cone. We count that as a broken chain.
``--whole-netlist`` simulates every cell.

On the placed netlist the cone has 46,564 cells: the 28,743 flip-flops,
13,907 ``BUFx6f`` buffers, 738 of the 752 clock gates, and the gates in
front of the clock gate enables. No macro is in it.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Compile
     - Simulation
     - Whole run
     - Peak memory
   * - scan flush, shift cone, with the chain report
     - pass
     - 24 s
     - 449 s
     - 8 min 33 s
     - 1.6 GB
   * - scan flush, whole netlist
     - pass
     - not timed apart
     - not timed apart
     - 24 min 10 s
     - 4.2 GB
   * - four-state run, 3,000 cycles
     - pass
     - 71 s
     - 128 s
     - 3 min 19 s
     - 4.2 GB

Each run used one thread. The whole run includes reading the netlist and
tracing the chains, which take about 30 s.

The trace found 16 chains and every scan flip-flop on one of them, and it
agrees with the flow's chain report in length, clock and end points.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Polarity
   * - 0 to 13
     - ``clk``
     - 1,910
     - non-inverting
   * - 14
     - ``clk``
     - 1,911
     - inverting
   * - 15
     - ``pclk``
     - 92
     - non-inverting

Every chain shifted 64 pattern bits through with no mismatch, in the cone
and in the whole netlist. In the four-state run no control output was
unknown or floating, ``s_axis_tready`` was high in 2,942 cycles and
``det_addr_ready`` in 3,004 after the release, and the three domains gave
3,017, 308 and 153 samples. With ``--stagger`` the netlist fails as the RTL
does, with ``s_axis_tready`` unknown in 2,943 samples and ``det_addr_ready``
in 3,057.

What the two checks cannot decide:

- The order of the flip-flops inside a chain. Two flip-flops of one chain
  that trade places leave the length, the end points and the shift as they
  were, so neither the trace nor the simulation sees it. The flow's report
  gives only the end points, so test patterns must take the order from the
  database.
- Whether a register left out of reset shows at the ports of the netlist.
  The netlist test opens the D pin of one flip-flop instead, because the
  patched RTL would need its own synthesis. The MBIST sequencer case above
  is still untried on a netlist.
- Shift and capture timing. Both simulations run without delays.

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
       (``tests/cases/fourstate_request_unreset/sqrd_mbist.patch``); a copy
       of the netlist with the D pin of the ``det_addr_ready`` flip-flop open
     - ``s_axis_tready`` unknown after reset, or ``det_addr_ready`` unknown
       in the netlist
   * - ``test_scan_flush.py``
     - copies of the stitched netlist with one scan input tied low, the
       second links of chains 1 and 2 exchanged, or the scan enable of one
       flip-flop tied low; a chain report with one wrong length
     - the broken chain, named
   * - ``test_check_vt.py``
     - small netlists written by the test: 29 SLVT cells in 100, an unknown
       cell, an unreadable statement, a missing file
     - ``VT FAIL``
   * - ``test_flat_timing.py``
     - a lane netlist whose module has another name
       (``tests/cases/flat_timing_missing_lane``), and copies of the tiny
       two-level case (``tests/cases/flat_timing_tiny``) with a missing or
       truncated SPEF, a dropped net, a setup or hold miss, an
       unconstrained endpoint
     - ``FLAT TIMING FAIL`` with the cause
   * - ``test_ir_levels.py``
     - level tables with a sum over 3%, a missing rail, a lane without its
       own drop (``tests/cases/ir_levels``); a missing lane database
     - the IR map's judge exits 1, naming the lane and rail
   * - ``test_mbist_power.py``
     - power tables with the lanes at workload power during MBIST, or with
       no lane rows (``tests/cases/mbist_power``)
     - the MBIST group power check fails
   * - ``test_mbist_power_netlist.py``
     - a netlist MBIST SAIF with one group selected through the whole run,
       or without the design's scope; a power table that does not match
       its activity (``tests/cases/mbist_power_netlist``)
     - ``ACTIVITY FAIL`` or ``MBIST POWER FAIL`` with the cause

The scan tests and the netlist tests of the four-state run work on the
flow's netlist (``SCAN_NETLIST`` and ``FOURSTATE_NETLIST``, default
``build/sqrd/6_final.v``, and ``SCAN_REPORT``, default
``build/sqrd/scan_chains.txt``) and fail while it does not exist. Each file
also runs its check on that netlist and expects a pass. The broken copies,
about 100 MB each, go to ``CHECKS_BUILD`` (default ``build/checks/tests``).
The SLVT
tests also check that exactly 28 SLVT cells in 100 pass, and that fill,
decap, tap cells and macros do not count.

Clock report
------------

``scripts/clock_report.tcl`` reads the database after clock tree synthesis
(``build/sqrd/4_cts.odb``, or the path in ``CLOCK_ODB``) with the slow-corner
Liberty of ``flow/setup.tcl`` and the function-mode SDC, propagates the
three clocks, estimates wires from placement and measures the insertion
delay at every register and macro clock pin. Registers are the edge-triggered cells, so the latches of the
clock gates are left out. Macros are found in the database and not through
the timer, so a macro that the timer sees as unclocked still counts.

The insertion delay of a pin is the late arrival of a rising edge there
less the arrival of its clock edge at the source port. A flip-flop behind a
clock inverter, such as the TAP's ``tap_tdo`` register, is therefore
measured from the falling edge of ``tck`` and not half a period late. The
script prints one row for the registers and one for the macros of each
clock:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``clock``, ``sinks``
     - ``clk``, ``pclk`` or ``tck``, and ``registers`` or ``macros``
   * - ``pins``
     - clock pins reached by that clock
   * - ``min_ps``, ``mean_ps``, ``max_ps``
     - insertion delay over those pins
   * - ``skew_ps``
     - maximum less minimum

It fails with ``CLOCKS FAIL`` when any register or macro clock pin has no
arrival from any clock, and when the database is missing or holds another
number of macros than the settings give (fourteen SRAMs and four lanes at
the top, none in the lane).

At the top the lanes get rows of their own (``lanes``, their clock pins).
Sign-off counts one level's registers only, so the report also adds a
``lane_regs`` row: the lanes' pin arrivals plus the ``clk registers`` row of
the lane's own report, read from the file in ``LANE_CLOCKS`` (minimum plus
minimum, mean plus mean, maximum plus maximum). Without that file the
report fails. On run 14's trial top it printed ``CLOCKS FAIL: the lane's
clock report (LANE_CLOCKS) is missing`` and exited with 1; with the lane's
report after its tree it read:

::

   clock  sinks         pins    min_ps   mean_ps    max_ps   skew_ps
   clk    registers     3790     504.1     681.9     864.9     360.8
   clk    macros          14     427.2     540.0     689.0     261.8
   clk    lanes            4     289.7     351.1     403.1     113.3
   clk    lane_regs    25112     490.2     681.8     779.3     289.0

We have run it only on the placed database of the earlier 288 x 413 um
outline, which has no clock tree, to check the parsing. It found 28,651 register and 14 macro pins on ``clk``,
92 on ``pclk`` and 91 on ``tck``. Its delays there are those of unbuffered
nets and mean nothing. On a copy of that database with the clock pin of
one TAP flip-flop disconnected, it printed ``CLOCKS FAIL: 1 clock pins have
no arrival, first: {u_tap/state[14]$_DFF_PN0_/CLK}`` and exited with 1.
With the history macro's clock pin disconnected instead, it named
``u_history/u_sram/u_macro/clk`` and failed the same way.

On the first clock tree (run 05's placement, the tree without delay
buffers) it read 627.5 to 1,056.2 ps at the ``clk`` registers and 906.2 to
1,087.3 ps at the macros, at the slow corner with the SDC's derates. Before
the wire estimate was added it read 230 to 426 ps on the same tree, because
the clock nets then had no resistance or capacitance.

Workload activity
-----------------

The IR map and the MBIST power check take their activity from the
top-level testbench. ``scripts/mbist_power.py activity --test NAME`` builds
the bench in Verilator with a small top module around it that adds a SAIF
dump of ``dut``, because the bench itself may not write files. It runs
``+test=NAME`` at the core period of ``design.json``, fails unless the run
ends with ``BENCH PASS``, and writes two files to ``--out``:

- ``activity.tsv``, the toggle density and duty of every net, over the
  whole run, which is also the window of the sign-off power check;
- ``access_rates.csv``, the share of cycles in which each macro's
  ``ce_in`` pin is high.

The workload run lasts 44.2 us (43,473 cycles). Its access rates are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Access rate
   * - factor store 0
     - 0.179
   * - factor store 1 to 3
     - 0.124 each
   * - factor store 4
     - 0.433
   * - factor store 5 to 12
     - 0 (the 100-RB band ends in macro 4)
   * - history
     - 0.191

IR map
------

``scripts/ir_map.tcl`` gives the static drop of both rails at 1.25 times
the workload's power, fed from the bumps alone, at each level and summed
over the two levels. It reads the routed databases of the top
(``build/sqrd/6_final.odb``, or ``IR_ODB``) and of the lane
(``build/sqrd_lane/6_final.odb``, or ``IR_LANE_ODB``), the activity folder
(``build/sqrd/power/workload``, or ``IR_ACTIVITY``) and the bumps
(``flow/bumps.csv``, or ``IR_BUMPS``). It holds the requirements' limit of
3% of 0.7 V on either rail, at the top's own cells and at every lane cell,
where the drops of both levels add. Sign-off judges each level alone
against its locked share (1.8% at the top and 0.6% in the lane, at the
sustained run's power).

Power is taken at the typical corner, whose 0.7 V is the supply that the
limit refers to, with parasitics estimated from placement and the flow's
layer resistances. The activity is that of the RTL simulation, so the
script matches names. A net of the netlist takes the activity of the RTL
signal of the same name, with a generate block's dot read as a hierarchy
divider. A flip-flop whose output net is anonymous takes the activity of
the register named by its cell (``value[3]$_DFF_P_``), inverted for
``QN``. The timer propagates activity to everything else. The script fails
when fewer than half of the register outputs of either level match.
Glitches are not counted.

Each macro's Liberty power is replaced by its own figure of 0.3 mW plus
5.7 mW (256x256) or 2.7 mW (64x256) times its access rate. These figures
are estimates, since the fakeram models are abstract. The script writes
the power by group, macro and lane to ``power.tsv`` and the timer's report
to ``power.rpt``, both in the activity folder.

Bumps
~~~~~

The bump file must hold exactly the checkerboard that the database's die
takes, from ``bump_origin``, ``bump_pitch`` and ``bump_pad`` in
``flow/settings.tcl``: every bump on the grid, on its own rail, once, and
as many bumps as fit on the die. A file for another outline therefore
fails before any analysis. Run 16's 520 x 360 um trial die takes 35 bumps
a rail and the 275.346 x 411.750 um outline takes 20. With the bump file of
the fixed outline, run 16's database failed with ``IR FAIL: the VSS bump at
(25.000, 375.000) is not on the bump grid of the 520.000 x 360.000 um die``.

OpenROAD's ``analyze_power_grid`` takes its sources from a voltage source
file (``-vsrc``), one line of x, y, size and voltage for each source. We
give each bump of the net its 20 um pad as a square, and the solver holds
every M9 node of that net inside the square at the supply, which are
points on the bump's own straps. The script also checks that every pad
lies on an M9 strap of its net. The solver adds any power that it is given
to the timer's own power of the instance. So each cell is given a quarter
of its power on top, and each macro the difference between 1.25 times its
figure and its Liberty power. The "Total power" line of the solver's
report shows only this added part.

Two levels
~~~~~~~~~~

A lane cell sees the top's drop at the lane's supply pins plus the lane's
own drop from those pins. The script therefore analyses both levels and
adds them for every lane and rail.

- The lane level runs on the lane's database, in a second OpenROAD session
  that the script starts with ``IR_LEVEL=lane``, because OpenROAD holds one
  design at a time. Each lane instance is annotated with the activity of its
  own instance in the top's simulation (``g_lane[N]/u_lane``), so each lane
  has its own power. The lane's M7 straps, which are its supply pins, are
  held at the supply, and the worst drop of a lane cell is taken at 1.25
  times that power. The results go to ``lanes.tsv`` in the activity folder.
- At the top, each lane draws 1.25 times the same power. The solver would
  feed an instance's current at one node tied to the centres of its pin
  shapes, which puts a whole lane's current into the middle of its twelve
  straps. So the lane itself draws nothing, and its current is shared
  evenly by probe cells at the crossings of its supply straps (M7) with the
  top's straps of the same net on the layer above (M8), which is where the
  top lands on the lane (156 to 168 a rail for each lane of run 16). A
  probe is a 0.2 um square pin on the lane's pin layer with no Liberty
  view, written to ``build/sqrd/ir/ir_probes.lef`` and added in the session
  only. The top's drop at a lane is its worst probe. The script fails when
  a lane's supply pins lie on more than one layer or no strap lands on
  them.
- ``build/sqrd/ir/levels.tsv`` holds, for each lane and rail, the top's drop
  at the lane and the lane's own drop. ``scripts/ir_picture.py`` prints the
  sums, paints each lane's footprint in the map with its sum, and fails with
  ``LEVELS FAIL`` when any sum is above 3% of 0.7 V or the table lacks a
  lane's rail or a figure. The script then fails with ``IR FAIL``.

We run the lane's analysis in the script instead of reading the lane's
sign-off figure, for three reasons. Sign-off gives one figure for both
rails, and only for lane 0's activity in the workload. It gives none for
the MBIST run, which the MBIST power check needs. And in the script both
levels rest on the same activity and the same power for each lane.

The worst drop of each rail at the top is read from the solver's voltage at
every cell, macro and probe pin (VDD below 0.7 V, VSS above 0 V). The
script prints it in mV and in percent of 0.7 V, draws both rails into
``build/sqrd/ir/ir_map.png`` (worst pin in 2 um bins, colour scale from 0
to 3% of the supply, pads outlined, lanes at their sums, grey where there
is no pin), and fails with ``IR FAIL`` above 3% on either rail. A macro's
current enters the grid at a single pin node, so the drop next to a busy
macro errs high.

Limits of the sum:

- A lane's current is spread evenly over its landings, not by where its
  cells switch.
- The lane's analysis holds its straps at the supply along their whole
  length, so the M7 between landings (up to 5 um from the nearest) is
  counted at neither level.
- The sum adds the worst pin of each level, which need not lie at the same
  place, so it errs high.

Run 16
~~~~~~

On run 16's routed top and lane (``IR_BUMPS`` set to the trial die's bump
file, ``python3 scripts/bumps.py`` on that run's settings), the script reads
13.03 mW of top logic, 10.32 mW of macros at their access rates and 103.19
mW for the four lanes (126.54 mW). The lanes draw 25.65 to 25.98 mW each.
The worst drop at the top is 15.26 mV (2.180%) on VDD, at a landing in the
north-east corner of lane 1, whose nearest VDD bumps are about 90 um away
to the west and south-west, and 11.72 mV (1.674%) on VSS, at a filler
cell beside the north-west corner of lane 0. The sums at 1.25 times the
workload's power are:

.. list-table::
   :header-rows: 1

   * - Lane
     - Rail
     - Top at the lane
     - Lane's own
     - Sum
   * - 0
     - VDD
     - 7.72 mV
     - 4.33 mV
     - 12.05 mV (1.721%)
   * - 0
     - VSS
     - 6.69 mV
     - 4.30 mV
     - 10.99 mV (1.570%)
   * - 1
     - VDD
     - 15.26 mV
     - 4.30 mV
     - 19.55 mV (2.793%)
   * - 1
     - VSS
     - 6.92 mV
     - 4.37 mV
     - 11.29 mV (1.613%)
   * - 2
     - VDD
     - 5.48 mV
     - 4.21 mV
     - 9.70 mV (1.385%)
   * - 2
     - VSS
     - 5.24 mV
     - 4.25 mV
     - 9.48 mV (1.355%)
   * - 3
     - VDD
     - 12.44 mV
     - 4.19 mV
     - 16.63 mV (2.376%)
   * - 3
     - VSS
     - 5.50 mV
     - 4.27 mV
     - 9.77 mV (1.396%)

The worst sum is 2.793% at lane 1 on VDD, within 3%, so the check passes
with 1.4 mV to spare. The script took about 20 minutes on three threads,
5 of them in the lane level, and 10.6 GB of memory. The map is
``build/sqrd/ir/ir_map.png``.

These figures rest on a lane power that errs high. The lane's sign-off run,
which takes the activity of every net from a simulation of the lane's
netlist, gives 14.70 mW for lane 0, where the script gives 25.86 mW. In the
script only the registers (94.7% of the lane's register outputs) and 1,038
named nets come from the simulation, and the timer's propagation counts
more toggles than the netlist makes in the CORDIC adders and the register
file's read multiplexers. In a trial run with every lane at the sign-off
figure of 14.70 mW (a copy of the script, not kept), the worst sum was
11.07 mV (1.582%) at lane 1 on VDD, 8.64 mV of it at the top, and the worst
at the top's own cells 13.12 mV (1.874%) on VDD, at the same filler cell.

Before the probes, each lane's current entered at the tie node, and the
same run read 15.79 mV on VDD and 16.99 mV on VSS at lane 1, with a sum of
3.051% on VSS, which failed. With the probes VSS reads 6.92 mV there,
closer to the 2.8 mV of the top's cells beside the lane, so most of the tie
node's figure was its own crowding. VDD hardly changes (15.26 mV), because
of the corner's distance from its VDD bumps.

The flow's resistances give M8 and M9 0.34 and 0.36 ohm a square. The
sign-off command takes about 0.4 ohm a square for M9, so its figure can be
slightly higher.

Placed-database trial
~~~~~~~~~~~~~~~~~~~~~

Before the first routed database, we ran the script, then on one level,
on the placed database of the earlier 288 x 413 um outline, with its grid
and with bumps that ``scripts/bumps.py`` gave for that outline, clocks kept
ideal (``IR_IDEAL_CLOCKS=1``) and parasitics from placement.
These figures are a trial only, not the hand-off result.

.. list-table::
   :header-rows: 1

   * - Item
     - Trial figure
   * - nets with simulated activity
     - 13,296 of 310,020
   * - register outputs with simulated activity
     - 95.1% of 32,418
   * - logic power, typical corner
     - 109.1 mW
   * - macros by access rate
     - 10.3 mW
   * - analysed power (1.25 times 119.4 mW)
     - 149.2 mW
   * - worst VDD drop
     - 9.48 mV, 1.36%
   * - worst VSS rise
     - 8.12 mV, 1.16%

The run took 16 minutes on two threads. With propagated clocks the same
database gave 1,036 mW of logic, because each unbuffered clock net drives
thousands of pins and its slew inflates every register's clock power. The
script then failed with a drop of 38%. We keep clocks ideal before the tree
is built for that reason. A bump file shifted by 25 um failed with ``IR
FAIL: the VDD bump at (50.000, 25.000) lands on no M9 strap of VDD``.

Macro power in sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power check adds ``macro_mw`` to each macro's Liberty power,
one figure for each master. We set it to the macro's own figure less its
Liberty power for the busiest instance of the master, which errs high for
the others. The Liberty power comes from the kit's ``.lib``: 1.345 pJ on
each clock edge, only in access cycles since the macro clocks are gated,
and 128.9 uW of leakage. Input pin energy is below 0.01 mW and is left out,
which also errs high.

.. list-table::
   :header-rows: 1

   * - Master
     - Busiest instance
     - Own figure
     - Liberty
     - ``macro_mw``
   * - ``fakeram7_256x256``
     - factor store 4, rate 0.433
     - 0.3 + 5.7 x 0.433 = 2.77 mW
     - 0.129 + 2.69 pJ x 983.04 MHz x 0.433 = 1.27 mW
     - 1.49 mW
   * - ``fakeram7_64x256``
     - history, rate 0.191
     - 0.3 + 2.7 x 0.191 = 0.82 mW
     - 0.129 + 2.69 pJ x 983.04 MHz x 0.191 = 0.63 mW
     - 0.18 mW

Tests
~~~~~

``tests/checks/test_ir_levels.py`` runs ``scripts/ir_picture.py`` on the
small tables of ``tests/cases/ir_levels`` (two lanes on a 100 x 100 um die)
and ``scripts/ir_map.tcl`` once on missing input:

.. list-table::
   :header-rows: 1

   * - Input
     - Expected
   * - ``levels_within.tsv``, lane 1's VSS at exactly 21.0 mV
     - ``LEVELS PASS: worst sum 3.000%``
   * - ``levels_over.tsv``, lane 1's VDD at 15.0 plus 6.7 mV
     - ``LEVELS FAIL: g_lane[1]/u_lane VDD sums to 3.100%, above 3%``
   * - ``levels_missing_rail.tsv``, lane 1 without VSS
     - ``LEVELS FAIL``, the missing row named
   * - ``levels_without_drop.tsv``, lane 0 with no own drop, as a power-only
       lane run leaves it
     - ``LEVELS FAIL``, the row named
   * - ``ir_map.tcl`` with ``IR_LANE_ODB`` pointing to no file
     - ``IR FAIL: ... does not exist``, before anything is read

The analysis itself takes about 20 minutes on run 16, so it is not in the
tests.

MBIST group power
-----------------

``scripts/mbist_power.py check`` holds the busiest MBIST group below the
sustained run. It reads the groups from the ``group_sel`` case of
``rtl/sqrd_mbist.sv``: groups 0 to 5 hold two factor store macros each,
and group 6 holds macro 12 with the history macro, which is selected for
one address in four. An arm that it cannot read fails the check.

- The sustained run is the logic power of the workload run, the four lanes
  included, plus each macro's figure at its access rate.
- A group draws its own macros at the rate measured in its window, the
  other macros idle at 0.3 mW, and the logic power of the MBIST run, the
  lanes included.

The MBIST activity comes from the final netlists. ``make checks`` runs
``scripts/netlist_bench.py --saif``, which simulates one APB-started run on
the top's netlist with the lane's netlist in every lane and writes the SAIF
of exactly that run (25,096 cycles, scope ``mbist_netlist_tb/dut``). The
flat traced build takes about 19 minutes on three jobs and the run about 9.
``scripts/mbist_power.py activity --saif FILE --scope SCOPE`` then turns
the SAIF into ``activity.tsv`` and ``access_rates.csv``, with each rate
taken from the macro's ``ce_in`` pin. The netlist joins a generate block to
its instance with a dot (``g_lane[0].u_lane``), so every dot is read as a
divider and the paths are those of the RTL run.

The groups run one after another for the same number of cycles, so a
macro's rate in its group's window is its rate over the run times seven.
The step fails when a macro is never accessed or when its accesses do not
fit into its group's window (more than 1/7 of the run, with 2% margin),
because the groups would then overlap or the SAIF would not hold one run.
Both power tables come from ``scripts/ir_map.tcl`` with ``IR_POWER_ONLY``
set, on the same databases, so each lane is annotated from its own scope of
the same simulation. With ``--one-run`` the check takes each group's macros
at their measured window rates, fails when ``power.tsv`` does not hold the
rates of ``access_rates.csv`` (a table left over from other activity), and
prints each lane's clock rate in the run. Without it the macros are taken
at the rate at which the controller selects them, for a bench run that
holds more than one MBIST run. The macro figures are estimates, since the
fakeram models are abstract.

The lanes in MBIST
~~~~~~~~~~~~~~~~~~

The lanes are clocked through MBIST and hold their state:

- Every lane takes ``clk`` straight from the top (``rtl/sqrd.sv``), with no
  clock gate in front of it, so its clock tree runs at 983.04 MHz in every
  mode.
- MBIST starts only while the engine is idle, and ``s_axis_tready`` stays
  low while it is pending or running, so no row load, tone start or result
  reaches a lane during a run. The scheduler is cleared after the run
  (``mbist_clear``).
- Every register group in the lane with an enable sits behind a
  ``sqrd_clock_gate``, and the test enable ``cg_test`` is low in this mode,
  so those registers get no clock edge.
- The registers on the free clock (the sequencer's state and the stages'
  valid flags) take every edge and keep their values.

The netlist run shows the same. Every lane's ``clk`` pin makes 50,192
transitions in the 25,096 cycles, exactly as the core clock. The timer
takes the lane's clock root at the clock's own rate and each buffered or
gated clock net at its simulated rate, so the clock tree is counted in
full. Of each lane's 3.60 mW in MBIST, 2.58 mW is its clock tree.

Run 16
~~~~~~

On run 16's final netlists and databases (``build/sqrd`` and
``build/sqrd_lane``), with the bump file of its 520 x 360 um trial die,
which the power tables need only for the bump check. The MBIST activity
matched 53,017 of 53,019 nets at the top and 65,703 of 65,705 in each
lane, every register output included. The workload activity comes from the
RTL bench, which has changed since run 16, and matched 52.7% of the top's
register outputs and 91.3% of each lane's, so the timer propagates the
rest.

.. list-table::
   :header-rows: 1

   * - Run
     - Macros
     - Logic, lanes included
     - Lanes
     - Total
   * - sustained (workload)
     - 10.32 mW
     - 117.48 mW
     - 104.45 mW
     - 127.80 mW
   * - MBIST group 0 to 5 (two macros at 0.9997)
     - 15.60 mW
     - 22.65 mW
     - 14.42 mW
     - 38.24 mW
   * - MBIST group 6 (macro 12, history at 0.2499)
     - 10.57 mW
     - 22.65 mW
     - 14.42 mW
     - 33.22 mW

Each lane draws 3.60 to 3.61 mW in MBIST against 25.97 to 26.30 mW in the
workload. The busiest group draws 38.24 mW, 29.9% of the sustained run, and
the check passes. The bench's ``mbist`` run on the RTL gave 40.45 mW for the
same group, since its logic figure also holds a start-up and two short
symbols.

Tests
~~~~~

``tests/checks/test_mbist_power.py`` runs the check on the small power
tables of ``tests/cases/mbist_power`` against ``workload/power.tsv``
(127.32 mW sustained, lanes at 26 mW each).
``tests/checks/test_mbist_power_netlist.py`` runs the SAIF step and the
check with ``--one-run`` on the cases of ``tests/cases/mbist_power_netlist``,
which ``generate.py`` there writes: SAIF files of the netlist bench's shape
and power tables with run 16's MBIST figures, rounded. The test also holds
the committed files to the generator's output.

.. list-table::
   :header-rows: 1

   * - Input
     - Expected
   * - ``mbist_measured``, lanes at 4.5 and 3.6 mW
     - ``MBIST POWER PASS``, group 0 at 40.40 mW
   * - ``mbist_lanes_busy``, lanes at their workload power during MBIST
     - ``MBIST POWER FAIL: group 0 draws 129.10 mW, not below the sustained
       run's 127.32 mW``
   * - ``mbist_no_lanes``, no lane rows
     - ``MBIST POWER FAIL``, the lanes missing
   * - a copy of ``rtl/sqrd_mbist.sv`` with one ``group_sel`` arm that is not
       a constant
     - ``MBIST POWER FAIL``, the arm named
   * - ``one_run.saif`` with ``mbist_lanes_quiet``
     - ``MBIST POWER PASS``, group 0 at 38.23 mW, every lane clock running
   * - ``one_run.saif`` with ``mbist_lanes_busy``, lanes at 26 mW
     - ``MBIST POWER FAIL: group 0 draws 127.83 mW``
   * - ``group_busy.saif``, macros 0 and 1 selected through the whole run
     - ``ACTIVITY FAIL: macro 0 is accessed in 100.0% of the run, more than
       the 14.3% that group 0 takes``
   * - ``no_scope.saif``, the design under another scope
     - ``ACTIVITY FAIL``, no nets below ``mbist_netlist_tb/dut``
   * - ``one_run.saif`` with the RTL run's power table
     - ``MBIST POWER FAIL``, the table does not hold the SAIF's rates
   * - ``one_run.saif`` without one lane's clock
     - ``MBIST POWER FAIL``, the lane clock named

Flat timing
-----------

Sign-off times the top with the lane's Liberty views, so no path that
crosses a lane boundary is timed as it is built, and the lanes' own
registers are never seen from the top. ``scripts/flat_timing.tcl`` times
both levels as one design in OpenSTA. It reads the final netlists that
sign-off writes (``layout/final.v`` in ``build/signoff/sqrd`` and
``build/signoff/sqrd_lane``, or in the folders named by ``FLAT_TOP`` and
``FLAT_LANE``) and links ``sqrd``, so that every ``sqrd_lane`` instance
takes the lane's netlist. The lane instances are found in the linked
netlist, and the check fails when there is none. The top's SPEF is read
first and the lane's SPEF once for each instance (``read_spef -path``).
The order matters, because a lane net that reaches a port is added to the
top's network of that net, and a top SPEF read later would replace it.

We run it in ``sta`` and not in ``openroad``, because the flat design
exists only as two netlists. OpenROAD would need the LEFs and a database
of both levels to link them, and would only pass the netlists on to the
same timer.

A session holds one corner (``CORNER`` is ``SS`` or ``FF``) and times the
three modes in it as OpenSTA modes, each with its own constraints file
(``constraints/sqrd_func.sdc``, ``sqrd_shift.sdc`` and ``sqrd_mbist.sdc``,
or those in ``FLAT_CONSTRAINTS``), as the sign-off configuration gives
them. The settings follow sign-off's timing runs:

- the kit's NLDM libraries of the corner (AO, INVBUF, OA, SEQ and SIMPLE
  in RVT, LVT and SLVT) and the two fakeram views, which have only a
  typical corner and take the SDC's wider derate;
- on-chip variation with the SDC's 5% derates and uncertainty, propagated
  clocks, and recovery, removal and clock gating checks;
- the extracted SPEF of each level at the corner, with coupling
  capacitance grounded.

Setup is timed at SS and hold at SS and FF. Slew, capacitance, pulse
width and skew are left to each level's sign-off. The figures of one mode
in a three-mode session equal those of a session that holds that mode
alone. We compared the shift and mbist modes of run 16 that way.

Two steps differ from a plain flat run:

- OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1
  while the falling arc of GCLK carries a ``when`` condition, so every
  register behind a clock gate would go untimed in shift. The script writes
  copies of the SEQ libraries without that condition to its output folder,
  as sign-off does with its own copies.
- The constraints take each port budget from the register nearest the mean
  clock arrival. While a mode's file is read, the clock pins inside the
  lanes and on the macros are hidden from that measurement, so the budgets
  come from the top's own registers as in the top's sign-off. Without this,
  the lanes' registers moved the reference and ``det_data`` output setup
  read -125.7 ps against sign-off's -98.8 ps. With it, the reference
  registers are the same as sign-off's at both corners.

``scripts/flat_timing.py`` runs the two corners side by side, one thread
each, with a time-out of an hour a session, and writes everything to
``$BUILD/flat_timing`` (``build/flat_timing`` by default).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``SS.log``, ``FF.log``
     - the session's log with the summary lines
   * - ``SS.tsv``, ``FF.tsv``
     - worst slack, TNS and violating endpoints for each mode, check and
       region (``all``, ``top`` and each lane instance)
   * - ``CORNER_MODE_CHECK.rpt``
     - the five worst paths of each path group, then the worst path into
       each region
   * - ``CORNER_MODE_CHECK_endpoints.txt``
     - every endpoint within 50 ps of failing, worst first

For each mode the log gives the register against which each clock's ports
are timed and the number of unconstrained endpoints. For each mode and
check it gives the worst slack, the TNS and the number of violating
endpoints, then the worst slack and violating endpoints of each region.
The check fails with ``FLAT TIMING FAIL`` when:

- any endpoint violates setup at SS or hold at SS or FF in any mode;
- any mode has an unconstrained endpoint;
- a driver whose net reaches a load has no parasitics, or only some;
- an input file is missing, the netlists do not link (a module or cell
  that they do not define), or reading the SPEF gives any warning;
- the timer stops with an error, or a report cannot be read.

A driver without parasitics is not counted when its net reaches no load.
Those are the outputs of the kit's clock load cells (``clkload*``) and a
few dead gate outputs, 1,365 drivers in run 16, none of them with a load.
No other net is allowed to lack parasitics.

Run 16
~~~~~~

We ran the check on run 16's sign-off output, with ``FLAT_TOP`` and
``FLAT_LANE`` set to its two folders. The flat design has 311,011 leaf
instances. The constraints' false path to the lanes' ``scan_in`` pins
matches no endpoint there, because those are hierarchical pins in the flat
design (OpenSTA warning 1551), and the false path to every ``SI`` pin
covers the lanes' scan inputs instead. Both corners took 13 minutes side by side. The SS
session took 747 s and 5.9 GB at its peak, and the FF session 780 s and
6.1 GB. A session of one mode takes about 4.5 minutes and 4 GB. It failed,
as run 16 misses timing.

.. list-table::
   :header-rows: 1

   * - Corner, mode, check
     - Flat
     - Top's sign-off
     - Lane's sign-off
   * - SS func setup
     - -570.7 ps, 1,113 endpoints, TNS -80.13 ns
     - -570.7 ps, 691 endpoints, TNS -70.73 ns
     - -67.2 ps, 86 endpoints, TNS -1.05 ns
   * - SS mbist setup
     - -282.3 ps, 625 endpoints, TNS -25.64 ns
     - -282.3 ps, 203 endpoints, TNS -16.24 ns
     - not a lane mode
   * - SS shift setup
     - +5,239.6 ps
     - +5,370.2 ps
     - +5,259.9 ps
   * - SS hold, every mode
     - -89.3 ps, 435 endpoints, TNS -16.99 ns
     - -8.0 ps, 121 endpoints, TNS -0.27 ns
     - +10.5 ps
   * - FF hold, every mode
     - -74.2 ps, 354 endpoints, TNS -18.67 ns
     - -44.7 ps, 322 endpoints, TNS -9.21 ns
     - +4.0 ps
   * - unconstrained endpoints in shift
     - 0
     - 12 (``scan_out[0]`` to ``scan_out[11]``)
     - 0

Sign-off's counts add its register and output checks. The worst setup
paths end at factor store macro pins, so those figures rest on the
abstract fakeram model and are estimates. What the flat run adds:

- Paths that stay within the top are timed as in sign-off. The 45
  violating outputs (-98.8 ps, ``det_data``) and the 117 hold misses from
  the history macro into ``u_sched/read_data`` (-6.8 ps) are the same in
  both.
- Hold from the lanes' ``done_r`` outputs into the factor store's
  ``capture_r`` and ``capture_tag`` registers fails on 318 endpoints at SS
  (-89.3 ps), where sign-off saw 4. The lane's slow view holds a single
  clock-to-output table, 480.7 ps at the smallest load for
  ``done_r[63]``, and the top takes it as the early delay too. In the flat
  path the same output is reached 353.6 ps after the lane's clock pin.
  At FF the flat miss is 29.5 ps worse than sign-off's.
- Setup inside lanes 1 and 3 fails by up to 84.2 ps, against 67.2 ps for
  the lane alone and in lanes 0 and 2. The path runs from
  ``u_sched/load_row`` through a ``BUFx3`` at the top that drives 68.9 fF
  with a 281 ps slew, and the stage from there through the lane's input
  hold buffer takes 456.8 ps. The lane alone is timed with a ``BUFx2``
  driving its inputs, and the top's sign-off saw no miss at the view's
  ``load_row`` pins. Each lane has 51 to 150 violating endpoints, against
  86 for the lane alone.
- Hold inside the lanes is +10.6 ps at SS and +4.7 ps at FF, within 1 ps
  of the lane's own figures.
- In shift, the twelve ``scan_out`` ports that the lane's views leave
  unconstrained are timed. The worst is ``scan_out[9]`` from lane 3's
  chain at +5,239.6 ps.

Tests
~~~~~

``tests/checks/test_flat_timing.py`` runs the driver on a small hand-written
two-level design in ``tests/cases/flat_timing_tiny``: a top with two
launch and capture registers and two instances of a lane that holds a
clock gate, a register and a buffer, with an SPEF for each level. Its
constraints use the same port helper as the project's. The test expects
a pass in every mode at both corners, the port delays taken from
``u_capture/CLK`` and not from a lane register, and the lanes' gated
registers timed in shift. It then breaks one thing at a time and expects
``FLAT TIMING FAIL``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Expected failure
   * - the lane netlist of ``tests/cases/flat_timing_missing_lane``, whose
       module has another name
     - ``linking sqrd``, module ``sqrd_lane`` not found
   * - the lane's FF SPEF removed
     - the file is missing, at FF only
   * - the lane's SPEF cut inside a net
     - a syntax error in that file
   * - the lane's SPEF without the ``d_buf`` net
     - two loaded nets without parasitics, named
   * - a 250 ps clock in ``mbist``
     - a setup miss in ``mbist`` at SS, ``func`` still passing
   * - no minimum input delay
     - a hold miss at both corners
   * - no output delay on ``dout`` in ``shift``
     - one unconstrained endpoint
   * - ``CORNER=TT``
     - the corner is refused

Memory BIST on the netlists
---------------------------

``scripts/netlist_bench.py`` builds the top's netlist with the four lanes
resolved to the lane's netlist, fill and taps removed, the kit's cell
models and the project's SRAM and clock gate models, in Verilator with the
lane compiled as a block of its own. The bench in ``tests/netlist`` binds a
monitor to each SRAM model, so it reaches no path inside the netlist, and
runs three tests from a random start state: a run started from APB, one
from the TAP, and one from APB with a stuck bit in macro 7 and in the
history macro. Each checks the read and write counts of every macro (2,304
and 1,280 for a factor macro, 576 and 320 for the history macro), that the
groups follow one another with at most two macros accessed at a time, the
result registers over APB and the TAP, and that the ports stay closed for
25,088 to 27,000 cycles. On run 16's netlists it passed in 11 min 48 s on
three jobs (fail flags 0x2080 with the stuck bits), and with the history's
fail flag tied low it failed, reading 0x80. The check does not yet write
the MBIST run's activity for the group power check, whose script runs the
RTL bench.

Hand-off views
--------------

``scripts/check_views.py`` reads every LEF, Liberty view, netlist, SPEF and
SDC of ``make handoff`` back in OpenROAD and OpenSTA and holds each view's
pins to the netlist's ports. It reads the top's GDS in KLayout, which must
hold the top cell alone, place the lane as often as the netlist does, fill
each abstract's outline and leave no cell empty but the SRAM masters. It
then times both levels flat and the top's Liberty view in a one-instance
wrapper, with every port delay at zero, and reports the view's slack less
the flat slack at each port and corner. It
fails on a read error, an unexpected warning, a net without parasitics or a
port that the view leaves untimed, but not on the size of a difference. Its
tests run on a two-level case with a LEF missing a pin, a truncated
Liberty and a GDS whose lane cell is empty among the broken inputs.

