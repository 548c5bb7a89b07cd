top-01: first placement of the top
==================================

The top at commit 18d6a93 was placed around eight copies of the lane's early abstract (lane-01). Synthesis gave
39,893 cells with the lanes, 8,855 of them registers, and a worst slack of -176 ps already in the rate controller
(``u_rate_ctrl.row_lane[1]`` to ``u_rate_ctrl.row_diff[70]``). The floorplan gave a die of 454.680 x 227.340 um with a
47.52 um spine and 9.29 um channels.

Timing-driven global placement ran its repair twice and added 4,835 um2 to 3,217 um2 of movable cells:

::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 2996.073 um^2 (+93.13%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 1838.611 um^2 (+29.59%)
   [INFO GPL-0106] Timing-driven: worst slack -1.426193e-09
   rebuffer                          53928   5178.1
   [ERROR DPL-0036] Detailed placement failed, 82081 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

Two causes stood together. The spine's regions were laid out by cumulative area from the west, so the rate controller,
most of the top, filled the west half instead of the middle. The regions also took only cells named after a unit, which
are the registers: synthesis numbers the gates, so the rate controller's logic floated free of its registers, and the
placer strung 53,928 buffers along the spine to reach them.

Fixes: each unit's region is centred on its planned place (west end, middle, three quarters, east end), and the
top's global placement is not timing-driven, so that buffers come from the repair after placement (top-02).
