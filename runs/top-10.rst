top-10: the link reset repair laid out, with a synthesis margin on the core clock
=================================================================================

A round that was complete and waiting for its budget when a link reset fell was started with a stale budget and lost.
The link reset and the budget FIFO's cleared write pointer could reach the core side at the same ``core_clk`` edge, and
in that cycle ``head_valid`` was still 1 while the core side was in reset. The rate controller, which only the core
reset clears, popped the FIFO and started the round with the budget taken four pops earlier. The assembler dropped the
packet, the round counted as sent, and every later round paired with the budget meant for the one before. The fault
needs only that no ``core_clk`` edge falls between the link reset and the ``link_clk`` edge that clears the write
pointer, with the usual setup times, and that happens at real clock phases.

The RTL of the top changed after the layouts of release 1.0.3 for this fault alone (commits ba2fd88 and 4416dca):

* the core side of the budget FIFO masks ``head_valid``, and that of the link FIFO ``full`` and ``core_empty``, with its
  own reset, so that no logic outside the side's reset reads them in reset;
* the link reset is distributed through a register (``link_reset_n``), as the specification's link reset table gives
  it, and the synchronizer's output ahead of that register goes to the core domain and releases the link domain's
  synchronizer of the core reset, so that at the ``func`` periods a link reset reaches the core side at least one
  ``core_clk`` edge before the cleared pointers, and ``budget_ready`` still rises at the fifth ``link_clk`` edge after
  the pin. With a ``core_clk`` period longer than the ``link_clk`` period both can arrive at the same edge, and the
  masks alone keep the waiting round (*Rasht-EBC specification*, section "Crossings").

The case that found the fault is part of the top-level testbench's ``link_reset`` run (*Test cases*, section
"Cases"). It fails at all four reset timings on the RTL of commit 75e82c9 and passes on the repaired RTL. The lane's
RTL did not change, and every run below rebuilt its layout byte for byte.

First layout: setup missed by the rate controller
--------------------------------------------------

The first release run of the repaired RTL (commit dc0cd5e, a clean checkout with an empty build folder, 4 threads for
the flow) was stopped in the lane's sign-off, once the tops' ECO reports showed that both outlines missed setup in the
router's timing:

.. list-table::
   :header-rows: 1

   * - Outline
     - Setup at SS before the ECO (ps, endpoints)
     - After the ECO
     - Cells resized
   * - base
     - -263.2 (11)
     - -22.8 (8)
     - 47
   * - narrowed
     - -79.3 (91)
     - -21.9 (52)
     - 136

Every endpoint that still missed lies in the rate controller's decision datapath: ``round_number[0]`` to ``room`` and
``row``, ``row`` to ``topup_diff`` and to the sums of both slots, and a slot's ``ended`` flag to ``row``. The worst
``core_clk`` path of the base outline before its ECO, in the flow's final report::

   Startpoint: u_rate_ctrl.round_number[0]$_SDFFE_PP0P_
   Endpoint: u_rate_ctrl.room[15]$_SDFFE_PP0P_
    458.4  458.4   clock network delay (propagated)
   ...     ten buffers of the slot select's net, a row multiplexer, then a carry chain of eleven full adders
          1701.7   data arrival time
    392.6 1642.6   clock network delay (propagated)
    -38.0 1604.6   clock uncertainty
     39.6 1644.2   clock reconvergence pessimism
          1621.7   data required time
           -79.9   slack (VIOLATED)

The launching registers of these paths take their clock 40 to 96 ps after the capturing ones, less what the two share.
The ECO resizes only, and stopped where further sizing cost more area than it gained. Synthesis had reported the core
clock met with 3 ps to spare by its estimate of the layout, with this same path as its latest. The ECO's worst
endpoint before any repair, ``u_core_reset_in_link.stage2`` at -263.2 ps, is the shift-mode bypass of the link reset,
which the ECO times with ``test_mode`` free, and which it closed in both outlines.

The same flow had laid out the RTL before the repair with +28.9 ps (base) before its ECO. A first layout of commit
ba2fd88 in a scratch build, whose RTL differed only in the release of ``u_core_reset_in_link``, met the base at +27.1 ps
after the ECO and missed the narrowed outline by -76.0 ps. The margin of these paths thus moves by some 50 ps with small
changes of the netlist.

Change
------

Synthesis of the top reads ``constraints/ebc_top_synth.sdc`` after the function constraints, which raises the setup
uncertainty of ``core_clk`` from 38 to 118 ps for synthesis alone (commit 0442dea). The layout flow and sign-off read
the function constraints as before. Both margins below were tried on the same RTL and flow in scratch builds copied from
the first release run, 4 threads each, side by side:

.. list-table::
   :header-rows: 1

   * - Synthesis uncertainty of ``core_clk``
     - Cells (size check's count)
     - Base setup before / after the ECO (ps)
     - Narrowed setup before / after the ECO (ps)
   * - 38 ps (the first layout)
     - 27,231
     - -263.2 / -22.8
     - -79.3 / -21.9
   * - 98 ps
     - 27,377 (synthesis's count)
     - -155.7 / +24.4
     - -88.9 / -38.7 (258 endpoints)
   * - 118 ps
     - 27,460
     - -107.9 / +31.9
     - -47.1 / +12.6

With 118 ps the base outline's worst core-clock path before its ECO has +48.9 ps, and the -107.9 ps are the shift-mode
reset bypass again.

A second release run at commit 0442dea rebuilt the 118 ps trial's netlist and layouts byte for byte and was stopped
in the tops' sign-off. The base outline had passed every check that it had reached, the size check aside, with setup
+61.7 ps and hold +10.2 ps, but partial runs of the slack check on the same layouts gave the narrowed outline -5.3 ps
on one endpoint, where the router's timing had +12.9 ps::

   fail setup/func/SS: -0.005311 ns (at least 0), u_rate_ctrl.round_number[0]$_SDFFE_PP0P_/QN to
        u_rate_ctrl.row[180]$_DFF_P_/D; 1 of 19292 endpoints miss, by 0.005311 ns in all

The router's timing thus read this path 18 ps better than sign-off, where it had read the narrowed outline's worst
path of :doc:`top-09` 13 ps worse. The narrowed outline's repairs after the clock tree, on the global routes and in
the ECO now keep 30 ps of setup slack in hand instead of 10 and 25 (``flow/top/cts.mk``, commit 50967db). The base
outline's settings are unchanged, so its layout is the same. Laid out again from the same base netlist in scratch
builds:

.. list-table::
   :header-rows: 1

   * - Narrowed margin
     - Global route, worst (ps)
     - ECO before / after (ps)
     - Cells resized by the ECO
     - Sign-off setup, hold (ps)
   * - 10 (as before)
     - -41.4
     - -47.1 / +12.6
     - 134
     - -5.3, +8.5
   * - 30
     - -46.4
     - -28.9 / +30.4
     - 28
     - +24.2, +9.4
   * - 45
     - -41.7
     - -37.4 / +19.3
     - not run
     - not run

The sign-off figures of this table come from ``signoff run --only slack,electrical`` (and for the first row
``--only slack,placement,routing,power,size,constrained,exceptions``) on the scratch builds. A try of the router's own
price of area for speed in the narrowed ECO, at 20, ended at +12.2 ps and was dropped.

Release run
-----------

.. figure:: top-10-base.png
   :width: 600

   The routed base outline of this run (layout of commit 50967db).

.. figure:: top-10-narrow.png
   :width: 600

   The routed narrowed outline of this run, laid out from the base's final netlist.

``make signoff SIGNOFF_ARGS="--release --record" SIGNOFF_JOBS=6`` in a clean checkout of commit 50967db with an empty
build folder built every level in 20 minutes. The lane and the base outline are the same byte for byte as in the
release run of commit 0442dea, and the narrowed outline as in the 30 ps trial. The sign-off command then refused the
two options together, for every level::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and the own checks ran on the build and passed (3,383 s for the whole command)::

   PASS channel width: widest channel between lanes 11.77 um, limit 12 um
   PASS clock skew ebc_lane: core_clk skew with derates 39.1 ps (func/slow), limit 100 ps; spread without derates 10.9 ps (func/slow)
   PASS clock skew ebc_top_base: core_clk skew with derates 71.5 ps (func/slow), limit 100 ps; spread without derates 27.3 ps (func/slow)
   PASS clock skew ebc_top_narrow: core_clk skew with derates 78.7 ps (func/slow), limit 100 ps; spread without derates 34.7 ps (func/slow)
   PASS flat timing ebc_lane: worst setup 73.1 ps (func/slow), hold 11.9 ps (func/fast)
   PASS flat timing ebc_top_base: worst setup 31.9 ps (shift/slow), hold 10.3 ps (func/fast)
   PASS flat timing ebc_top_narrow: worst setup 30.4 ps (func/slow), hold 9.7 ps (func/fast)
   PASS idle power ebc_top_base: standard cells idle 14.3%, outage 14.3% of the workload's 63.042 mW (limit 15%, top routed, extracted wires)
   PASS idle power ebc_top_narrow: standard cells idle 14.4%, outage 14.4% of the workload's 63.123 mW (limit 15%, top routed, extracted wires)
   PASS latency: worst 4 cycles over 4 packets (limit 16)
   PASS pin positions: west 70, east 96, south 52, north 0 pins, west and east unmoved, south in the same order, north empty (die height 236.52 to 219.78 um)
   PASS scan shift ebc_top: 19 chains, 46497 flops, every chain returns its pattern (4908 cycles)

The sign-off command was then run on the same build, each level in a run of its own with ``--record``:

* the outlines first, with ``--record``, each on 7 jobs side by side. Each passed every check but two: the open size
  item, and the levels check, since that build held no sign-off run of the lane
  (``fail ebc_lane: no run of its own has judged this GDS``). Without the lane's run the outlines' power came out at
  8.6 mW, the top's own cells alone, and the IR drop at 0.30% and 0.34%. These runs wrote figures that were not kept;
* then the lane, on 14 jobs (13 minutes)::

     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF PASS ebc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* then the outlines again, with ``--record``, side by side (50 minutes), whose figures ``runs/signoff.csv`` now holds::

     SIGNOFF OPEN ebc_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
     figures: ... cell_area_um2=6922.4 wire_length_um=5.0858e+05 power_mw=280.22 period_ns=1.25 setup_slack_ns=0.061746
              hold_slack_ns=0.010168 timed_endpoints=38806 exceptions=24 excepted_endpoints=1446
     SIGNOFF OPEN ebc_top_narrow (not signed off): 29 passed; open: size; not applicable: antenna, rebuilt, faults, record
     figures: ... cell_area_um2=7132.9 wire_length_um=5.0395e+05 power_mw=280.3 period_ns=1.25 setup_slack_ns=0.024176
              hold_slack_ns=0.009378 timed_endpoints=38806 exceptions=24 excepted_endpoints=1446

  with IR drops of 1.29% (VDD) and 1.22% (VSS) in the base outline and 1.49% and 1.39% in the narrowed one, 0 DRC
  violations in the deck's windows (231 of 1,152 and 212 of 1,056), the mutant check at 28 of 30 and 16 of 20 with
  the survivors of earlier runs, and coverage of 99.2% of lines and 99.1% of branches.

Against release 1.0.3 the base outline's setup slack rose from +41.8 to +61.7 ps and the narrowed outline's fell from
+30.7 to +24.2 ps. The top's own synthesized cells rose from 27,071 to 27,465, and the timed endpoints from 38,802 to
38,806 with the link reset's distribution register and the crossings' masks. 1,446 endpoints are under exceptions
against 1,792 before, for a cause that was not analysed; the exceptions themselves are the same 24.

The lane's release run at commit 0442dea, whose lane is the same, gave::

   SIGNOFF PASS ebc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` on the same build then passed in 323 s::

   PASS handoff ebc_top: views and reports in .../handoff/ebc_top (worst setup +31.9 ps, hold +10.3 ps over both modes and three corners, drop VDD 1.29%, VSS 1.22%)
   PASS handoff ebc_top_narrow: views and reports in .../handoff/ebc_top_narrow (worst setup +30.4 ps, hold +9.7 ps over both modes and three corners, drop VDD 1.49%, VSS 1.39%)
   PASS library: top cells ebc_lane, ebc_top, ebc_top_narrow, 239 shared cells the same in every file

No run with ``--release`` was made of the final commit. Under the release bars both outlines fail on their open size
item, and the lane passes, as above.

What was not checked
--------------------

Both margins were chosen from two or three trials, not from a sweep, and the results moved by tens of picoseconds
between neighbouring settings, so the margins they leave are not robust to further changes of the netlist. The router's
own price of area for speed, raised to 20 in the ECO, gained nothing on the first layout (-22.7 against -22.8 ps) or on
the narrowed outline (+12.2 against +12.6 ps) and was dropped. The partial sign-off runs of the trials renewed
``runs/signoff.csv`` only in a scratch checkout, and their power figure (8.6 mW) was taken without the testbench's
activity, so none of them was kept.
