Outline on its side and routability-driven placement
=====================================================

Run 07 left 619,046 global-route overflows on the 360 x 520 um trial
outline, 98% of them on the vertical layers (M3 at 87%, M5 at 76%) while
the horizontal layers stayed near half full (M2 54%, M4 49%, M6 34%). Its
congestion report put the overflow in the middle of the band, on nets of
the lanes' register files, the scheduler and sort, the read port and the
CORDIC stages. A tall outline makes the band's connections run mostly
north and south, so vertical use goes with the height over the width. We
turned the outline on its side (520 x 360 um, the same area and macro rows)
and judged four placements of the RTL of commit ed97f14 by a quick global
route (``flow/congestion.tcl``, five repair rounds) on the repaired,
legalised database.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Global placement
     - Placement end
     - Placed WNS / TNS (ps)
     - Quick global route
   * - 08
     - 520 x 360
     - timing-driven, density 0.40
     - reverted to 0.212 overflow
     - -158 / -107,787
     - stopped, GRT-0228 (edge usage 65535)
   * - 09
     - 520 x 360
     - timing- and routability-driven, density 0.40
     - reverted to 0.208 overflow
     - -140 / -112,393
     - 21,853 overflows, M3 at 55.2%
   * - 10
     - 600 x 420
     - as run 09, no revert on divergence
     - converged
     - -587 / -222,110
     - 25,078 overflows, M3 at 42.1%
   * - 11
     - 520 x 360
     - timing-driven, no revert on divergence
     - stopped, GPL-0307
     - not reached
     - not reached

Run 09's route, against run 07's on the stitched database (which still had
the unbuffered scan enable and clock):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3947568       1711924           43.37%             3 /  1 / 614
   M3             5171187       2851974           55.15%             1 /  6 / 13440
   M4             3974119       1477773           37.18%             3 /  1 / 846
   M5             4219315       2239844           53.09%             1 /  3 / 4839
   M6             2839109        879654           30.98%             3 /  1 / 457
   M7             3074545       1002308           32.60%             0 /  3 / 1657
   Total         23225843       10163477           43.76%            11 / 15 / 21853
   [INFO GRT-0018] Total wirelength: 6583180 um

Vertical and horizontal use came closer (M3 55% and M2 43%, against 87%
and 54%), and the wire fell from 9.40 to 6.58 mm. The two routes ran on
different stages, so the overflow counts are not a like-for-like figure.
The larger outline of run 10 did not help: its cells spread over 32% of a
larger core, timing lost 450 ps, and the overflow stayed where the band's
logic is densest. So the overflow follows local crowding in the lanes, not
the total area.

Global placement diverged in every run at low density. Runs 08 and 09
reverted to a snapshot with about 21% of cell area still overlapping (the
same happened in run 07, at 0.211), and legalisation then moved cells up to
100 um. With the revert turned off, run 11 stopped with GPL-0307 and run
10 finished. The flow keeps routability-driven placement at density 0.40
(run 09). The divergence is open.

Macro clock gates
-----------------

The fourteen macro clock gates drive the macros' clock pins, which sit at
the far end of each pin edge, about 85 um from the band. As ICGx1 they gave
600 ps of slew, so the macros were clocked about 470 ps late, and hold
repair padded every macro input with up to 21 buffers (724 ps). Sized to
ICGx5 before repair (``flow/place_repair.tcl``), run 09's clock report
after the tree and hold repair reads:

::

   clock  sinks         pins    min_ps   mean_ps    max_ps   skew_ps
   clk    registers    28902     496.0     635.3     783.1     287.1
   clk    macros          14     601.8     657.9     707.0     105.2
   pclk   registers       92      95.8     145.3     187.5      91.7
   tck    registers       91     180.2     190.2     265.4      85.3

.. list-table::
   :header-rows: 1

   * - After the tree and hold repair
     - Run 06 (ICGx1, 360 x 520)
     - Run 09 (ICGx5, 520 x 360)
   * - setup WNS / TNS
     - -253 / -211,993 ps
     - -272 / -286,461 ps
   * - hold WNS
     - -230 ps
     - -134 ps
   * - hold buffers
     - 18,326
     - 19,912
   * - clk at registers
     - 531 to 1,006 ps
     - 496 to 783 ps
   * - clk at macros
     - 794 to 1,002 ps
     - 602 to 707 ps

The worst setup endpoints of run 09 are now the enables of lane 3's
register-file word gates (-272 ps), which must arrive before the gate's
own clock, early at the leaf level, from registers on late gated branches.
The worst hold endpoints are scan inputs in the lanes' gain stage (-134
ps) and of the factor store's write word (-123 ps), where hold repair
stopped with RSZ-0064. No setup repair has run on either run.

Early sign-off
--------------

``signoff run signoff/sqrd.toml --early 3_place.odb -j 4`` on run
09's placed database passed lock, placement (taps, 312,262 cells), sdc,
constrained and exceptions in about 15 minutes:

::

   PASS  constrained  26 of 26 items passed, 880 s
   PASS  sdc          31 of 31 items passed, 882 s
   SIGNOFF PARTIAL sqrd (not signed off): 5 passed

After the tree
--------------

A five-round quick global route of run 09 after the tree and hold repair
left 17,383 overflows, again mostly on M3:

::

   M2             3948015       1738368           44.03%             2 /  1 / 263
   M3             5171187       2738638           52.96%             0 /  6 / 11655
   M5             4219315       2081585           49.33%             0 /  3 / 3438
   M7             3074545        972925           31.64%             0 /  3 / 1263

An analysis of run 09's tree database found these next steps, in order of
measured or expected gain:

- ``load_index`` in the scheduler is launched from a gated branch and
  decoded by every lane into its word-gate enables. Rewired in memory to the
  free clock, the worst setup went from -272 to -143 ps (not legalised).
- Hold repair stopped on its pass limit with 9,668 failing endpoints. One
  more round in memory left 17 slow-corner and 115 fast-corner misses, so
  ``flow/cts.tcl`` needs ``-max_passes`` above the endpoint count.
- The scan chains hop between free and gated branches, which sets the
  worst hold endpoints (-134 ps).
- Placement with ``-max_phi_coef 1.03`` converged without divergence at
  density 0.40 (793 iterations), but its repair left a slew miss in one
  macro wrapper (WNS -837 ps), so it is not in the flow yet.

Not run
-------

No detailed route, fill, GDS or full sign-off run. The full global route
after the tree (``flow/global_route.tcl``, 40 repair rounds) had reached
round 12 in about two hours when this record was written.
