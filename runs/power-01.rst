power-01: idle and outage power of the standard cells
=====================================================

The specification's limit is that the standard cells draw at most 15% of their full-load power with the clocks running
and no tiles, once after reset (testbench run ``idle``) and once in a link outage with rounds coded, no budget given and
``pkt_tready`` low (run ``outage``). Full load is the run ``workload``. ``make own-idle-power`` measures both outlines,
and both pass.

Method
------

Each level is measured on its own and the two are added. The top's final netlist runs in the top testbench with lane 0
as the lane's final netlist and lanes 1 to 7 as RTL. Cells are simulated from the platform's Verilog models and the
SRAMs from the models in ``sim/macros``. The simulator traces only the nets of the two netlists, and every pin of a cell
is given the toggle count and state times of its net. One simulation of each run thus gives the activity of the top's
cells and of lane 0's cells, for every pin of both.

The router's timer reports power at the typical corner (TT Liberty of the LVT, RVT and SLVT cells) with the functional
constraints' clocks (``core_clk`` at 1,250 ps, ``link_clk`` at 2,000 ps), propagated clocks and each level's parasitics.
The top sees each lane as a cell of the lane's typical timing view, which has no power. Standard-cell power is the total
less the Macro group, so the lanes drop out of the top's figure and the SRAMs out of the lane's. The chip figure is the
top plus eight times lane 0. Lane 0 stands for every lane, since all lanes are gated in ``idle`` and ``outage`` and each
codes 4 of the 32 blocks in ``workload``.

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - State in the window
   * - ``workload``
     - 123 ns to the end of the run at 65,489 ns
     - 32 blocks coded and sent in four rounds
   * - ``idle``
     - 123 ns to 2,373 ns (1,800 core cycles)
     - after reset, no tile and no budget
   * - ``outage``
     - 10,623 ns to 17,653 ns
     - rounds coded, every lane stalled, no budget, ``pkt_tready`` low

No window opens earlier than 64 core cycles after both resets are released, so that the gate enables that the reset
forces high stay out of it. The ``outage`` window opens 1 us after the testbench finds no transfer for 4 us with no lane
busy, and closes when it gives the first budget.

Results
-------

Base outline, routed with extracted wires (top views written at 03:51 UTC):

.. list-table::
   :header-rows: 1

   * - Run
     - Top (mW)
     - Lane 0 (mW)
     - Chip (mW)
     - Against ``workload``
   * - ``workload``
     - 8.143
     - 6.800
     - 62.543
     - 100%
   * - ``idle``
     - 7.950
     - 0.063
     - 8.454
     - 13.5%
   * - ``outage``
     - 7.950
     - 0.063
     - 8.454
     - 13.5%

The base's earlier routed views (02:57 UTC) gave 13.3% in both runs. The narrowed outline is routed but has no SPEF, so
its wires are estimated from its DEF (views written at 02:57 UTC):

.. list-table::
   :header-rows: 1

   * - Run
     - Top (mW)
     - Lane 0 (mW)
     - Chip (mW)
     - Against ``workload``
   * - ``workload``
     - 8.210
     - 6.800
     - 62.610
     - 100%
   * - ``idle``
     - 8.080
     - 0.063
     - 8.584
     - 13.7%
   * - ``outage``
     - 8.080
     - 0.063
     - 8.584
     - 13.7%

The estimate is close to extraction: from the base's DEF of 03:51 UTC it gives 8.12 mW (``workload``) and 7.93 mW
(``idle``) for the top, against 8.14 and 7.95 mW with its SPEF.

Every pin of both levels is annotated in every run. The base top in ``idle`` reports::

   Annotated 151026 pin activities.
   saif        151026
   unannotated     0
   Group                  Internal  Switching    Leakage      Total
   Sequential             4.45e-03   0.00e+00   3.26e-06   4.45e-03  56.0%
   Combinational          0.00e+00   0.00e+00   1.09e-05   1.09e-05   0.1%
   Clock                  1.53e-03   1.95e-03   9.25e-06   3.49e-03  43.9%

The top's own cells draw almost the same power in every run, and they make up 94% of the idle figure. In ``idle`` and
``outage`` nothing but clocks toggles in the top: 4,620 of its 8,972 flops and all 256 of its clock gates are clocked.
These are the ungated registers of the spine that *Rasht-EBC specification*, "Clock gating", lists. Lane 0 is then
stopped at its root gate, with 2 of its 4,715 clock pins of flops and gates toggling. ``idle`` and ``outage`` agree to
the three digits of the report at both levels.

The margin is small. With the workload's 62.543 mW, the base reaches the limit when the idle power grows by 0.93 mW,
for example if more of the top's registers run ungated.

Checks and limits
-----------------

The ``workload`` run passes with the figures that sign-off recorded (11,448 block cycles, 516 Mcoeff/s), and the
``idle`` and ``outage`` windows end with no testbench error. The lane's ``workload`` report was repeated in OpenROAD
with the same netlist, SPEF and activity, and gave the same standard-cell power (6.8 mW).

The bench builds in 2.3 to 3.0 min on the shared machine, and a whole outline takes 5 to 6 min. It is compiled without
optimization, because the compiler spent over 8 minutes on each trace declaration file alone. ``workload`` then takes
about 2 minutes to simulate.

Not checked:

- Lanes 1 to 7 are not measured. Their figure is lane 0's.
- The simulation has no delays, so glitches are not counted (as in sign-off's power).
- The simulator starts a trace window as if every net had been 0 before it. Time before the window is taken off T0,
  and a net held at 1 through the window gets no toggle. A net that is 1 at the start and then toggles keeps one extra
  toggle (one in 3,600 for a core clock net in the idle window).
- The narrowed outline's figure rests on estimated wires and changes once its SPEF exists.
