The top on the RTL of design review rows 33 to 36
=================================================

Run 46's setup misses fell into groups that the RTL set (run record of the
top's route): the read gather into ``det_data``, the BIST address bus
across the die, ``s_axis_tuser`` into the ingest's clock gate and the
scheduler's load registers into the four lanes. Design review rows 33 to 36
change those four places. The bench passes (13 of 13 items, read latency 4,
32 cycles a tone), and so do coverage and mutants. Synthesis gives 36,394
cells and 41,626 um2 with the macros, against 33,968 and 41,333 um2 on
run 32's RTL. The added cells are kept copies: 13 x 8 gather selects,
3 x 8 BIST address bits, a second write word of 256 bits, four sets of 133
load registers, and the 512 ORs that merge each row's two chains.

Runs 51 and 52 start from this RTL with the flow of commit 3a526a5: the
lanes' early views for hold, a 30% slew margin in the global route's
design repair, and a full route of every net at the end of that stage.
Placement and the tree read run 38's lane views with early views written
from run 38's database. The route and everything after it read run 49's,
whose abstract LEF is the same as run 38's. Run 51's hold buffer limit
(20%) and run 52's global route without repair are now the top's settings
(``hold_buffer_percent``, ``route_repair``).

Placement and tree (run 51)
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 45 (RTL of row 31)
     - Run 51
   * - placement, before setup repair
     - -469.2 ps, TNS -55.9 ns
     - -301.5 ps, TNS -12.9 ns (158 endpoints)
   * - placement, after setup repair
     - -123.8 ps, TNS -12.9 ns
     - +0.4 ps, no endpoint failing
   * - tree, hold buffers
     - 5,859
     - 7,719 (limit raised from 12% to 20% of the instances)
   * - tree, after hold repair
     - setup -57.3 ps, hold +3.0 ps
     - setup -117.8 ps, hold +1.8 ps

With the limit at 12%, the tree stage stopped at the buffer limit
(RSZ-0060 after 6,229 buffers, hold -65.9 ps on
``u_read_port/port_addr[5]``). Hold before repair was -155.7 ps on 2,849
endpoints. The early views make the lanes' outputs fast, as flat timing
found them, and each lane's own load registers now need their own hold
buffers. After the hold buffers, the worst setup paths end at the macros'
address and write data pins (``g_macro[12]`` ``addr_in[6]``, the history
macro's ``wd_in``), which need 50 ps of hold.

Global route (run 51)
---------------------

The first route has no overflow at 36.0% usage. Design repair with the
30% slew margin found 1,148 slew misses and put 1,648 buffers on 924 nets
(run 47, without the margin: 167 buffers). Setup on the route's
parasitics was then -367.9 ps on 760 endpoints, and setup repair reached
-213.0 ps on 197 (TNS -4.8 ns). The worst paths end at the two write
word registers: the packing logic sits in the west region, each copy
stands toward its macro row, and the last wire into the register's D pin
carries 40 fF with 350 ps of slew (115 ps of wire and a 58 ps setup time
on ``write_word[28]`` at the tree). Hold repair then found 1,812
endpoints at -167.1 ps (TNS -71.3 ns), most of them macros' write data
pins, and had not finished its first pass after about 95 minutes. Run 51
was stopped there, so that run 52 could reach detailed route in the
session.

Run 52: to detailed route without repair on the route
----------------------------------------------------

Run 52 takes run 51's tree and runs the global-route stage with
``ROUTE_REPAIR=0``: the first route, design repair with the slew margin
(1,625 buffers on 907 nets), the trim on the route and the full route of
every net, with no setup or hold repair. It uses run 49's lane views. The
final full route has no overflow (35.8% usage), so this is the first top
on the fixed outline routed from the flow's own floorplan with no trial
script. On the route's parasitics setup is -353.6 ps (TNS -34.5 ns) and
hold -87.7 ps.

The worst paths on that route show where the time goes:

- ``u_factor_store/g_macro[6].u_sram/bist_fail`` into
  ``u_mbist/mbist_pass`` (-353.6 ps): the fail flags cross the die to the
  controller in the south-west corner in one cycle, through a chain of
  BUFx16f repeaters of which single stages take 90 to 190 ps on 26 to 46 fF;
- ``g_macro[7].u_sram/gather_select_q[6]`` into ``det_data[207]``
  (-258.7 ps): the launch register's clock arrives at 750.1 ps, 190 ps
  after the capture register's 559.9 ps, since the wrapper's registers sit
  on the macro's gated branch, which the tree aims late for the macro;
  the data path itself takes 1,023 ps over F7 to F9 and the south row's
  merge;
- ``u_mbist/bist_data`` into ``write_word[17]`` (-278.7 ps): the BIST data
  from the south-west corner through the write register's multiplexer,
  with 365 ps in the last three wire repeaters;
- the macros' address pins (``g_macro[7]`` ``addr_in[2]``, -238.5 ps).

Hold misses (-87.7 ps at ``u_core_cfg/events_pending``, -73.7 ps at the
history wrapper's ``bist_addr_q``) are left for the ECO, since the stage
did not repair them.

Detailed route took 41 min 47 s at 12 threads, to no violation after
the twelfth round (19,763 after the first, then 4,703, 3,929, 624, 221,
120, 36, 36, 1, 1, 1 and none). On the flow's extraction of the routed
top, setup was -470.0 ps (TNS -108.0 ns) and hold -94.1 ps. The ECO's
2,498 threshold-voltage swaps (167 given back by the hold guard) took
setup to -328.7 ps and TNS to -37.8 ns.

``signoff run signoff/sqrd.toml --record`` (12 jobs, 22 min) is SIGNOFF
OPEN, with 26 checks passing. Routing, DRC, LVS, IR (1.06%), the macros,
the constraints, the goals and now ``levels`` (the lane's run 49 passes)
pass. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 46 (RTL of row 31)
     - Run 52
   * - setup, SS
     - -181.2 ps, 255 endpoints
     - -328.7 ps, 724 endpoints (BIST data into the write word, the
       read port's address and enables into the macros, the BIST fail
       flags into ``mbist_pass``)
   * - hold
     - -14.9 ps at FF, 6 endpoints
     - -94.1 ps at FF, 679 endpoints; -48.2 ps at SS
   * - port skew, SS
     - 84.9 ps, 4 of 610
     - 182.2 ps, 19 of 610 (``u_read_port/port_addr[5]``)
   * - clock slew, TT
     - 120.2 ps, 9 pins
     - 87.6 ps, 16 pins (``u_ingest/hist_wdata``)
   * - signal slew, SS
     - 349 pins, worst 525.7 ps
     - 58 pins, worst 550.5 ps

The read gather, the per-lane loads and the ingest's gate no longer lead
the list, and ``det_data`` is not among the five worst endpoints. The
run is nevertheless worse than run 46 overall, for three reasons that the
records show. Run 52 had no setup or hold repair on the route. The early
lane views ask for more hold buffers (7,719 at the tree against 5,859 in
run 45), and those on the macros' address and data pins cost setup. And
the paths that cross the die in one cycle (the BIST data, fail flags and
address, and the read port's address into the far macros) remain, with
the wrappers' registers on the macros' late branches of the tree.

The routed ECO on the top
-------------------------

Run 48's crash was read on a copy of run 46's ECO database. With jemalloc
preloaded, as the flow runs, and the flow's own extraction in the ECO
session, a walk of every signal wire after each repair found the wires
intact after design and setup repair (52,660 nets, 592,999 vias, all
technology vias), and a wire that no longer decoded after hold repair
(``Signal 11`` in ``odb::dbTechLayer::getName``, on nets that the ECO had
not touched, a different one on each run). Without jemalloc the same
session ran through ``global_route -end_incremental`` with no damaged
wire, and with the parasitics read from a SPEF rather than extracted the
wires stayed intact under jemalloc, but ``detailed_placement`` then did
not finish in 15 minutes. The freed wire is a fault in the tools, not in
the database, and neither workaround has run to a routed result, so the
top's routed ECO stays out of the flow.

Outcome and next steps
----------------------

The RTL changes remove the groups they were made for, and run 52 is the
first top routed from the flow's own floorplan with no trial script.
Setup, hold, port skew and slew are open. The next changes follow from
the paths above: registers or a second cycle on the BIST paths that cross
the die (the fail flags, the data and the result), the wrappers' gather
select and BIST registers on the register tree rather than behind the
macro's late clock, the read port's address and enables copied toward
the two macro rows, the history copy of the BIST address cut to six bits
(its top two kept bits drive nothing, RSZ-0104), and hold repair on the
route that keeps up with the early views (run 51 did not finish its
first pass in 95 minutes).
