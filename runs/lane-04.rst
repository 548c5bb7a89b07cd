lane-04: register file inside the core, denser M5 straps, and a whole sign-off that passes
=========================================================================================

The CI placement check failed on the lane at global placement, because the snap of the register file to its pins'
tracks put its top edge 0.04 um above the core (``CHECK FAILED macro u_pass_state.u_macro lies outside the core``).
The register file now stands one row lower (commit 74239bb). The lane was rebuilt with ``make views-lane`` from a clean
clone and signed off whole. The first sign-off of that layout failed the lane's share of the supply drop:

::

   FAIL  ir           1 of 2 items passed, 1376 s
           fail drop/VDD: 0.72971 % (at most 0.5), 5.11 mV at u_pass_state.u_macro_rclk_clock_buffer (45.252, 87.21)

The register file's read-clock buffer stands in the channel at its pin edge, between two core M5 straps 5.4 um apart,
and its current reaches the M6 straps through the M2 rails and one M5 strap. The core's M5 straps now come every 2.7 um
(commit 11464d6). With them the drop is 0.37% (2.59 mV), and the second whole sign-off passes:

::

   PASS  ir           2 of 2 items passed, 1144 s
   SIGNOFF PASS ebc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The run was made in a clone outside the project's folder, where the locked limits cannot be compared, so ``lock`` reads
not applicable there; in the project ``signoff lock`` passes. The figures were recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-03
     - lane-04
   * - setup slack (SS, worst mode)
     - +60.8 ps
     - +91.3 ps
   * - hold slack (worst mode and corner)
     - +8.1 ps
     - +10.3 ps (func, FF)
   * - IR drop VDD
     - 0.468%
     - 0.370%
   * - clock skew (the command's measure)
     - not recorded
     - 11.8 ps, latency 176.4 ps
   * - power (workload, typical)
     - 33.9 mW
     - 34.0 mW
   * - placed cells
     - not recorded
     - 26,287
   * - router and DRC markers
     - 0
     - 0

The routed lane is in ``lane-04.png``. Not checked here: the top with these views. The top's runs so far use the lane of
lane-03, whose register file sits 0.27 um higher and whose M5 straps are 5.4 um apart; its outline, pins and timing
views differ only by the figures above, but its GDS is not the one that lane-04 signed off.

After the step FIFO's depth assertion moved from the RTL to the lane testbench (commit cb194d8, which the top's gate
simulation called for), the lane was signed off whole once more on the same layout, since its netlist is unchanged:

::

   SIGNOFF PASS ebc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
