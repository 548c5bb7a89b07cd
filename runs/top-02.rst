top-02: anchored regions, placement without timing
==================================================

With anchored regions and without timing-driven global placement, the top reached detailed placement. The spine was
sized by its wires this time (815 estimated across its middle, 32.59 um narrowed), giving a die of 461.160 x 230.580 um
with a 51.30 um spine (35.10 um narrowed) and 11.45 um channels.

::

   placed cells 51686, cell area 7252.0 um2
   worst slack max -1937.96
   tns max -2099744.28
   [WARNING GRT-1285] 11035 nets must cross the edge of the area from (145.3, 16.2) to (315.2, 230.6) um, but at these settings the router counts 3211 tracks across it
   [INFO GRT-9038] Overflow: 1846471 tracks on 325007 gcell edges, 273472 edges short of tracks.

The worst path stays inside the rate controller, through chains of ``load_slew`` buffers. The region held the rate
controller's registers in the middle while its gates, with numbered names, spread over the whole spine, so 11,035 nets
crossed the region's edges.

Fix: gates join the unit that most of their neighbours belong to, one level of logic at each of 12 passes, so that
each region holds its unit whole (top-03).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-01
     - top-02
   * - WNS
     - -1,430 ps (placer)
     - -1,938 ps
   * - buffers from placement
     - 53,928
     - none (repair after placement only)
   * - narrowed global route
     - not reached
     - 1,846,471 tracks over
