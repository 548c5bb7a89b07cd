top-05: the base top routed to GDS and signed off
=================================================

The base outline of :doc:`top-04` goes through the clock tree, routing, fill and GDS with the lanes' GDS merged, and
then through the whole sign-off (``signoff run signoff/ebc_top.toml --out build/signoff/top_full``).

.. figure:: top-05.png

   The routed base top of top-05, with the lanes as abstracts and the spine between the rows.

Clock tree
----------

``core_clk`` runs from the west pin at y = 126.06 um through five trunk buffers to the middle of the spine at
x = 237.4 um, then through an H-tree to four leaves under the lane columns (x = 57.3, 177.4, 297.5 and 417.6 um). Each
leaf net holds its two lanes' clock pins and the spine registers nearest to that column, and only these nets are grown
by the tree builder, which balances the lanes' insertion delay (186.6 ps slow) against the registers.

The first tree built the 256 gated nets in the same call as the leaf nets. The gated registers then came 115 ps after
the others, and global routing needed 6,738 hold buffers and still missed hold by 58 ps. Building the gated nets first
lets the leaf trees see the time behind each gate. Arrivals at the slow corner after the tree, on the placer's wires:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Gated nets in the same call (ps)
     - Gated nets first (ps)
   * - free registers
     - 488.8 to 544.9
     - 500.1 to 531.0
   * - gated registers
     - 609.8 to 670.8
     - 508.8 to 533.7
   * - lane clock pins plus 186.6 ps
     - 507.7 to 534.8
     - 508.4 to 534.5

Routing
-------

Four faults of the first routes were mended in the flow, each judged by the router's markers:

* The lanes' bloated LEF covered their pins, and detailed routing stopped with DRT-0073 on 1,518 pins. The routed
  lane's LEF now gives its real wires, and a copy for the top drops the M5 obstruction that the abstract merges over
  the pins. The router is kept out of the lanes but for M5 in a 1 um strip along the pin edge.
* Lanes off the M5 track grid left 456 pins without access. Lanes are now placed on a 0.432 um grid.
* The flow's design repair after global routing buffered 11,736 nets and took setup from -74 ps to -789 ps, so timing
  repair runs alone there. Design repair runs after placement instead, with ``scan_en`` and ``test_mode`` released
  from case analysis, because the first sign-off found 476 pins over the slew limit on their nets.
* pdngen laid overlapping M6 to M7 via arrays where straps end over the lanes' pins (10 clusters, V6 cut spacing and
  shorts), and M8 and M9 straps 0.8 um apart broke the 1 um spacing of wide metal. The extra arrays are removed after
  the grid, and the straps are 1 um apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +81.8
     - +35.9
     - slow corner, ideal clocks
   * - after the tree and repair
     - +31.2
     - +10.0
     - 2,447 hold buffers
   * - global route and repair
     - +79.0
     - +10.3
     - 926 tracks over the adjusted capacity, none over the real tracks
   * - detailed route
     -
     -
     - 0 markers
   * - final, extracted
     - +100.4
     - +7.7
     - slow setup, fast hold

Supply
------

The bumps stand on a 40 um grid with the rails alternating (36 a rail on the base die), and each feeds the M9 straps
of its rail along its 16 um pad (``flow/top/bumps.tcl``). With M7 straps every 10.8 um and M8 and M9 straps 1.6 um wide
every 20 um, the first sign-off read 4.38% on VDD and 3.98% on VSS, the worst inside ``gen_lane[4]``. The lanes draw
33.9 mW each by their own run, against the 19 mW of the estimate. M7 straps now stand every 5.4 um, and M8 and M9
straps are 1.8 um wide every 6 um.
With the denser straps the second sign-off reads 1.29% on VDD (9.0 mV) and 1.22% on VSS, within the 2.5% limit. The
drop counts the lanes' own grids as well, since sign-off traces them flat.

Sign-off
--------

The whole run (``signoff run signoff/ebc_top.toml -j 8``) ends in SIGNOFF FAIL with 27 checks passed. Three fail, and
none of them in the layout:

::

   FAIL  crossings    4 of 7 items passed, 83 s
   FAIL  gatesim      0 of 22 items passed, 412 s
   ERROR record       0 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2958 s
   SIGNOFF FAIL ebc_top (not signed off): 27 passed; failed: gatesim, crossings, record; not applicable: frozen, antenna, rebuilt, faults

``crossings`` lists 17 crossings of function mode without an entry, ``link_rst_n`` reaching registers of the budget
FIFO that the reset scheme takes for first stages, and an entry for ``core_reset_n`` that matches nothing.
``gatesim`` fails in every run from random starts on the lane's step FIFO depth assertion. ``record`` needs a row in
``runs/signoff.csv``, which only a recording run writes. All three stand in the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - setup (ps)
     - passed
     - +111.9
   * - hold (ps)
     - passed
     - +7.3
   * - slew, pins over the limit
     - 476 (SS)
     - 0
   * - ports without a buffer
     - 1 (``link_rst_n``)
     - 0
   * - drop VDD / VSS
     - 4.38% / 3.98%
     - 1.29% / 1.22%
   * - skew of the top's own registers (ps)
     - not reached
     - 53.4
   * - port skew (ps)
     - not reached
     - 22.5
   * - power (mW)
     - not reached
     - 279.5
   * - DRC
     - stopped
     - passed

The first run was stopped in DRC once the drop had failed, so its DRC, ``levels`` and ``goals`` were not judged.

Flat timing of the top with the eight routed lanes (``scripts/flat_timing.py``) gives setup +58.5 ps at the slow
corner and hold +7.7 ps at the fast one in function mode, and +269.4 ps and +7.7 ps in shift mode. Its pass over every
clock sink did not finish in either mode, so the skew across the hierarchy is not recorded. On the placer's wires
after the tree (the run of commit 5ed6ace), the top's registers arrived from 500.1 to 533.7 ps and the lanes' sinks
from 508.4 to 534.5 ps, which puts the flat skew near 35 ps plus the lanes' own 13 ps.

Not checked: the lanes' own sign-off on the merged GDS beyond ``levels``, which passed.
