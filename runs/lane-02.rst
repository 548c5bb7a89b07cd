lane-02: the lane from placement to GDS, first sign-off
=======================================================

The lane at commit 6133d23 was taken from placement to GDS with ``make views-lane`` and then signed off whole. The
flow now builds the clock tree from the root gate in BUFx12 cells with the skew bounded at 25 ps, hangs the five
SRAMs' six clock pins on copies of the nearest leaf buffers, sources the constraints again once the tree is built and
repairs at the slow and fast corners with a 10 ps hold margin. Global routing, detailed routing, fill and the GDS
merge follow (the SRAMs have no layout and stay empty cells in the GDS).

The first route failed in global routing's pin access: the macros were placed with exact positions, and 636 of their
M4 pins lay off the tracks. Letting ``place_macro`` snap them fixed that. Detailed routing then left two spacing
markers on M4 where the pins of the upper tile buffer and ring buffer sit next to the corner of the macro below, so
stacked macros now keep a gap of 0.54 um. After that the route closed.

::

   [INFO CTS-0901]  Latency 185.5 - 192.3 ps, skew 6.9 ps, largest slew at a register 37.2 ps, wire 5611 um
   macro clocks: u_pass_state.u_macro/rclk on u_pass_state.u_macro_rclk_clock, a copy of clkbuf_leaf_93__04963_ 4.8 um away
   [INFO RSZ-0032] Inserted 866 hold buffers.
   [INFO GRT-9038] Overflow of the first routes: 3926 tracks on 1280 gcell edges, 484 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.

The worst setup path at the slow corner on extracted wires runs through the coder's interval adder
(``u_coder.forward21`` to ``u_coder.interval[12]``, a chain of 13 full adders) with 66.9 ps to spare.

Sign-off failed on four counts that belong to the layout:

::

   fail hold/shift/SS: -0.051399 ns (at least 0), scan_in[1] to u_recorder.previous_level[1]$_SDFFE_PP1P_/SI
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
   fail drop/VDD: 1.1499 % (at most 0.5), 8.05 mV at u_pass_state.u_macro (39.44, 75.6)
   fail drop/VSS: 1.2067 % (at most 0.5), 8.45 mV at u_pass_state.u_macro (39.44, 75.6)

The scan inputs reach their first flop only when the chains are stitched, after the ports were buffered, so they had
no buffer. The function constraints take the hold check off ``scan_in`` while shift mode keeps it, so the flow never
padded those two paths. The register file draws its 2 mW through the one or two core M5 straps that cross its M4
supply rails.

Fixes (lane-03): the flow buffers unbuffered scan inputs after the tree, times the scan inputs' hold check with the
function constraints, and the macro grid lays M5 straps over every SRAM at a pitch of 1.08 um.

Sign-off also failed on counts that are not the layout's. Every gate-level run with the ``seed2`` and ``ones`` start
states stops at 1 ns on the rate controller's ``first_beat_latency`` assertion (``rtl/top/ebc_rate_ctrl.v``), which
fires before the first reset. The pending rows for the lane's bench and mutants no longer match a failure. No sign-off
record existed yet for the lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-01 (placed)
     - lane-02 (routed)
   * - WNS slow, setup
     - +65.1 ps (estimate)
     - +66.9 ps flow, +74.9 ps sign-off
   * - hold
     - +13.6 ps (estimate)
     - +11.7 ps fast (flow), -51.4 ps shift at SS (sign-off)
   * - die
     - 105.624 x 87.480 um
     - 107.622 x 90.180 um
   * - synthesized cells
     - 22,194
     - 24,018
   * - DRC markers
     - not run
     - 0
   * - IR drop VDD
     - not run
     - 1.15%
   * - power
     - not run
     - 33.99 mW

Not checked here: the shift mode in the flow, and the SRAMs' own layout, which the kit does not have.
