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

Sign-off
--------

A partial sign-off of timing and layout (``signoff run signoff/ebc_top_narrow.toml --only timing,layout``) confirms the
flow's figures. Placement, grid, macros, routing, clocks, constraints and the SDC pass.

::

   fail setup/func/SS: -0.14677 ns (at least 0), u_rate_ctrl.gen_lane[7].gen_slot[0].ended$_SDFFE_PP0P_/QN to u_rate_ctrl.row[103]$_DFF_P_/D; 195 of 19291 endpoints miss, by 4.017 ns in all
   fail hold/func/FF: -0.01487 ns (at least 0), u_rate_ctrl.row[117]$_DFF_P_/QN to u_rate_ctrl.gen_lane[6].gen_slot[1].gen_entry[8].length[6]$_SDFF_PP0_/SI; 17 of 19269 endpoints miss, by 0.06266 ns in all
   fail slew/func/SS: 394 pins over; worst load_slew9719/A 0.5764 ns (at most 0.32), load_slew8425/A 0.5744 ns (at most 0.32)

The slew misses are on buffers of long wires that the repair after placement laid across the crowded spine. The
exceptions check found 8 of 30 exceptions without a path in this partial run, which the base's whole run did not.
The function-mode constraints changed while this run was going. Its record gives ``constraints/ebc_top_func.sdc`` a
hash that no committed version has, and the timing sessions' exceptions stand one line above those of the committed
file, with no scan input bound among them. The check then counted the lines of both versions (30), and 8 lines of the
committed file had no path from the sessions. Run again with the committed constraints (``--only exceptions``), the
same layout matches all 24 exceptions, with 2,150 excepted endpoints as in the base's whole run of :doc:`top-05`, and
so do both outlines' later layouts.
The first partial run named the lane's GDS under the narrowed folder, so power and drop were run again on their own:
power is 279.8 mW, and the drop 1.49% on VDD and 1.38% on VSS from the 30 bumps a rail that fit the narrowed die,
within the 2.5% limit.

Not run: the function, logic and deck checks of the narrowed outline, and any ECO on it.
