lane-01: first placement of the lane
====================================

The lane at commit 18d6a93 was synthesized and placed through detailed placement with ``make place-lane``. The
floorplan script sized the core from the netlist: 3,394.9 um2 of cells with the scan flops counted at their scan size,
84 um2 of taps and 2,340.8 um2 of macros gave a core of 104.544 x 86.400 um (320 rows) and an outline of 105.624 x
87.480 um. The width follows from a spine of 43.74 um in the 2:1 top.

::

   lane sizing: cells 3394.9 um2, taps 84.0 um2, macros 2340.8 um2
   lane sizing: core 104.544 x 86.400 um (320 rows), die 105.624 x 87.480 um
   scan swap: 4489 flops replaced
   scan chain 0 on core_clk: 2245 flops
   scan chain 1 on core_clk: 2244 flops
   placed cells 24625, cell area 3552.3 um2, macro area 2340.8 um2, core 9032.6 um2
   utilization 53.1 % of the core less the macros, 55.3 % of the rows
   worst slack max 65.11
   worst slack min 13.57

The worst setup path runs through the coder's byte output (``u_coder.u_byte_out.code[26]``). Utilization after port
buffers and repair is 53.1% against the 52% of the sizing, which the rule allows for.

The placement check finds one fault, which stands:

::

   Warning: There are 2 unconstrained endpoints.
     u_recorder.rec_plane[0]$_SDFFE_PP0P_/SI
     u_tile_store.magnitude_or[0][3]$_SDFFE_PP0P_/SI

These are the first scan inputs of the two chains. In function the constraints bound ``scan_in`` by
``set_max_delay`` alone, and a port without an input delay launches no timed path, so the first flop's scan input has
no constrained path. The fix belongs to the constraints (an input delay on ``scan_in`` in function, or the ports under
case analysis), and ``make ci-flow`` fails until it lands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 22,194
   * - placed cells
     - 24,625
   * - WNS, TNS, hold
     - +65.1 ps, 0, +13.6 ps
   * - global placement overflow
     - 0.0997

Not checked: clock tree, routing, DRC, the fast corner, the shift mode.
