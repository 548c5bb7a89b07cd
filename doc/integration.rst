Integration
===========

``ebc_top`` is a hard block with eight hardened lanes (``ebc_lane``) inside it. The chip places it twice, one copy for
each eye. The functions behind its ports are in *Rasht-EBC interface*.

Outline and abutment
--------------------

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - base
     - 473.040
     - 236.520
   * - narrowed
     - 473.040
     - 219.780

The narrowed outline is the base outline with 16.74 um cut from its south edge. The north edge abuts a neighbouring
block and has no pins. The south edge faces the MAC's retransmission buffer, which takes the 16.74 um that the narrowed
outline gives up. The lanes stand in two rows of four with the spine between them, the south row mirrored about the
x axis (*Rasht-EBC specification*, section "Floorplan and clocks").

The LEF and GDS of each outline have their origin at the south-west corner of its die. The narrowed block is therefore
placed 16.74 um higher than the base block for the same north edge, and its west and east pins then lie where the
base's do. The south pins keep their x positions and their order and move with the edge.

The block uses M1 to M7 for its cells and signals and M8 and M9 for its supply. The LEF's obstructions follow the
block's shapes on M1 to M9 and leave gaps between them, so the chip must keep its routing off M1 to M7 over the
whole outline, to avoid wires through those gaps. M8 and M9 are free between the supply straps.

The views of the base outline name the block ``ebc_top`` and those of the narrowed outline ``ebc_top_narrow``, so one
chip library can hold both (see "Views" below).

Pins
----

All signal pins are 0.024 um wide and 0.4 um deep, on M4 at the west and east edges and on M5 at the south edge.
Positions are the pin centres from the south-west corner of each outline's die. The narrowed ``y`` of a west or east
pin is the base's less 16.74 um, which is the same distance from the north edge.

.. include:: integration_pins.rst

Clocks
------

``core_clk`` (800 MHz, west edge) and ``link_clk`` (500 MHz, east edge) are asynchronous to each other. All paths
between them end in a synchronizer or a FIFO word inside the block, so the chip does not balance one against the
other. Either clock may also run slower, in any ratio to the other (*Rasht-EBC interface*, section "Clocks and
modes").

The table gives the latency from each clock pin to the block's registers, the lanes' trees included, as the
Liberty views give it (``min_clock_tree_path`` and ``max_clock_tree_path``).

.. include:: integration_clocks.rst

The port budgets of the block count from the mean clock arrival at its registers (*Timing constraints*, section
"Port budgets"). The chip's tree must therefore reach the block's clock pin earlier than the chip's registers at the
other end of the block's ports by this latency, for each clock and each copy of the block. The block's share of
each port path is the period less the figures below, which the chip's paths to and from the pin may take.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip's share before an input (ps)
     - Chip's share after an output (ps)
   * - ``coef_tdata``, ``coef_tvalid``, ``coef_tlast``, ``coef_tuser``, ``coef_tready``
     - ``core_clk``
     - 500
     - 500
   * - ``status_error``, ``status_busy``, ``status_idle``
     - ``core_clk``
     -
     - 625
   * - ``budget_bytes``, ``budget_valid``, ``budget_ready``, ``pkt_*``
     - ``link_clk``
     - 900
     - 1000

Resets
------

``core_rst_n`` (west edge) and ``link_rst_n`` (east edge) are active low and may be asserted and released
asynchronously. Each is synchronized inside the block in its domain. Each reset must be held low for at least 16
``core_clk`` cycles and 8 ``link_clk`` cycles, with both clocks running. What each reset clears is in
*Rasht-EBC interface*, section "Resets".

Budgets and packets
-------------------

Both handshakes are in the ``link_clk`` domain on the east edge and transfer in a cycle in which valid and ready are
both high. ``budget_ready`` is registered.

* A transfer on ``budget_bytes[15:0]`` grants one packet of that many bytes. How budgets pair with rounds, how many
  are held and what a budget below the header length gives are in *Rasht-EBC interface*, section "Budgets".
* A packet leaves on ``pkt_tdata[63:0]`` with byte 0 in bits 7:0. ``pkt_tkeep`` marks the valid bytes of a beat,
  contiguous from byte 0, and ``pkt_tlast`` the last beat. ``pkt_tuser`` marks the closing beat of a packet that a
  reset cut short. ``pkt_tready`` may be low for any time, and no data are lost.

The packet format is in *Rasht-EBC interface*, section "Packets".

Status outputs
--------------

The status outputs are registered on ``core_clk`` and leave on the south edge.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``status_error[0]``
     - a code block had ``coef_tlast`` on a beat other than its 256th, or none on its 256th
   * - ``status_error[1]``
     - a configuration word had an unknown address or an illegal value
   * - ``status_error[2]``
     - a code block was ended early because its coded bytes would exceed 2,048
   * - ``status_busy[k]``
     - lane ``k`` is coding a block
   * - ``status_idle``
     - no lane holds a block, no round or budget is held, and the link FIFO is empty

The error flags are sticky and are cleared by a core reset or by the ``STATUS_CLEAR`` register.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M9 straps, 1.8 um wide and running north to south,
one of each rail every 6 um. M8 straps of the same size run east to west below them, and M7 straps every 5.4 um join
the grid to the lanes' M6.

The sign-off's drop analysis takes the chip's bumps on a 40 um grid over the block, the rails alternating, each bump
feeding the M9 straps of its rail along the whole 16 um of its pad. The chip must feed the block at least as well. The
static drop of each rail must stay within 3% of the supply, of which 2.5% is the top's share and 0.5% the lane's
(*Rasht-EBC specification*, section "Power grid and IR drop"). ``reports/ir.txt`` gives the drop of each rail. It comes
from the sign-off report of the same layout where there is one, and otherwise from the router's analysis with the
sign-off's bump points, which is not a sign-off figure.

Scan
----

The block has ``2*LANES+3`` = 19 scan chains on the south edge. Chains 0 to 15 belong to the lanes (lane ``k`` has
chains ``2k`` and ``2k+1``), chains 16 and 17 are the top's ``core_clk`` chains and chain 18 is its ``link_clk`` chain.
``make own-scan`` prints the length of each chain and whether it inverts the data that it shifts.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - function
     - 0
     - 0
     - ``core_clk`` 1.25 ns, ``link_clk`` 2.0 ns
   * - shift
     - 1
     - 1
     - both 10 ns

In function both pins must be held at 0 and the scan inputs are static. ``test_mode`` at 1 bypasses the reset
synchronizers, so that the tester drives both resets straight from the pins. In shift the scan pins have 5000 ps of
each 10 ns period outside the block.

Views
-----

``make handoff`` writes the views of each level from its routed database into ``build/handoff/<level>/``, with a
``manifest.txt`` that lists the files, their checksums and the notes below. The levels are ``ebc_top`` (base outline),
``ebc_top_narrow`` (narrowed outline) and ``ebc_lane``. The routed databases are made by ``make gds-top``,
``make gds-top-narrow`` and ``make gds-lane``, and ``make handoff`` fails if they are missing. Each level's source is
one Make variable (``HANDOFF_TOP``, ``HANDOFF_TOP_NARROW``, ``HANDOFF_LANE``), the path of its database without the
suffix, so that a later stage of the layout can be handed off in its place.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS, the top merged with its lanes
     - ``<level>.gds``
     - ``make gds-top``, ``make gds-top-narrow``, copied, moved to the origin and (the narrowed outline) renamed by
       ``make handoff``
   * - GDS of the lane alone
     - ``ebc_lane/ebc_lane.gds``
     - ``make gds-lane``, copied by ``make handoff``
   * - LEF abstract
     - ``<level>.lef``
     - ``make handoff``
   * - Liberty at SS, TT and FF
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - ``make handoff``
   * - Verilog netlist
     - ``<level>.v``
     - ``make gds-top``, ``make gds-top-narrow``, ``make gds-lane``, copied by ``make handoff``
   * - SPEF of each corner
     - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - ``make handoff``
   * - SDC of each mode, as the layout was timed
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``make handoff``
   * - Timing, IR drop and idle power reports
     - ``reports/timing.txt``, ``reports/ir.txt``, ``reports/idle_power.txt``
     - ``make handoff``, the idle power from the outputs of ``make own-idle-power``
   * - Pin and clock tables of this document
     - ``doc/integration_pins.rst``, ``doc/integration_clocks.rst``
     - ``python3 scripts/integration_tables.py``

The routed layouts of both outlines, and their sign-off, name the top cell ``ebc_top``. ``make handoff`` renames the
narrowed outline's views to ``ebc_top_narrow``: the GDS top cell, the LEF macro and its ``FOREIGN`` cell, the Liberty
cell, the netlist module, the SPEF design and the SDC's ``current_design``. The via cells that the narrowed top uses
outside its lanes take the prefix ``ebc_top_narrow_``, since the base top holds vias of the same names with other
sizes (``VIA_VIA56_3_2_66_58`` has an M6 pad 0.192 um long in one and 0.212 um in the other). The lanes, the SRAMs and
the kit's cells keep their names and are the same in every GDS.

The flow's GDS merge adds a cell's shapes again for every file that holds it, so the kit's cells and the shared vias
of a routed top came with each shape twice or more (18,348 repeats in the base top, 18,363 in the narrowed top and 333
in the lane, in the layouts of run top-08). ``make gds-lane``, ``make gds-top`` and ``make gds-top-narrow`` write the
final GDS again without them (``scripts/gds_clean.py``), so sign-off reads the clean files. The lane is cleaned first,
so the tops' merges then repeat 18,015 and 18,030 shapes. ``make handoff`` runs the same step on its copies and finds
none. Both the clean step and the rename check that every cell holds the
same set of shapes and instances as before, so the handed-off geometry is the signed-off geometry.
``scripts/library_check.py``, the last step of ``make handoff``, then reads the three GDS files together and fails
unless each has a top cell of its own name and every cell that several of them hold is the same in each. On the GDS
files that ``make handoff`` wrote from the same layouts without these steps, it finds 166 conflicts.

Each Liberty view is written in a separate router session, with one corner loaded, on that corner's extracted wires
and with propagated clocks. The function-mode constraints are read with ``TIMING_VIEWS=1``, which leaves out the
driving cells on the inputs (*Timing constraints*, section "Timing views"). The kit has one set of extraction rules,
so the three SPEF files hold the same wires and the corners differ in their cells only. The corners are SS at 0.63 V
and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C.

The SRAMs inside the lanes have typical timing views only, which stand in at SS and FF. Figures that rest on them are
marked as estimates in the reports and the manifest, which also lists the lane ports whose arcs pass an SRAM pin.
