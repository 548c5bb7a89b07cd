lane-06: a byte stage of two calls a cycle, within the lane-04 outline
=====================================================================

The lane testbench's ``stall`` block took 11,563 cycles, over the 11,500 of the specification, because the byte stage
made one ``BYTEOUT`` call a cycle and held the coder loop for 116 cycles (design review, S12). The byte stage of
:doc:`lane-05` removed the holds but grew the lane past its locked outline.

The byte stage now makes up to two calls a cycle (commit d1c3420). Both bytes are read from the code register at the
operation's first call, formed with and without the second decision's ``Qe`` and five bits below the register. An
operation ends in that cycle if fewer than 15 of its shifts remain after the first call, which every operation of fewer
than 16 shifts does. A longer one makes one call and keeps the rest, as before. The stage alone added 556 synthesized
cells and 63.1 um2 of the cell area that sizes the lane, which gave a die of 109.026 x 90.720 um.

The area is paid back in the same stage (commit b6a2b1c). A pass end's last flag, plane, weight and interval are loaded
into the bits of the step registers, which only a held step rewrites, so their own 33 registers were removed. The
floorplan then sizes exactly the die of lane-04::

   lane sizing: cells 3663.6 um2, taps 86.6 um2, macros 2340.8 um2
   lane sizing: core 107.244 x 89.100 um (330 rows), die 108.324 x 90.180 um

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-04 RTL
     - two calls a cycle
     - two calls, pass end fields shared
   * - ``stall`` block, cycles and held cycles
     - 11,563 and 116
     - 11,445 and 0
     - 11,445 and 0
   * - synthesized cells (macros left out)
     - 24,087
     - 24,643
     - 24,176
   * - cell area that sizes the lane (scan flops counted)
     - 3,664.1 um2
     - 3,727.2 um2
     - 3,663.6 um2
   * - lane die, as the floorplan sizes it
     - 108.324 x 90.180 um
     - 109.026 x 90.720 um
     - 108.324 x 90.180 um
   * - placed cells
     - 26,772
     - not placed
     - 26,903
   * - worst setup and hold slack after placement
     - +50.0 ps, +14.3 ps
     - not placed
     - +94.7 ps, +13.5 ps

The lane-04 column was placed again from commit f83b67d with the same flow and settings, and it reproduces the recorded
figures. The worst setup path after placement is the byte stage's code register, from ``work_s1[0]`` to ``code[25]``.

A narrower lane fails as well. The top takes its die height from the lane's height, so a lane of the same height but
a smaller width widens the channels between lanes beyond 12 um. Two more savings were measured with the two-call stage
and not kept:

* the first and last columns that the window keeps for words that no neighbour reads (128 registers, of which synthesis
  had left out 6 to 68, depending on the rest of the design). With the shared fields the lane is 108.000 x 89.640 um,
  which meets the area and gives channels of 11.52 um by the top's sizing rule, but it lowers the lane and so the top's
  die. Without the shared fields the lane is 107.730 x 90.180 um, with channels of 12.60 um.
* one flag for the flush's ``SETBITS`` compare in place of its 28-bit bound. With the shared fields the lane is 107.730
  x 90.180 um, with channels of 12.60 um.

Synthesis also moves the area of unchanged modules by up to about 25 um2 between runs of different RTL, so the margin
of this outline is small: 1.4 um2 of cell area to the next site, and 6.1 um2 to the narrowest lane that keeps the
channels within 12 um.

A second design of the stage was built beside this one from the same lane-04 RTL. It makes the second call in the
same cycle only where the reload is 8 either way, no ``Qe`` is added between the calls, or two calls end the operation,
and it pays for itself by sharing a pass end's interval with the step's first addend. It also held the ``stall`` block
to 11,445 cycles with none held, at 24,235 cells and the same sized die (+86.7 ps of setup after placement), but an
operation with a carry into a held 0xFE still takes two cycles there. The stage above, which covers every operation of
fewer than 16 shifts, was kept.

Checks: the lane testbench (21 sets), the coder testbench (8 runs) and the byte stage's new testbench (3,000 blocks and
2,000,000 single steps) pass, and the lane after global placement is equivalent to the RTL. The top-level bench (16
runs, ``bench_block_cycles`` 11,446) and the four-state reset check pass on it, and ``+test=zeros +case=stall`` passes
its busy limit of 11,500 cycles. The routed figures and sign-off are those of :doc:`top-08`.
