Trial placement at full size
============================

The netlist of run 02 was placed on the trial outline of the floorplan notes
(two macro rows, 288 x 413 um die), with the power grid, the scan swap to
SDFH, sixteen chains stitched by location, timing- and routability-driven
global placement, ``repair_design`` and detailed placement
(``make place``). The netlist predates the sort unit's rewrite by comparison
(commit d61b27c), which changes a few hundred gates of the scheduler.

The floorplan check read 54.7% utilization of the free core, with 43,164 um2
of cells, and traced chains 0 to 8 at 1,953 or 1,954 flip-flops each. It
had not finished after 30 minutes and was stopped when the flow was
restarted on new RTL, so chains 9 to 15, macro orientation, pin sides and
layers were not checked on this database. The chain trace is too slow for
this size and needs rework.
Global placement needed 33 routability iterations before its overflow fell
to 0.19, and ``repair_design`` inserted 19,081 buffers on 7,188 nets with
slew violations.

Timing
------

The worst endpoints of all are the scan inputs in the function mode: the
locked port budget of 4.0 ns on ``scan_*`` is taken against the 1.017 ns
core clock, and OpenSTA checks setup at the SDFH ``SI`` pins although
``scan_en`` is held at zero there. These give the -3,448 ps WNS and most of
the TNS. They are a constraint question, not a design path, and are left
open.

Register to register the worst slack is -282 ps, on every lane: the second
gain cycle's final add and clamp feed the register file's write data, which
fans out through a buffer tree to 132 words a lane before the write-enable
gating.

::

   g_lane[0].u_lane/u_cordic/u_gain/first_x[21]$_DFF_P_/CLK
   ...  u_gain/_09942_/Y (OAI21x1_ASAP7_75t_SL)        838.9
   ...  u_gain/place49287/Y (BUFx6f_ASAP7_75t_L)       930.1
   ...  u_regfile/place49111/Y (BUFx6f_ASAP7_75t_L)   1075.4
   ...  g_context[0].g_word[19].value[12]/D            1241.2
                             958.7   data required time
                            -282.5   slack (VIOLATED)

The read gather from the thirteen macros, the plan's main risk, comes to
-9 ps at ``det_data[61]`` with ideal clocks. ``det_symbol_done`` misses its
500 ps output budget by 25 ps.

Diagnosis and next fix
----------------------

The placed design misses the 5% rule (WNS no worse than -51 ps) by 231 ps
on one structure. The fix is a register between the gain stage and the
register-file write, which adds one cycle to every step of the tone loop
(worst loop 342 cycles, about 20 steps on the critical chain, so about 362
against the 384 budget), and a register on ``det_symbol_done`` next to its
port. Neither was made in this run.

Not run: clock tree, hold, global routing (overflow), detailed routing,
DRC, and the scan flush on this netlist.

Rerun on the latest RTL
-----------------------

``make ci-flow`` on the RTL with the sort rewrite and the fixed-turn write
took 72 minutes at five threads (synthesis 24, power grid 6, placement
about 40). It placed 306,089 cells (40,340 um2, 51.1% of the free core) with
WNS -309 ps and TNS -2,295,692 ps, every failing path again the gain stage
into the register file. The floorplan check passed in about a minute with
the faster chain trace: fifteen ``clk`` chains of 1,910 or 1,911 flip-flops
and the ``pclk`` chain of 92. Placed SLVT share 22.4%. A quick global route
(``flow/congestion.tcl``, 45 minutes) left 1,230,740 overflows with M3 at
109%, so this netlist does not route at this density. 573 pins still miss
the slew limit after repair, 526 of them in the macro wrappers.
