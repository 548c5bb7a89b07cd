top-07: the spine's floorplan from the data flow
================================================

In :doc:`top-06` the rate controller's 16,710 cells were packed in one region in the middle of the narrowed spine, and
setup missed by 146.8 ps there. This run lays the spine out by where the records enter it. Each lane column's record
slots (``u_rate_ctrl.gen_lane[k]`` of its north and south lane) get a region under the lanes' record pins, and the shared
row stage, the T(t) sums and the status sit with the assembler between the last two columns, east of which the link FIFO
lies at the east edge. ``flow/top/regions.tcl`` finds the lanes, their record pins and the units' registers by query, and
both outlines use it. Every probe below is the narrowed outline, judged at placement and by a global route of the placed
database (``make grt-top-narrow``), with the lane of :doc:`lane-04`.

Probes
------

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Overflow (tracks)
     - Tightest gcell
     - Setup after repair (ps)
   * - a
     - slots under their columns, regions kept through repair
     - 571,097
     - 3636% at (324.9, 171.8)
     - not judged
   * - b
     - a, and rows gathered column by column in the RTL
     - 212,528
     - 694% at (281.6, 106.8)
     - not judged
   * - c
     - b, and regions released after global placement
     - 1,782
     - 107% at (347.7, 110.2)
     - +40.6 (hold +35.9)

Probe a failed at the shared stage's west edge::

   [WARNING GRT-1285] 4978 nets must cross the edge of the area from (242.8, 16.7) to (323.8, 236.5) um, but at these
   settings the router counts 3089 tracks across it, so the route can't finish.

Synthesis had built the 16-source selection of the row stage as one tree that pairs sources from distant columns, so
every source's 288 bits ran to the shared stage. The rate controller now gathers the rows column by column from west to
east, and keeps each column's sum (``gathered``), so that one row's width runs along the spine. Function and latency
are unchanged, and the bench and the rate controller's unit bench pass on it.

Probe b still overflowed by 212,528 tracks. Counted at x = 290 um, 1,024 nets crossed the spine after global
placement and 2,467 after repair, and a global route of the database before repair overflowed by only 4,260 tracks.
The fences were the cause: cells outside a group may not enter its region, so repair buffers were legalized into the
gaps between regions, up to a column away. Of the nets crossing x = 290 um, 322 were pieces of the ``scan_en`` tree
and 438 of the drain buses. The regions now shape global placement only and are released by
``flow/top/global_place.tcl`` before repair.

Routed
------

With probe c, both outlines went through the tree, routing, fill and GDS (``make gds-top gds-top-narrow``) with no
router marker. The flow's final report, extracted, with both corners:

.. list-table::
   :header-rows: 1

   * - Outline
     - Global route overflow (tracks)
     - Setup SS (ps)
     - Hold FF (ps)
     - Router markers
   * - base (top-06's base: top-05)
     - 13 (926)
     - +52.4 (+100.4)
     - +10.0 (+7.3)
     - 0
   * - narrowed (top-06)
     - 1,486 (12,889)
     - +26.8 (-163.2)
     - +10.6 (-10.4)
     - 0

A whole sign-off of this narrowed layout (``signoff run signoff/ebc_top_narrow.toml``) passed setup, hold, the
exceptions, crossings, DRC (68 minutes), LVS, drop and the bench, and left three misses::

   fail slew/func/SS: 2 pins over; worst load_slew4045/A 0.6022 ns (at most 0.32), u_core_reset_sync.u_mode/Y 0.6015 ns
   fail logic: 8839 changes: core_reset_n (its cell or an input differs), scan_out[16] (its cell or an input differs) ...
   fail ebc_lane: no run of its own has judged this GDS

The inverter of the core reset's test-mode bypass had been placed beside ``test_mode``'s buffer, 400 um from its
multiplexer, and its net is constant under case analysis, which kept it out of repair. The repair on global routes now
runs design repair with ``scan_en`` and ``test_mode`` released. The frozen check compares the narrowed layout with the
base's: laid out from synthesis on its own, the narrowed outline had its own scan order and the router's own
rebuilt logic. It is now built from the base's final netlist (see :doc:`top-08`). The lane's ECO had written a new GDS
that no lane run had judged.
