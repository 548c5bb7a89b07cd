top-04: the reworked top placed in both outlines
================================================

The reworked rate controller brings the top to 25,710 cells in synthesis (8,972 registers). With the routed lane's
abstract of 108.324 x 90.180 um the sizing gives channels of 11.81 um, within the 12 um limit, so the floorplan now
passes. The spine is set by its wires, not its cells.

::

   top sizing: 8 lanes of 108.324 x 90.180 um, cells 5036.0 um2, taps 185.4 um2
   top sizing: narrowed spine 22.28 um for the cells, 32.59 um for 815 wires across its middle (25.0 wires/um)
   top sizing: die 473.040 x 236.520 um, spine 51.84 um (35.10 narrowed), cut 16.74 um, channels 11.81 um

Note that the margin is small. The lane-02 abstract (107.622 um wide) gives 12.74 um channels with the same spine and
fails the check, so a narrower lane needs a smaller spine estimate or a wider lane.

Placement
---------

The first placement of the new netlist, not timing-driven and without repair, missed by 997 ps (base) and 736 ps
(narrowed). The worst paths are long spine wires between units, for example ``u_assembler.drain_active`` to
``u_distributor.drain_hold[0][2]``, and no path into or out of a lane fails. Three changes were judged at placement
and at the narrowed outline's global route:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS base (ps)
     - WNS narrowed (ps)
     - Narrowed global route
   * - not timing-driven, no repair
     - -996.7
     - -735.8
     - 1,966 tracks over the adjusted capacity, 0 edges short
   * - timing-driven, repair after detailed placement
     - +41.4
     - +66.9
     - 15,865 tracks over, 2.5% of the die above 100%
   * - as above, regions at 45% density
     - not run
     - -505.1
     - 23,853 tracks over, 3.8% of the die above 100%
   * - not timing-driven, repair after detailed placement
     - +93.6
     - +94.0
     - 2,085 tracks over, 0 edges short, 0.1% of the die above 100%

Timing-driven placement packs the rate controller, and wider regions stretch its horizontal wires, so both crowd
M2, M4 and M6, which carry the spine's east-west wires. The last row is kept. Setup is repaired on the legal placement
(``flow/top/place_repair.tcl``). Every overflow in the last row is against the router's 25% reserve, with free tracks
left on every edge.

After the later floorplan changes of :doc:`top-05` (lanes on the M5 tracks, wider M8 and M9 spacing) both outlines place
at +44.4 ps at the slow corner with TNS 0.

Not checked here: the 19 unconstrained endpoints that the placement check reports. They are the lanes' ``scan_in``
pins and three top flops whose scan input comes from a lane's ``scan_out``, which the lane's function-mode view does
not time.
