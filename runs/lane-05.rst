lane-05: a byte stage of one cycle an operation, taken out again
================================================================

The lane testbench's ``stall`` set (a block with the step limit of 11,392 steps whose refinement pass of plane 8 makes
one operation in seven shift 8 or more times) takes 11,563 cycles, over the 11,500 of the specification, because the
byte stage takes one more cycle for each ``BYTEOUT`` call after which seven or more of an operation's shifts remain
(116 held cycles, *Rasht-EBC specification*, section "Byte stage cycles").

A byte stage that makes every call of an operation in one cycle was written and tested (commit 1494e90). An operation
makes at most four calls, since the byte after 0xFF is at most 0x8F, and the stage read the code register at the first
call at the fixed offsets that the reloads of 7 and 8 allow, with only the 0xFF, 0xFE and carry decisions chained.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-04
     - one-cycle byte stage
   * - ``stall`` block, cycles and held cycles
     - 11,563 and 116
     - 11,445 and 0
   * - synthesized cells
     - 24,087
     - 25,199
   * - setup slack after placement repair (flow)
     - +50.0 ps
     - +71.9 ps
   * - setup and hold slack, routed and extracted (flow's final report)
     - +89.6 ps, +10.7 ps
     - +29.3 ps, +10.4 ps
   * - lane die, as the floorplan sizes it
     - 108.324 x 90.180 um
     - 109.134 x 91.260 um

The lane's floorplan sizes its die from its cells at the 52% start utilization, so the 1,112 added cells made it
9,960 um2, over the outline's locked goal of 9,769 um2, and the top then stopped at its floorplan::

   top sizing: die 477.360 x 238.680 um, spine 51.84 um (35.10 narrowed), cut 16.74 um, channels 12.17 um
   [ERROR FLW-0030] channels of 12.17 um exceed 12.0 um

The change was taken out again (commit f652205), so the lane keeps the outline of :doc:`lane-04` and the ``stall``
block's 63 cycles stay open in ``signoff/pending`` and in the design review (S12). A byte stage that fits the outline
needs fewer cells than this one. One that makes two calls in a cycle would take every operation of fewer than 16
shifts in one cycle; whether that is enough for the ``stall`` block was not measured.

Checks that ran on the change: the lane testbench (21 sets), the coder testbench (8), a testbench that compared single
operations with the ``BYTEOUT`` procedure in 20 million random reachable steps, the model's test, the top bench, and
CI with both new testbenches. It was not signed off.
