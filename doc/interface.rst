Interface
=========

Rasht-EBC (``ebc_top``) takes wavelet code blocks on a 64-bit AXI4-Stream in the core clock domain and sends one packet for
every round of ``LANES`` code blocks on a 64-bit AXI4-Stream in the link clock domain, each packet exactly as long as the byte
budget that the link MAC granted for it. This document gives everything that is seen at the ports of ``ebc_top`` and at the
ports of the hardened lane ``ebc_lane``. The coding algorithm itself is in the specification (*Rasht-EBC specification*,
section "Coding").

Top-level ports
---------------

``LANES`` is a parameter of ``ebc_top`` with default 8 and legal values 6 to 8. Six lanes miss the throughput
requirement (about 387 million coefficients a second, *Rasht-EBC specification*, section "Start rule"). ``CHAINS`` is
``2*LANES+3``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``coef_tdata``
     - in
     - 64
     - ``core_clk``
     - west
     - one stripe column of four coefficients, or one configuration word
   * - ``coef_tvalid``
     - in
     - 1
     - ``core_clk``
     - west
     - AXI4-Stream valid
   * - ``coef_tready``
     - out
     - 1
     - ``core_clk``
     - west
     - AXI4-Stream ready, registered
   * - ``coef_tlast``
     - in
     - 1
     - ``core_clk``
     - west
     - last beat of a code block or of a configuration packet
   * - ``coef_tuser``
     - in
     - 1
     - ``core_clk``
     - west
     - 1 on the first beat of a configuration packet
   * - ``link_clk``
     - in
     - 1
     -
     - east
     - link clock, 500 MHz, asynchronous to ``core_clk``
   * - ``link_rst_n``
     - in
     - 1
     - async
     - east
     - link reset, active low
   * - ``budget_bytes``
     - in
     - 16
     - ``link_clk``
     - east
     - byte budget of the next packet
   * - ``budget_valid``
     - in
     - 1
     - ``link_clk``
     - east
     - budget valid
   * - ``budget_ready``
     - out
     - 1
     - ``link_clk``
     - east
     - budget ready, registered
   * - ``pkt_tdata``
     - out
     - 64
     - ``link_clk``
     - east
     - packet bytes, byte 0 of a beat in bits 7:0
   * - ``pkt_tkeep``
     - out
     - 8
     - ``link_clk``
     - east
     - valid bytes of the beat, contiguous from byte 0
   * - ``pkt_tlast``
     - out
     - 1
     - ``link_clk``
     - east
     - last beat of a packet
   * - ``pkt_tuser``
     - out
     - 1
     - ``link_clk``
     - east
     - 1 on the closing beat of a packet that a reset cut short
   * - ``pkt_tvalid``
     - out
     - 1
     - ``link_clk``
     - east
     - AXI4-Stream valid
   * - ``pkt_tready``
     - in
     - 1
     - ``link_clk``
     - east
     - AXI4-Stream ready
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers, 0 in function
   * - ``scan_in``
     - in
     - ``CHAINS``
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``CHAINS``
     -
     - south
     - scan chain outputs
   * - ``status_error``
     - out
     - 3
     - ``core_clk``
     - south
     - sticky error flags, registered
   * - ``status_busy``
     - out
     - ``LANES``
     - ``core_clk``
     - south
     - lane is coding a block, registered
   * - ``status_idle``
     - out
     - 1
     - ``core_clk``
     - south
     - nothing held and nothing to send, registered

All outputs are driven from registers of their own clock. Chains ``0`` to ``2*LANES-1`` belong to the lanes (lane ``k``
has chains ``2k`` and ``2k+1``), chains ``2*LANES`` and ``2*LANES+1`` are the top's ``core_clk`` chains and chain
``2*LANES+2`` is its ``link_clk`` chain. In the RTL ``scan_out`` is tied low; the chains are stitched in the layout.

Status flags
------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - ``status_error[0]``
     - a code block ends with ``coef_tlast`` on a beat other than its 256th, or has no ``coef_tlast`` on its 256th beat
   * - ``status_error[1]``
     - a configuration word has an unknown address or an illegal value
   * - ``status_error[2]``
     - a code block was ended early because its coded bytes would exceed 2,048
   * - ``status_busy[k]``
     - lane ``k`` is coding a block: high from the cycle after the lane starts its first pass (or finds it all-zero)
       until the cycle after its block-end record, and low for at least one cycle between two blocks
   * - ``status_idle``
     - no lane holds a code block, no round or budget is held, and the link FIFO is empty. A round is held from the
       deal of its first block until its packet has entered the link FIFO, also while it is still open

The error flags are cleared by a reset and by the ``STATUS_CLEAR`` register. ``status_error[0]`` and ``status_error[1]``
are set, and ``STATUS_CLEAR`` clears, at the first ``core_clk`` edge after the edge that takes the beat that sets or
clears them. ``status_error[2]`` is set at the second ``core_clk`` edge after the lane loads the block's closing record
(see "Records"). The lane's ``status_busy`` falls at the same edge, or later if steps of the ended block are still
passing through the lane. A set wins over a clear at the same edge.

Coefficient stream
------------------

A code block is 32 by 32 coefficients in 16-bit sign-magnitude form (bit 15 the sign, bits 14:0 the magnitude). It is
split into eight stripes of four rows, and each stripe into 32 stripe columns. The block arrives as 256 beats, stripe 0
first, and within a stripe column 0 first: beat ``n`` carries stripe ``n/32`` column ``n%32``, with the coefficient of row ``r`` of the stripe (``r`` = 0 at the top) in ``coef_tdata[16r+15:16r]``. The last
beat carries ``coef_tlast``. A coefficient of magnitude 0 with the sign bit set is coded as 0.

Blocks are dealt in round robin, lane 0 first after a reset and after a ``FLUSH`` that closes a round, and a round
holds the blocks of lanes 0 to ``LANES-1``, or those up to its ``FLUSH``. ``coef_tready`` is low while the lane that is
to take the next block has no free tile buffer, while that lane received no block of the previous round and two or more
earlier rounds are undecided, during a core reset and in the cycle after it ends. It is also low in the cycle after the
last beat of a configuration packet and while a short block is padded (see below).

A beat whose ``coef_tuser`` is 1 while no block is open starts a configuration packet. Every beat of it, up to and
including the one with ``coef_tlast``, is a configuration word. ``coef_tuser`` is not looked at on other beats.

If ``coef_tlast`` comes before the 256th beat, the block is closed with zero beats in place of the missing ones (with
``coef_tready`` low while they are inserted) and ``status_error[0]`` is set. If the 256th beat has no ``coef_tlast``, the
block ends there, the beats up to and including the next ``coef_tlast`` are dropped, whatever their ``coef_tuser``,
and ``status_error[0]`` is set.

Configuration words and registers
---------------------------------

A configuration word carries the register address in ``coef_tdata[39:32]`` and the value in ``coef_tdata[31:0]``. Bits
63:40 are ignored. Words take effect in stream order: a word applies to every block whose first beat comes after it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x01
     - ``PLANE_LIMIT``
     - 3:0
     - 11
     - Most bit planes coded in a block. Legal 1 to 11; another value sets ``status_error[1]`` and is ignored.
   * - 0x02
     - ``FRAME_ID``
     - 15:0
     - 0
     - Copied into the header of every round whose first block starts after the write.
   * - 0x03
     - ``FLUSH``
     - none
     - 
     - Closes the open round. Lanes that received no block of it count as holding an all-zero block. Without an open
       round the write does nothing.
   * - 0x04
     - ``STATUS_CLEAR``
     - 2:0
     - 
     - Each bit set clears that bit of ``status_error``.

Any other address sets ``status_error[1]``. Value bits above a register's field are ignored and set no error.
``PLANE_LIMIT`` travels with each block to its lane. ``FRAME_ID`` and the flush of a partial round are queued with their
round.

Budgets
-------

Each transfer on ``budget_*`` grants one packet of exactly ``budget_bytes`` bytes. Budgets pair with rounds in order,
whichever arrives first: the first budget after a reset is for the first round, and so on.

A budget below the header length ``H = 8 + 3*LANES`` bytes (32 for eight lanes) is answered with a packet of exactly
that many fill bytes (0x00), or with no packet if it is 0, and does not use up a round: the round waits for the next
budget.

Up to four budgets, fill and zero budgets included, are held until their turn comes, and ``budget_ready`` is low while
four are held.

Packets
-------

A packet is a whole number of bytes on ``pkt_*``, in beats of up to eight bytes; every beat but the last has
``pkt_tkeep`` = 0xFF, and the last has ``pkt_tlast`` and keeps bytes 0 to ``(budget-1) % 8``. A packet of a round is:

#. the header, ``H`` bytes;
#. the chosen bytes of each lane's block, lane 0 first, with no gaps;
#. fill bytes of value 0x00 up to the budget.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 and 1
     - ``FRAME_ID`` of the round, little endian
   * - 2 and 3
     - budget of this packet, little endian (the packet's length in bytes)
   * - 4
     - ``LANES``
   * - 5
     - round number modulo 256, counted from 0 after a core reset
   * - 6
     - bit 0: the round was closed by ``FLUSH``; bits 7:1 are 0
   * - 7
     - 0
   * - ``8+3k`` to ``10+3k``
     - block field of lane ``k``, a 24-bit little-endian word

A block field holds the chosen byte length in bits 11:0, the number of chosen passes in bits 16:12, the block's top
plane in bits 20:17 and zeros in bits 23:21. An all-zero block, or a lane without a block in a flushed round, has a field
of zero.

Link FIFO and outputs
~~~~~~~~~~~~~~~~~~~~~

Packets leave in round order. ``pkt_tvalid`` and the beat stay stable until ``pkt_tready``. ``pkt_tready`` may be low for
any time; the lanes then stall once their rings and both record slots are full, and no data are lost.

Lane ports
----------

The lane ``ebc_lane`` has no parameters. Every input is driven by a register of the top and every output comes from a
register of the lane, so each transfer takes one cycle on the wire.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - lane clock before its root gate
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register of the top, registered again in the lane
   * - ``clk_en``
     - in
     - 1
     - enable of the lane's root clock gate
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 
     - 
     - scan; ``scan_en`` also drives the root gate's test enable
   * - ``tile_valid``
     - in
     - 1
     - a beat of this lane's block is on ``tile_data``
   * - ``tile_data``
     - in
     - 64
     - beat, broadcast to all lanes
   * - ``tile_last``
     - in
     - 1
     - last (256th) beat of the block
   * - ``cfg_plane_limit``
     - in
     - 4
     - plane limit of the block, valid with its first beat
   * - ``tile_free``
     - out
     - 1
     - the lane can take a whole block, 1 during and after a reset
   * - ``rec_valid``
     - out
     - 1
     - a record is on ``rec_*`` in this cycle
   * - ``rec_pass``
     - out
     - 1
     - the record ends a pass
   * - ``rec_end``
     - out
     - 1
     - the record ends the block
   * - ``rec_length``
     - out
     - 12
     - truncation length in bytes after this pass, or the final length
   * - ``rec_level``
     - out
     - 4
     - slope level of the pass
   * - ``rec_passes``
     - out
     - 5
     - passes coded so far, this one included
   * - ``rec_plane``
     - out
     - 4
     - the block's top plane
   * - ``cut_valid``
     - in
     - 1
     - the cut of the lane's oldest uncut block is on ``cut_bytes``
   * - ``cut_bytes``
     - in
     - 12
     - chosen byte length of that block
   * - ``drain_req``
     - in
     - 1
     - read the next 64-bit word of the cut block
   * - ``drain_data_in``, ``drain_valid_in``
     - in
     - 64, 1
     - drain bus from the lane upstream in the row, 0 at the first lane
   * - ``drain_data_out``, ``drain_valid_out``
     - out
     - 64, 1
     - drain bus to the next lane or to the assembler
   * - ``status_active``
     - out
     - 1
     - the lane has work that its own clock moves on
   * - ``status_coding``
     - out
     - 1
     - the lane is coding a block, as ``status_busy`` of the top one cycle earlier

The lane registers ``core_rst_n`` once more on ``core_clk`` ahead of its root gate, so its registers leave reset one
cycle after the port rises. ``tile_free`` resets to 1, since both tile buffers are then free and a gated lane may see no
clock edge after the reset that would set it.

Records
~~~~~~~

A lane sends one record at the end of every pass (``rec_pass`` = 1) and closes every block with a record that has
``rec_end`` = 1. In the usual case the last pass's record carries ``rec_end`` as well and its ``rec_length`` is the
flushed length. An all-zero block sends a single record with ``rec_pass`` = 0, ``rec_end`` = 1 and all fields 0. A block
that was ended at 2,048 bytes closes with a record that has ``rec_pass`` = 0, ``rec_end`` = 1, the length and pass count
of its last recorded pass and its top plane. A lane sends at most one record a cycle, and records of one block are in pass
order. The top takes a record in every cycle that ``rec_valid`` is 1; there is no back pressure.

Cuts and drains
~~~~~~~~~~~~~~~

The top sends exactly one cut for every block, an all-zero block included, in block order, once the block's round is
decided. Then, unless ``cut_bytes`` is 0, it sends ``ceil(cut_bytes/8)`` pulses on ``drain_req``, at most one a cycle.
The ring takes a cut and each drain request in the cycle in which it is on the port.

A drain request in cycle ``c`` reads the ring's SRAMs at the end of ``c``, and in cycle ``c+2`` the lane drives the next
64-bit word of the block (byte ``i`` of the block in bits ``8(i%8)+7:8(i%8)``) on ``drain_data_out`` with
``drain_valid_out``, from its drain stage register. That register takes ``drain_data_in | own`` and
``drain_valid_in | own`` in every cycle, so a word passes each lane downstream in the row with one cycle of delay. The
top registers the output of each row's last lane once more, so a word drained from the lane ``d`` places upstream of its
row's last lane is in that register in cycle ``c+3+d``. Only one lane of a row drains at a time. After the last word, or
at once for a cut of 0 bytes, the lane frees the block's part of its ring.

A lane starts coding a block only when all its earlier blocks are cut and drained, so its ring holds no other block
while it codes. The top therefore holds the records of at most one undecided block of each lane. For this rule the lane
counts cuts and drain requests a cycle after they are on the port, and it needs a clock edge in that cycle (see "Lane
clock").

Lane clock
~~~~~~~~~~

The top drives ``clk_en`` of lane ``k`` high:

* while ``core_rst_n`` of the lane is low
* in every cycle in which it drives a tile beat to the lane, and from the cycle before the first beat of a block until
  the cycle after its last
* in every cycle in which it drives a cut or drain request to the lane, and in the cycle after it
* while any lane upstream of ``k`` in its row is draining
* in the cycle after every cycle in which ``status_active`` was high

The lane keeps ``status_active`` high while it codes and can progress, in the cycle in which it drives a record, and in
the two cycles after a cut or drain request. A lane that waits for a cut, a drain request or its next block drops
``status_active`` and its clock stops.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Coder write and drain read of the ring in one cycle
     - The drain read goes first, and the coder's word waits in a four-word buffer. By the start rule this does not
       happen while a block is coded.
   * - Tile load into one buffer while the other is read
     - Independent: each buffer is a separate SRAM. A block is loaded only into a free buffer.
   * - Records from several lanes in one cycle
     - All are taken in that cycle; each lane has its own record slots.
   * - Budget before its round
     - Held in the budget FIFO until the round is decided.
   * - Budget after its round
     - The round's records stay held, and each lane stops coding until its block is cut and drained. Its tile
       buffers can still be loaded.
   * - Configuration word during a block
     - Not possible: a configuration packet starts only between blocks. A word applies from the next block on.
   * - ``FLUSH`` with no open round
     - No effect.
   * - Block end and ``FLUSH`` in one stream
     - Order of arrival decides; a ``FLUSH`` after the last block of a round finds no open round.

Resets
------

Both resets are asynchronous at the pins, active low, and must be held for at least 16 cycles of ``core_clk`` and 8 cycles
of ``link_clk``, with both clocks running. Each is synchronized in its own domain. All registers have synchronous resets.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - Every core register is cleared: lanes, rounds, records, held budgets' pairing, configuration registers. Both
       sides of both crossings are cleared. ``coef_tready``, ``status_error``, ``status_busy`` and ``status_idle`` are 0
       from the second ``core_clk`` edge after the fall. On the link side, from the third ``link_clk`` edge after the
       fall, ``budget_ready`` is 0, held budgets are discarded, and a packet in flight on ``pkt_*`` is closed by one
       beat with ``pkt_tlast``, ``pkt_tuser``, ``pkt_tkeep`` = 0x01 and data 0, held until accepted. Budgets accepted
       before that edge are discarded too.
   * - ``link_rst_n`` low
     - Link registers and both sides of both crossings are cleared. ``budget_ready`` and every ``pkt_*`` output are 0
       from the second ``link_clk`` edge at the latest. Held budgets are discarded. The rest of the packet being
       written is dropped on the core side and its round counts as sent; later rounds wait for new budgets. The core
       domain otherwise runs on.
   * - Release
     - ``coef_tready`` can rise on the second ``core_clk`` edge after the core reset is released. ``budget_ready`` rises
       once both resets are released and synchronized in the link domain, within four ``link_clk`` edges of the later
       release.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
   * - ``link_clk``
     - 2.0 ns
     - 10 ns

In ``func`` ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and the chains shift at 100 MHz.

Either clock may run slower than in the table, in any ratio to the other. The throughput figures are those of the
``func`` periods.
