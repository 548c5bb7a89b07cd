top-06: the narrowed top routed to GDS
======================================

The narrowed outline is built from the same netlist, lane views and limits as the base (``make gds-top-narrow``). Its
die spans y = 16.74 to 236.52 um, and its sign-off configuration is ``signoff/ebc_top_narrow.toml``, which includes
the locked limits of the top.

Pins
----

Tracks start at the die's corner, so in the first narrowed runs every west and east pin sat 0.012 um lower than in the
base. ``flow/top/pins.tcl`` now lays M4's tracks again from the base's origin. Compared in the final DEFs of both
outlines, the 166 west and east pins stand at the same places, and the 54 south pins stand 16.74 um higher, in the same
order.

Routing and timing
------------------

The narrowed spine is 35.10 um high against 51.84 um in the base, and the same cells, tree and hold buffers crowd its
east-west layers. Detailed routing ends with no marker, but the routes run around the crowded middle of the rate
controller and timing is not met.

::

   [INFO GRT-9010] 11597 gcell edges exceed the adjusted capacity by 12889 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (210.9, 127.3) (213.2, 129.6) um: 126% of what detailed routing can fill; 2.4% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base setup (ps)
     - Narrowed setup (ps)
     - Narrowed hold (ps)
   * - placement
     - +81.8
     - -220.8
     - +37.5
   * - after the tree and repair
     - +31.2
     - +14.2
     - +10.0
   * - global route and repair
     - +79.0
     - -199.8
     - -8.9
   * - final, extracted
     - +100.4
     - -163.2
     - -10.4

The worst setup path runs from ``u_rate_ctrl.row[117]`` to
``u_rate_ctrl.gen_lane[6].gen_slot[1].gen_entry[8].length[6]``, inside the rate controller at the tightest spot. The
M4 and M6 demand there is 41% and 42% of the real tracks over the whole die, against 32% in the base.

The spine height cannot grow without channels over 12 um at the 2:1 ratio (:doc:`top-04`). What is left is a smaller
rate controller, a routed timing repair as an ECO stage on the routed database, or a spread of the rate controller's
rows along more of the spine's width.

Not run: the narrowed outline's sign-off, and any ECO on it.
