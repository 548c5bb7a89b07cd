Runs
====

Each row is one run of the layout flow that decided something. Timing is at the slow corner (SS) with 5% OCV derates,
38 ps setup uncertainty, ideal clocks and the placer's wire estimate, with scan flops and clock gates in. The top is
timed with the lane's early Liberty view, so its figures are estimates. Overflow is that of global routing where it
was run. The lane from lane-02 on is routed, with propagated clocks and extracted wires, and its hold is the worst of
both corners. So is the top from top-05 on, timed with the routed lane's views.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`lane-01`
     - 2026-12-25
     - 18d6a93
     - detailed placement
     - +65.1
     - 0
     - +13.6
     - not run
     - not run
     - die 105.624 x 87.480 um, cells 3,552 um2 (53.1%)
   * - :doc:`lane-02`
     - 2026-12-25
     - 6133d23
     - GDS and sign-off
     - +66.9
     - 0
     - +11.7 (sign-off -51.4 in shift)
     - 0
     - 0
     - die 107.622 x 90.180 um
   * - :doc:`lane-03`
     - 2026-12-25
     - 39a406d
     - GDS and sign-off
     - +58.5
     - 0
     - +8.1
     - 0
     - 0
     - die 108.324 x 90.180 um
   * - :doc:`lane-04`
     - 2026-12-25
     - 11464d6
     - GDS and sign-off (SIGNOFF PASS)
     - +91.3
     - 0
     - +10.3
     - 0
     - 0
     - die 108.324 x 90.180 um
   * - :doc:`lane-05`
     - 2026-12-25
     - 1494e90
     - GDS (top stopped at its floorplan)
     - +29.3
     - 0
     - +10.4
     - not read
     - not run
     - die 109.134 x 91.260 um, over the locked area
   * - :doc:`lane-06`
     - 2026-12-25
     - b6a2b1c
     - detailed placement
     - +94.7
     - 0
     - +13.5
     - not run
     - not run
     - die 108.324 x 90.180 um, cells 3,831 um2 (53.1%)
   * - :doc:`top-01`
     - 2026-12-25
     - 18d6a93
     - global placement (detailed placement failed)
     - -1,430 (placer)
     - not reported
     - not reported
     - not run
     - not run
     - die 454.680 x 227.340 um
   * - :doc:`top-02`
     - 2026-12-25
     - 18d6a93
     - detailed placement; narrowed outline globally routed
     - -1,938.0
     - -2,099,744
     - +39.3
     - 1,846,471 tracks (narrowed)
     - not run
     - die 461.160 x 230.580 um, spine cells 7,252 um2
   * - :doc:`top-03`
     - 2026-12-25
     - 18d6a93
     - detailed placement; narrowed outline globally routed
     - -888.6
     - -564,773
     - +39.7
     - 133,278 tracks (narrowed)
     - not run
     - die 461.160 x 230.580 um, spine cells 6,823 um2
   * - :doc:`top-04`
     - 2026-12-25
     - ac683d0
     - detailed placement; narrowed outline globally routed
     - +93.6
     - 0
     - +37.1
     - 2,085 tracks over the router's reserve, none over the tracks (narrowed)
     - not run
     - die 473.040 x 236.520 um, spine cells 5,846 um2
   * - :doc:`top-05`
     - 2026-12-25
     - 47fe92c
     - GDS and sign-off (base)
     - +100.4
     - 0
     - +7.7
     - 926 tracks over the router's reserve, none over the tracks
     - 0 router markers
     - die 473.040 x 236.520 um
   * - :doc:`top-06`
     - 2026-12-25
     - 5d624ec
     - GDS (narrowed)
     - -163.2
     - not reported
     - -10.4
     - 12,889 tracks over the router's reserve, none over the tracks
     - 0 router markers
     - die 473.040 x 219.780 um
   * - :doc:`eco-01`
     - 2026-12-25
     - a2b257d
     - ECO on the routed narrowed outline of top-06
     - -78.4 (-163.2 before)
     - not reported
     - +5.0 (-10.4 before)
     - 8,976 tracks over the router's reserve, none over the tracks
     - 0 router markers
     - die 473.040 x 219.780 um, 1,300 cells added and 569 resized
   * - :doc:`top-07`
     - 2026-12-25
     - 679a57e
     - GDS (both outlines), sign-off (narrowed)
     - +52.4 base, +26.8 narrowed
     - 0
     - +10.0 base, +10.6 narrowed
     - 13 base, 1,486 narrowed
     - 0 router markers
     - die 473.040 x 236.520 um and 473.040 x 219.780 um
   * - :doc:`top-08`
     - 2026-12-25
     - 1a6cdd0
     - GDS and sign-off (both outlines)
     - +41.8 base, +17.3 narrowed
     - 0
     - +9.9 base, +9.5 narrowed
     - 24 base, 2,488 narrowed
     - 0 router markers
     - die 473.040 x 236.520 um and 473.040 x 219.780 um
   * - :doc:`top-09`
     - 2026-12-26
     - e27191a
     - ECO of the routed narrowed outline, GDS and sign-off (both outlines)
     - +41.8 base, +30.7 narrowed
     - 0
     - +9.9 base, +9.5 narrowed
     - not run (182 nets rerouted by the ECO)
     - 0 router markers
     - die 473.040 x 219.780 um, 81 cells resized
   * - :doc:`top-10`
     - 2026-12-27
     - 50967db
     - GDS and sign-off (both outlines), after the link reset repair
     - +61.7 base, +24.2 narrowed
     - 0
     - +10.2 base, +9.4 narrowed
     - 3 base, 1,933 narrowed
     - 0 router markers
     - die 473.040 x 236.520 um and 473.040 x 219.780 um

Cell counts
-----------

The first synthesis of each level at commit 18d6a93 gave the counts below. Placed counts include taps, port buffers
and the placer's repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Placed cells
   * - ``ebc_lane``
     - 22,194 (5 macros and the root clock gate included)
     - 4,489
     - 24,625
   * - ``ebc_top`` without its lanes
     - 39,885
     - 8,855
     - 46,035 (top-03)

With eight lanes the placed total is 8 x 24,625 + 46,035 = 243,035 cells, and 7 x 24,625 + 46,035 = 218,410 with
seven (the top's own count shrinks a little with ``LANES``, which has not been synthesized).

``LANES`` is settled at 8. At the first synthesis eight lanes came nearest 224,000 cells by synthesized count (217,437),
while seven would have come nearer by placed count. Eight lanes are kept because they give the chip's 40 SRAM macros
(five a lane) and the floorplan's two rows of four, and every run is built with them. The reworked
rate controller of :doc:`top-04` then took the top down to 25,710 synthesized cells.

Verification records
--------------------

Runs that decided something outside the layout flow have records of their own: :doc:`power-01` (idle and outage
power of the standard cells) and :doc:`mutants-01` (other draws of the mutant check, and the tests that followed).
