lane-03: scan inputs and SRAM supplies after the first sign-off
===============================================================

The lane at commit 39a406d was built with ``make views-lane`` and signed off whole with ``--record``. It carries the
three fixes of lane-02: a buffer on each scan input, the scan inputs' hold check in the flow, and M5 straps at a
pitch of 1.08 um over the SRAMs in the macro grid. Fill now takes filler cells alone, because the platform's list
adds decaps that would go in after routing.

The scan inputs' paths are now padded in the repair after the tree, and the flow's extracted timing at both corners
holds them:

::

   [INFO CTS-0901]  Latency 190.0 - 197.1 ps, skew 7.2 ps, largest slew at a register 37.5 ps, wire 5587 um
   [INFO RSZ-0032] Inserted 810 hold buffers.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   mean arrival at slow: 186.6
   mean arrival at fast: 110.3

The lane's insertion delay, which the top's tree must match, is the mean arrival at the registers: 186.6 ps at the
slow corner and 110.3 ps at the fast one. The tree's own skew is 7.2 ps, and 50.5 ps (slow) and 28.8 ps (fast) with
the 5% derates and the SRAM clock pins, against the specification's 25 ps for the lane's own skew before derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-02
     - lane-03
   * - WNS slow, setup (flow)
     - +66.9 ps
     - +58.5 ps
   * - hold (flow, worst corner)
     - +11.7 ps
     - +8.1 ps
   * - sign-off hold, shift at SS
     - -51.4 ps
     - +8.1 ps (worst mode and corner)
   * - scan inputs without a buffer
     - 2
     - 0
   * - IR drop VDD (sign-off)
     - 1.15%
     - 0.47%
   * - DRC markers
     - 0
     - 0
   * - die
     - 107.622 x 90.180 um
     - 108.324 x 90.180 um

Sign-off passes slack (setup +60.8 ps, hold +8.1 ps), electrical, routing, drc, ir and gatesim, 24 checks in
all. The drop is now 0.468% on VDD and 0.383% on VSS, worst at the register file's clock buffers on the north edge
(3.27 mV), which leaves 0.03 points to the limit of 0.5%. The run wrote its figures to the sign-off record.

::

   PASS  ir           2 of 2 items passed, 885 s
   PASS  gatesim      22 of 22 items passed, 1024 s
   fail pending/*: nothing fails under the pending row ebc_lane:bench: remove the row
   fail pending/*: nothing fails under the pending row ebc_lane:mutants: remove the row

The two checks that still fail, bench and mutants, fail only because their pending rows no longer match a failure.
Those rows have since been removed. Not checked: the SRAMs' own layout and supplies (black boxes with typical views
only), the sign-off DRC outside the 36 of 110 windows that it drew, and the top with these views.
