top-03: regions that hold whole units
=====================================

The regions now take every gate by its neighbours. 178 cells belong to no unit. The rate controller holds 30,985 of
the top's cells and takes the middle of the spine from x = 147.6 to 313.6 um.

::

   regions: 178 cells of no unit
   region spine_ingress: 1003 cells, x 2.2 to 12.2 um
   region spine_rate_ctrl: 30985 cells, x 147.6 to 313.6 um
   region spine_assembler: 2823 cells, x 336.3 to 353.2 um
   region spine_link_fifo: 5033 cells, x 430.2 to 459.0 um
   placed cells 46043, cell area 6823.4 um2
   worst slack max -888.56
   tns max -564772.57
   worst slack min 39.74
   [WARNING GRT-1285] 1864 nets must cross the edge of the area from (0.0, 16.2) to (224.0, 230.6) um, but at these settings the router counts 1276 tracks across it
   [INFO GRT-9038] Overflow: 133278 tracks on 80920 gcell edges, 26781 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-02
     - top-03
   * - WNS
     - -1,938 ps
     - -889 ps
   * - TNS
     - -2,099,744 ps
     - -564,773 ps
   * - narrowed global route overflow
     - 1,846,471 tracks
     - 133,278 tracks

The narrowed outline still overflows, and the worst path (-889 ps) is still inside the rate controller
(``u_rate_ctrl.row_lane[0]`` to ``u_rate_ctrl.row_diff[58]``). The cause is the rate controller's size. The plan
counted 16,000 cells for the whole top and about 650 wires across the spine's middle, which are the lanes' own. The
rate controller alone has 30,985 cells, and 1,864 nets cross the middle of the narrowed spine where 1,276 tracks
exist. No spine height within the 12 um channel limit and the 2:1 outline carries that: the 35.10 um narrowed spine
would have to reach about 50 um.

This is not settled by the flow. The rate controller's per-lane rows (``row_lane``, ``row_diff``, 544 cells for each
lane) and its worst path, already -176 ps at synthesis, go back to its owner. Where the design stays as it is, the
lanes must be made wider and lower so that the spine can grow, which the lane's spine height setting in the floorplan
settings does.

Not checked: clock trees, detailed routing, DRC, the fast corner, the shift mode, and the base outline's global route.
