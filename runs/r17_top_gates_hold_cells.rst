The top's clock gates, hold cells and the take select (runs 57 to 59)
=====================================================================

Run 56's tree stage placed 9,798 hold buffers. Each was followed through
its chain of hold buffers to the pin it pads, on run 56's ``4_cts.odb``
(an OpenROAD session reading the database only):

.. list-table::
   :header-rows: 1

   * - Endpoints padded (run 56, after the tree)
     - Hold buffers
   * - ``u_factor_store/capture_r`` data inputs (320 endpoints)
     - 3,149
   * - ``u_factor_store/capture_tag``
     - 274
   * - ``u_sched/queue_head`` and ``queue_tail`` scan inputs
     - 328
   * - ``u_sched/u_sort/norm``, ``perm_state``, ``square``
     - 202
   * - every other group
     - under 50 each

No macro pin was among them. The capture registers' hold path at FF,
read with the hold buffers removed (``remove_buffers`` on the 4,692
top-level hold buffers, placement parasitics), runs from lane 0's
``done_r[140]`` (clock pin at 111.2 ps, output at 344.6 ps) to
``capture_r[140]``, whose clock passed ``u_store_gate/u_icg`` (ICGx1):

::

     40.6   265.5  205.2  278.1 ^ u_factor_store/u_store_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
      2.1    14.1  109.6  387.7 ^ clkbuf_0_u_factor_store/store_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
                              -127.1   slack (VIOLATED)

The gate of design review row 42 kept the RTL's ICGx1 (clock gates are on
the don't-use list, and only the macros' gates were sized) and drove 40.6
fF of wire to its tree's root: 634 ps of slew and 349 ps of delay at SS,
262 and 205 ps at FF (``report_slews`` on all 34 gates; the other top
gates read 39 to 56 ps at SS). Its registers came 245.8 ps after the
tree's aim at SS (860.0 against 614.2 ps, FLW-0185).

Run 57: the top's gates sized, hold cells
-----------------------------------------

Run 57 took run 56's placement (RTL of commit 5f64051) through placement
repair and the tree with two changes in ``flow/place_repair.tcl`` and the
flow's setup: every top clock gate with 64 registers or more is sized to
ICGx5 (14 gates; the factor store's has 959 sinks), and the hold cells
``HB1xp67`` to ``HB4xp67`` (RVT), which the platform's ``*xp*`` pattern
bars, are freed for hold repair only. Hold repair takes the buffer of most
delay for its area (``findHoldBuffer`` in the resizer): ``HB4xp67`` gives
33.8 ps at FF for 0.102 um2, ``BUFx2`` 12.8 ps for 0.073 um2 (the Liberty
tables' first entry).

.. list-table::
   :header-rows: 1

   * - Run 57, after the tree
     - Hold buffers
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - gates sized, hold cells (run 57)
     - 3,071
     - -313.2
     - -10.68
     - +0.8
   * - gates sized only (run 57a)
     - 7,216
     - -198.4
     - -4.34
     - +1.6

Before hold repair both read -195.1 ps, on ``u_store_gate/u_icg/ENA``:
the gate's enable came from the grant, which is formed from the lanes'
``done_valid`` and ``done_ctx`` (about 908 ps after the edge at SS), while
the gate's clock pin sits about 470 ps ahead of its registers. The next
worst were ``capture_r`` data inputs (-161.7 ps) through the grant's
fan-out to 378 bits. Design review row 43 answers both: the gate is
enabled by ``take_valid`` and the result multiplexer selects by
``take_select``, registers equal to the grant in every take cycle under
``result_in_turn`` (assertion ``take_select_is_grant``).

Run 58: the take select
-----------------------

Run 58 is the RTL of row 43 from synthesis (36,400 cells, 401 fewer than
run 56: the grant's fan-out buffers). After the tree's setup repair setup
read +0.15 ps (TNS 0). Hold repair then decides the rest:

.. list-table::
   :header-rows: 1

   * - Run 58, after the tree
     - Hold buffers
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - hold cells, one pass that may break setup (run 58)
     - 3,199
     - -123.2
     - -10.28
     - +6.3
   * - plain buffers (run 58a)
     - 7,291
     - -78.6
     - -0.58
     - +7.3
   * - hold cells in a pass that keeps setup, then plain buffers that may
       break it (run 58b)
     - 3,202 and 13
     - -89.9
     - -1.07
     - +6.3

A path a few ps short of hold takes a whole hold cell (``HB4xp67``: about
34 ps at FF, 67 ps at SS), so one pass of hold cells broke setup on the
paths tight at both corners. The two-pass form (``flow/cts.tcl``) stands.

Run 58b's global route had no overflow (35.03% usage, 25 extra rounds;
50,631 nets against run 56's 57,644). Setup repair on the route took
-333.9 to -248.6 ps, and after the trim on the route (lanes two or three
buffers later, the free registers' mean at 751.2 ps against the tree's aim
of 612.4 ps) the stage ended at setup -351.0 ps (TNS -23.0 ns) and hold
-266.6 ps. The hold path, read on the route's parasitics:

::

   16.1   32.5 ^ clock_root_gates/Y (BUFx12f_ASAP7_75t_L)
   21.1   53.5 ^ max_length17801/Y (BUFx16f_ASAP7_75t_SL)
   27.8   81.3 ^ wire17799/Y (BUFx16f_ASAP7_75t_SL)
  246.0  327.3 ^ u_factor_store/u_store_gate/u_icg/GCLK (ICGx5_ASAP7_75t_R)
  184.8  512.1 ^ clkbuf_0_u_factor_store/store_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
        -266.6   slack (VIOLATED)

The same two stages read 291.5 and 202.5 ps at SS: wire, which hardly
speeds up at FF, against the lanes' outputs, which do (245.5 ps at FF from
the lane's clock pin, 678.7 ps at SS). The gate stood at (141.6, 92.1) um,
its tree's root at (34.0, 206.0) and its feed at (33.8, 191.4): the tree
builder put the root at the west end of the sinks' region, away from the
gate. Run 58b was stopped in its first detailed route.

Run 59: gates beside their roots
--------------------------------

In run 59 the tree stage places each top gate whose output drives one
tree buffer beside that buffer (``flow/cts.tcl``, FLW-0259; 20 gates, the
factor store's moved 13.2 um). After the tree: 2,848 and 7 hold buffers,
setup -116.6 ps (TNS -1.58 ns, the worst now in ``u_ingest``), hold
+7.3 ps.

Its global route had no overflow (34.35% usage). Setup after the repair
on the route read -53.2 ps, and the trim on the route brought the free
registers' aims within 35 ps of each other (mean 620 ps). After the final
full route the stage ended at setup -300.5 ps (TNS -35.3 ns) and hold
-251.8 ps: the tree net ``clknet_3_2_0_clk``, from ``clkbuf_3_2_0_clk``
at (33.2, 204.7) um to ``wire17779`` at (129, 92) um, had 266 of its 298
guides on M2 and M3, and took 355 ps at FF and 394 ps at SS; the other
tree nets that reach over the core lay mostly on M4 and above. The global
router keeps only non-leaf clock nets to the clock layers (M4 to M7), and
a tree net with one register's clock pin on it counts as a leaf, so a
leaf net with a long branch to a repair buffer is routed as a signal.
Whether that was this net's case was not read before the machine was
replaced.

The first detailed route (three rounds) went 18,352, 3,505 and 2,605
violations. The routed ECO's repair session read setup -372.4 ps and hold
-171.1 ps on that route's extraction; it split 8 clock leaves, set the
617 port registers about their mean (614.2 ps), repaired setup to
-104.9 ps (280 endpoints) and left hold at -140.1 ps (TNS -2.06 ns) after
1,131 hold cells, for 3,028 changed nets. Its route session was running
when the machine was shut down and the build folder was lost with it, so
run 59 has no final route or sign-off.

The routed ECO's whole global route (run 56e)
---------------------------------------------

Run 56's routed ECO stopped in its incremental global route after about
an hour. Its repair session was run again on run 56's first route with
hold cells (run 56e): 2,101 hold buffers against 5,020, hold -82.2 ps
left (setup bound), 5,185 changed nets. The route session's whole global
route of that placement (``eco_full_global_route``) kept 248 overflows
after two rounds of 40 extra iterations (M4 54, M6 53, M3 44, M5 42, M7 31, M2 24) and
stopped (GRT-0116). Every overflow lay at x 20 to 40 um, y 200 to 250
um, beside the lanes' pin edge, on the lanes' ``done_r`` nets and the
factor store's capture and packing nets: the ECO's buffers beside the
lanes' outputs.
