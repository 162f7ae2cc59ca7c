Top clock tree on the fixed outline
===================================

Run 22's tree stage did not finish: hold before repair stood at -252 to
-269 ps on 1,344 to 1,481 endpoints, and hold repair stopped at the flow's
buffer limit (RSZ-0060). This record reads why, from probes on run 22's
placement (run 27, lane views of run 19 after its tree) and on the fifth
attempt's placement (run 29, lane views of run 26 after its tree). Each
probe is the flow's tree stage up to hold repair, with the database saved
there and the hold misses grouped by the units of their start and end
points.

Causes found
------------

- Macro clock gates. The flow aimed each macro's clock gate at the
  registers' mean less 220 ps, the gate-to-macro latency of the trial top.
  On the fixed outline the gate stands in the pin channel beside its macro,
  and the latency measured 72 to 165 ps (run 22's tree), so the macros were
  clocked 90 to 220 ps ahead of the registers. The history macro's read
  data into the scheduler missed hold by up to 250 ps.
- The top's own clock gates. Of its 18 clock gates outside the macro
  wrappers, 15 put their registers (1,987 in all, 11 to 346 a gate) 90 to
  200 ps after the registers' mean, since the tree builder balances a
  gate's clock pin as a plain sink and its branch comes on top. The ingest's
  history write data (``u_ingest/hist_wdata``) was captured at up to 892 ps
  against a mean of 618 ps.
- The lanes. Fed from their own root beside the clock port, the lanes' clock
  pins arrive at 228 to 267 ps, so their registers sit at about 614 ps
  (lane views of run 26, 363 ps inside the lane), while the top's free
  registers are at about 330 to 500 ps. Balancing the top's registers at
  the lane ports to the lanes' mean then leaves them up to 300 ps after
  their neighbours in the scheduler (``u_sched/start_tag`` captured at 625
  ps from ``u_sched/queue_head`` launched at about 340 ps).

Probes
------

The flow now takes each macro gate's latency as 110 ps and the lane's as
363 ps (run 26). Three procedures were written for the rest, and are off
in the flow (``early_gate_trim``): the top's clock gates with at least
eight registers move to a root of their own (``clk_gates``), the register
tree gets a chain of buffers between the clock port and its root until its
mean meets the lanes' mean, and every early gate (macro or the top's) gets
buffers ahead of it until its registers meet the free registers' mean.

.. list-table::
   :header-rows: 1

   * - Probe
     - Placement
     - Early gates after the trim
     - Hold before repair (ps)
     - Worst hold groups (endpoints)
   * - run 22, flow
     - run 22
     - macros 152 to 342 ps against an aim of 276 ps
     - -269.4
     - scheduler start and load registers, ingest history data
   * - 27, macro gates trimmed
     - run 22
     - macros 378 to 514 ps against 515 ps
     - -280.9
     - u_sched to u_sched 348, s_axis_tdata to u_ingest 256, store 200
   * - 27, and the register tree delayed to the lanes
     - run 22
     - macros 594 to 616 ps against 618 ps
     - -270.5
     - store 359, u_sched 340, u_history to u_sched 256, s_axis_tdata 256
   * - 29, all three
     - run 28a's floorplan, run 26's lane
     - every early gate within 25 ps of the free registers' mean
     - -365.6
     - u_sched 388, u_mbist to the wrappers' BIST registers 107,
       s_axis_tdata to u_ingest 84

In run 29 the worst misses moved to the wrappers' BIST registers, clocked
at about 788 ps against the MBIST controller's 420 ps, and the scheduler's
own paths. Why the wrappers' registers in the pin channels are that late
was not read. The register tree's delay chain also showed a measurement
fault: after ``insert_buffer``, the same session read the chain at about 8
ps a buffer, where a new session on the saved tree read 25 ps, so the first
run 29 probe delayed the tree by 34 buffers and put 1,458 registers past
1,000 ps. The chain is now sized from the setting (25 ps a buffer at the
slow corner) without measuring it again.

Run 29's tree read again (run 31)
---------------------------------

A new session on run 29's saved tree, before hold repair, read the free
registers at about 770 ps and the gated ones at about 405 ps (for example
``clkbuf_0_clk`` at 386.3 ps behind the 11-buffer chain, and the history
wrapper's ``bist_sel_q`` at 772.1 ps). The same tree read 327.7 ps for the
free registers and 84.3 ps at ``clkbuf_0_clk`` before the chain, in the
building session and in a new one alike, so the fault is the chain: after
``insert_buffer`` on the clock port's net the building session read its 11
buffers as 96 ps, where they are 270 ps. The trim then aimed every gate at
a mean that was 350 ps too early. The register tree itself also spreads:
below its root the free registers arrive 250 to 470 ps later, with a
113.1 ps stage on a 26.8 fF trunk (``clkbuf_1_0_1_clk``) toward the
history macro on the bottom edge.

Tree alignment (runs 31 and 32)
-------------------------------

Every register on ``clk`` is now aimed at one arrival, the lanes' mean
register arrival, which the lanes' port budgets count from
(``align_tree`` in the flow's early clocks, ``tree_alignment``). The
early lanes get buffers ahead of their clock pins up to the latest lane;
a chain between the clock port and the register tree's root brings the
tree's late leaves (90% of the free registers before them) to the aim;
each early leaf net gets a chain ahead of its registers, sized from the
last pass's delay a buffer; and each early gate gets a chain ahead of its
clock pin. Every buffer goes in through the database, and the placement is
legalized before each reading.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Registers on clk after alignment
     - Hold before repair (ps)
     - After hold repair
   * - 31a
     - run 29's
     - gated registers counted as free (their names' brackets escaped in
       the database), 2,962 leaf buffers at one a pass, 485 to 684 ps
     - -252.6
     - 3,803 hold buffers; setup -154.0 ps, hold -19.8 ps read in a new
       session
   * - 31b
     - run 29's
     - 615.4 to 668.6 ps, gates 611 to 645 ps, aim 636.6 ps; 6 chain,
       258 leaf and 385 trim buffers
     - -108.6
     - 3,456 hold buffers; setup -132.2 ps (TNS -12.6 ns, 234 endpoints),
       hold +12.4 ps, read in a new session

On run 31b the lanes' clock pins moved from 264 to 282 ps to 239 to 256
ps through the later steps, since the chain took the register tree's
root off the clock port's own net, so the lanes' registers stand about
25 ps before the aim. Of the 234 setup misses, 162 are macro read data into
``u_read_port/det_data`` and 43 are ``u_factor_store/write_active`` into
the macros' address pins, through one address multiplexer that fanned out
over the die (-132.2 ps). The factor store now gives each macro's address
its own write select (design review row 31).

Runs 32 to 35 are on the RTL of that row, placed on run 26's routed lane
views (placement -129.3 ps, ideal clocks, mostly the read gather into
``det_data``).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Hold before repair (ps)
     - After repair
   * - 32
     - alignment as 31b; registers 595.0 to 649.7 ps, aim 613.3 ps
     - -122.2
     - 3,050 hold buffers; setup -126.2 ps on ``det_data`` (read gather
       from macro 0, whose clock pin had 208 ps of slew behind its gate's
       85 um of wire), hold +7.5 ps
   * - 33
     - a BUFx12f at each macro's clock pin; each macro's clock moved by
       half its input and output setup difference (``skew_macros``), on the
       slacks before repair
     - -122.2
     - 5,018 hold buffers; setup -113.8 ps, TNS -6.2 ns; 92 of 131
       ``det_data`` misses start at the wrappers' ``gather_select_q``, the
       rest at macro read data
   * - 35
     - and the macros moved again on the slacks after setup repair, and
       the read port's output gate aimed 35 ps after the mean, within
       sign-off's 50.9 ps port skew (its ``det_data`` registers had
       363.9 ps of setup to the ports)
     - -121.5
     - 4,825 hold buffers; setup -58.5 ps (TNS -233 ps before hold
       repair), hold +7.1 ps; worst paths ``u_sched/load_ctx`` into lanes 2
       and 3 (-58.5, -50.9 ps), a macro address (-46.4 ps), ``det_data``
       (-36.3 ps)

Run 35's global route on that tree kept 95 overflows after the flow's 40
rounds (M6 39, M4 18, M5 17, M7 11, M3 6, M2 4; 41.3% of the tracks in
use), where run 28a's placement without the tree had kept 3, so the stage
stopped and the routes were not saved. The tree and its repairs add about
1,000 clock buffers and 4,825 hold buffers to the top's 34,000 cells. Where
the overflows lie was not read.

Run 33's slacks before and after setup repair differed by up to 150 ps at
a macro's inputs (macro 0: -146.3 ps before, -11.1 ps after), which is why
run 35 moves the macros a second time. The tree stage of the fixed outline
now finishes; its figures come from the flow's placement parasitics, and
the lanes' views of run 26 behind them were written with the flow's old
extraction (see the lane ECO record).
