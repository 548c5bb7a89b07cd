Timing constraints
==================

Each level is timed in two modes, function (``func``) and scan shift (``shift``), from one SDC file for each level and
mode in ``constraints/``. Times are in ps and capacitances in fF, as the ASAP7 libraries give them.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
     - Clocks
     - Case analysis
   * - ``ebc_top_func.sdc``
     - ``ebc_top``
     - ``func``
     - ``core_clk`` 1250, ``link_clk`` 2000
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``ebc_top_shift.sdc``
     - ``ebc_top``
     - ``shift``
     - ``core_clk`` 10000, ``link_clk`` 10000
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``ebc_lane_func.sdc``
     - ``ebc_lane``
     - ``func``
     - ``core_clk`` 1250
     - ``scan_en`` = 0
   * - ``ebc_lane_shift.sdc``
     - ``ebc_lane``
     - ``shift``
     - ``core_clk`` 10000
     - ``scan_en`` = 1

Every clock has a setup uncertainty of 38 ps and a hold uncertainty of 8 ps. Cells and nets are derated by 5% early
and late. The SRAM and register file macros have a typical Liberty view only, so the lane derates them by 10%.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF.

Synthesis of the top also reads ``ebc_top_synth.sdc``, which raises the setup uncertainty of ``core_clk`` to 118 ps.
The layout flow and sign-off do not read it. Synthesis builds each path only as fast as its estimate of the layout
needs, and the routed top has come out up to 50 ps below that estimate on the rate controller's decision paths, where
the clock tree's derates and skew weigh most. The extra 80 ps leave the router that much in hand.

Port budgets
------------

Port delays count from the mean clock arrival at the registers of the level. Each file sources the SDC procedures of
the sign-off command (``/opt/signoff/sdc.tcl``) and takes the clock and reference pin from ``at_mean_arrival``, so the
same file serves before the clock tree, with ideal clocks, and after it.

.. list-table:: Top-level budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``, ``coef_tuser``, ``coef_tready``
     - ``core_clk``
     - 500
     - 500
   * - ``status_error``, ``status_busy``, ``status_idle``
     - ``core_clk``
     -
     - 625
   * - ``budget_bytes``, ``budget_valid``, ``budget_ready``
     - ``link_clk``
     - 900
     - 1000
   * - ``pkt_tready``, ``pkt_tdata``, ``pkt_tkeep``, ``pkt_tlast``, ``pkt_tuser``, ``pkt_tvalid``
     - ``link_clk``
     - 900
     - 1000

In ``shift`` the scan pins have 5000 ps on each side. The chains of the lanes and the two top chains are timed against
``core_clk``, and the last chain (``2*LANES+2``) against ``link_clk``. All minimum delays are 0.

The lane budgets follow from the top floorplan. Every lane input is launched by a top register and every lane output
is captured by one, so a path across the lane boundary has the period less the setup uncertainty, 1212 ps, for both
levels together. The top takes 600 ps of an input path for the clock-to-output time of its register and the wire
from the spine, which reaches the farthest lane of a row, and 650 ps of an output path for the wire back to the spine
and the setup time. The lane is left 612 ps behind an input and 562 ps ahead of an output. Because 600 + 650 is more
than 1212, the drain bus from one lane to the next in a row also closes when both lanes meet their budgets.

.. list-table:: Lane budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - all but the scan pins and ``core_clk``
     - ``func``
     - 600
     - 650
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 5500
     - 5500

``clk_en`` is checked at the root clock gate of the lane, which the clock reaches before the lane's tree. Its path in
the lane is therefore shorter than the other inputs' by the insertion delay of the tree, and the top must place the
register that drives it with that in mind. The scan budget of the lane is the top's 5000 ps plus 500 ps for the wire
between the south edge and the lane.

Exceptions
----------

Every exception has its reason in a comment right above it. There are no clock groups and no full false paths, since
either would remove the bound on a crossing.

.. list-table::
   :header-rows: 1

   * - Paths
     - Modes
     - Constraint
     - Reason
   * - between ``core_clk`` and ``link_clk``, both ways
     - both
     - ``set_max_delay 1250 -ignore_clock_latency``, no hold check
     - The clocks are asynchronous. Every path ends in a two-flop synchronizer or in a FIFO word that a synchronized
       Gray pointer qualifies, and the bound keeps the skew between pointer bits under one core cycle.
   * - from ``core_rst_n`` and ``link_rst_n``
     - both
     - ``set_max_delay 1250 -ignore_clock_latency``, no hold check
     - The raw resets are asynchronous to both clocks and reach only the reset synchronizers, or the bypass in shift.
   * - from ``scan_in``, to ``scan_out``
     - ``func``
     - ``set_max_delay 1250 -ignore_clock_latency``, no hold check
     - The scan pins are static in function and have no budget in that mode. At the top a scan output is bound only
       once the layout has stitched its chain, since it is tied low before.
   * - from and to the functional ports
     - ``shift``
     - ``set_max_delay 1250 -ignore_clock_latency``, no hold check
     - The functional pins are held while the chains shift and have no budget in that mode.

No ``set_max_delay`` is longer than 1250 ps, the specification's bound on crossings and asynchronous inputs.

Timing views
------------

The Liberty views of both levels, the lane's for the top and the top's for the chip, are written from the same SDC
with ``TIMING_VIEWS=1`` in the environment. This leaves out ``set_driving_cell``, which would otherwise be counted into
every arc of the view (about 25 ps on ASAP7).
