Rasht-EBC specification
=======================

Rasht-EBC is the embedded bit-plane encoder of a 60 GHz VR link chip. It codes wavelet code blocks of 32 by 32
coefficients into embedded bit streams and cuts every packet at the byte budget that the link MAC grants. It is built in
ASAP7 for a core clock of 800 MHz and a link clock of 500 MHz, in two levels: the top ``ebc_top`` and ``LANES`` copies of
the hardened lane ``ebc_lane``. The ports and formats are in *Rasht-EBC interface*. This document gives the coding
algorithm, which the reference model implements bit for bit, and derives the main sizes and margins.

Coding
------

The coding follows the tier-1 coder of *ITU-T T.800, JPEG 2000 image coding system: Core coding system*, Annex D, with the
arithmetic coder of its Annex C, in the code-block style with vertically causal contexts (D.7) and with no other mode
switch. Everything in this section is exact; the reference model and the RTL give the same bytes.

Planes
~~~~~~

Let ``m`` be a coefficient's 15-bit magnitude and ``M`` the OR of all 1,024 magnitudes of a block. The block's top plane
``P`` is the index of the highest set bit of ``M``. A block with ``M`` = 0 is all-zero: it codes nothing. Otherwise the
block codes ``N = min(P+1, L)`` planes, ``P`` down to ``P-N+1``, where ``L`` is the block's ``PLANE_LIMIT``. The top
plane has a cleanup pass only. Every later plane has a significance propagation pass, a magnitude refinement pass and a
cleanup pass, in that order, so a block has ``3N-2`` passes, at most 31.

Scan order
~~~~~~~~~~

Within a pass the stripes are visited top to bottom, the columns of a stripe left to right, and the four coefficients of
a stripe column top to bottom. The neighbours of a coefficient are the eight around it inside the block; neighbours outside
the block are insignificant. With vertically causal contexts a neighbour in the next stripe down is taken as
insignificant, whatever its state.

State
~~~~~

Each coefficient has a significance bit ``sigma`` (0 at the start of a block), a flag ``refined`` (it has had a
refinement decision) and a flag ``coded`` (it was coded in the current plane's significance propagation pass). A
coefficient becomes significant when its bit of the current plane is coded as 1 in a significance propagation or cleanup
pass. The sign bit is that of the input word, and is used for neighbours only once ``sigma`` is 1.

Passes
~~~~~~

Significance propagation pass of plane ``p``: every coefficient with ``sigma`` = 0 that has at least one significant
neighbour (counting the ones that became significant earlier in this pass) is coded: a zero-coding decision with its bit
``(m >> p) & 1``; if the bit is 1, a sign decision follows and ``sigma`` becomes 1. Every coefficient coded here gets
``coded`` = 1.

Magnitude refinement pass of plane ``p``: every coefficient that was significant before this plane's significance
propagation pass starts gets a refinement decision with its bit ``(m >> p) & 1``, and then ``refined`` = 1.

Cleanup pass of plane ``p``: every coefficient with ``sigma`` = 0 and ``coded`` = 0 is coded. A stripe column whose four
coefficients all have ``sigma`` = 0, ``coded`` = 0 and a zero-coding context of 0 when the column is reached is coded in run
mode: one run-length decision, 0 if all four bits are 0 (the column is then done) and 1 otherwise; after a 1, two uniform
decisions give the row of the first 1 (most significant bit first), its sign decision follows, the coefficient becomes
significant, and the rows below it are coded one by one as below. Any other coefficient of the pass is coded with a
zero-coding decision and, if its bit is 1, a sign decision. At the end of the pass ``coded`` is cleared for every
coefficient.

Contexts
~~~~~~~~

Nineteen contexts, numbered as follows.

.. list-table::
   :header-rows: 1

   * - Context
     - Use
     - Initial state index
   * - 0 to 8
     - zero coding, Table D.1 for the LL and LH sub-bands, context ``n`` being the label ``n``
     - 4 for context 0, else 0
   * - 9 to 13
     - sign coding, Table D.3 labels 9 to 13
     - 0
   * - 14 to 16
     - magnitude refinement, Table D.4 labels 14 (first refinement, no significant neighbour), 15 (first, some significant
       neighbour) and 16 (later refinements)
     - 0
   * - 17
     - run length
     - 3
   * - 18
     - uniform
     - 46

All MPS values start at 0. Every context is reset to its initial state at the start of every block; nothing else resets a
context. The sign decision codes ``sign XOR xorbit`` in the context that Table D.3 gives, where the contributions of the
horizontal and vertical neighbours are counted as D.3.2 states (with the neighbour below the coefficient taken as
insignificant when it lies in the next stripe).

Arithmetic coder
~~~~~~~~~~~~~~~~

The MQ coder of Annex C: Table C.2 for Qe and the state transitions, ``INITENC`` at the start of every block (A = 0x8000, C
= 0, CT = 12, B = 0, and the byte before the first byte of the block's stream is not part of it), ``CODEMPS`` and
``CODELPS`` with conditional exchange, ``RENORME``, ``BYTEOUT`` with bit stuffing after 0xFF, and ``FLUSH`` with
``SETBITS`` at the end of the block, whose final 0xFF byte, if any, is not kept. The block's stream is the bytes that
``BYTEOUT`` writes, in order, its first byte at offset 0.

Steps
~~~~~

The modeler hands the coder one step a cycle. A step belongs to one coefficient, or to one run-length column, and holds
one or two decisions in different contexts:

.. list-table::
   :header-rows: 1

   * - Step
     - Decisions
   * - zero coding, bit 0
     - ZC
   * - zero coding, bit 1
     - ZC, SC
   * - refinement
     - MR
   * - run-length column of four zeros
     - RL (0)
   * - run break
     - RL (1), UNI (first position bit)
   * - run position
     - UNI (second position bit), SC
   * - each row after the first 1 of a run break
     - as zero coding

Pass records
------------

At the end of pass ``k`` (``k`` = 0 for the top plane's cleanup pass) of plane ``p`` the lane records:

* its truncation length ``L_k = n + 4``, where ``n`` is the number of ``BYTEOUT`` calls so far in the block. For the
  block's last pass ``L_k`` is the flushed length of the whole stream instead. The top also limits every ``L_k`` of a
  block to the block's final length. At a pass end the code register still holds ``19 - CT`` bits below byte ``n``, so
  with ``CT`` of 1 or 2 the pass's interval reaches into byte ``n + 3``; ``n + 3`` bytes then fail to decode in about one
  pass end in 6,000, and ``n + 4`` bytes always cover the register.
* its distortion weight ``W_k = 3*S + R``, where ``S`` counts coefficients that became significant in the pass and ``R``
  counts refinement decisions in it.
* its rate ``D_k = L_k - L_{k-1}``, with ``L_{-1}`` = 0, or 0 where that is negative.
* its slope level ``V_k = min(v, V_{k-1})``, with ``V_{-1}`` = 15, where ``v`` is 15 if ``D_k`` = 0, else 0 if ``W_k`` = 0,
  else ``clamp(2p + msb(W_k) - msb(D_k) - 8, 0, 15)``, ``msb(x)`` being the index of the highest set bit of ``x``.

Slope levels never rise within a block, so cutting a block at a threshold ``t`` keeps the passes whose level is at least
``t``, which are a prefix of the block's passes.

A pass that adds bytes without weight (``W_k`` = 0 and ``D_k`` above 0) gets level 0, and so does every pass after it.
This is common, since a significance propagation pass whose zero coding decisions make no coefficient significant can
still complete a byte. ``tests/level_drop.py`` finds such a pass before the last pass in 224 of 369 random blocks with
two or more passes (the model's random blocks of seeds 0 to 399), with a median of 62% of the block's weight after
it, and in 11 of the 32 blocks of the ``workload`` case, with a median of 25%. At a threshold above 0 such a block
keeps only the passes before it, and only the room shared in lane order can add later ones. The packet length is
still exact, and no requirement bounds the quality of the cut. A rule that carried such a pass's bytes into the rate
of the next pass with weight would keep more weight for the same budget, but it would change the recorder and the
model, and the design keeps the rule above.

Bytes at offsets above 2,047 of a block's stream are never stored. If a pass ends with ``L_k`` above 2,048, it is not
recorded: the stream is flushed there, the block ends with a record that has ``rec_pass`` = 0, ``rec_end`` = 1, the pass
count of the last recorded pass and ``min(L_{k-1}, F)`` as its length (``F`` being the flushed length), and
``status_error[2]`` is set. If that happens in the first pass, the record has pass count 0 and length 0. The block's top
plane is in every record.

Rate control
------------

For each block ``b`` of a round and each threshold ``t`` from 0 to 16, ``len_b(t)`` and ``passes_b(t)`` are the length and
pass count of the last pass of ``b`` whose level is at least ``t``, or 0 where there is none (so ``t`` = 16 keeps
nothing). With the round's budget ``G`` and the header length ``H``:

#. ``T(t) = H + sum over b of len_b(t)``, which never rises with ``t``.
#. The threshold ``t*`` is the smallest ``t`` with ``T(t) <= G``. It exists, since ``T(16) = H <= G`` (smaller budgets are
   answered with fill alone).
#. The room ``R = G - T(t*)`` is shared in lane order: for ``b`` = 0 to ``LANES-1``, block ``b`` takes the smallest
   ``t_b <= t*`` with ``len_b(t_b) - len_b(t*) <= R``, and ``R`` falls by that amount.
#. Block ``b`` is cut to ``len_b(t_b)`` bytes and ``passes_b(t_b)`` passes, and fill bytes make up ``R``.

The packet then holds exactly ``G`` bytes. Only whole passes are ever kept, and nothing is coded again.

The reference model's decoder takes a packet, reads the header, decodes each block's kept bytes with the MQ decoder of
Annex C (reading 0xFF after the kept bytes end) through its kept passes, and gives back every coefficient's magnitude
bits from the top plane down to the last kept pass. Those bits equal the input's.

Lane pipeline
-------------

A lane loads one block while it codes another. The load side writes the 256 beats of a block into the free tile buffer
and ORs the magnitudes of every beat into a 15-bit register kept with that buffer, together with the block's plane
limit. The block's top plane is therefore known when its last beat is written, and coding starts without a scan of the
block. The coding side is the lane controller, the modeler, the step FIFO, the coder and the ring. The modeler never
waits for a coding result, because the magnitude bits decide every outcome of the pass state. Each stage below takes
one cycle, and the first step of a block reaches the coder loop eight cycles after its first pass starts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - word read
     - ``ebc_modeler``
     - read of the next word of the pass's word mask from the register file, at most four words ahead of the window
   * - word queue
     - ``ebc_window``
     - the word joins a queue of four, with its ``coded`` bits cleared unless its tag is set
   * - select
     - ``ebc_modeler``, ``ebc_window``
     - first stripe column with a member in the current or the next word, tile buffer read of that column, its
       neighbourhood registered
   * - evaluate
     - ``ebc_context``, ``ebc_member``
     - membership, contexts and decisions of the column, up to five entries and the new state, and the member test of
       the column to its right with that state
   * - pack
     - ``ebc_modeler``
     - the column's entries packed into at most four, then a push register
   * - FIFO
     - ``ebc_step_fifo``
     - 32 entries and an output register
   * - load
     - ``ebc_mq_coder``
     - context array read and Table C.2 decoded for both decisions
   * - loop
     - ``ebc_mq_coder``, ``ebc_mq_interval``
     - A and both context states through both decisions
   * - operation queue
     - ``ebc_mq_queue``
     - four operations for the byte stage
   * - byte
     - ``ebc_mq_byte_out``
     - code register C and counter CT, ``BYTEOUT`` with carry and bit stuffing, at most one byte a cycle
   * - ring
     - ``ebc_ring``
     - bytes packed into 32-bit words through a four-word buffer, SRAM write

Tile store
~~~~~~~~~~

Each tile buffer holds one block, one stripe column of four coefficients a word, at address ``32*stripe + column``,
which is the beat order. A buffer is written by the tile bus at one beat a cycle and read by the modeler at one column a
cycle, and the two buffers swap at the end of a block. A buffer becomes free after the block's last pass has been
evaluated.

Pass state and word flags
~~~~~~~~~~~~~~~~~~~~~~~~~

The pass state is kept in the 64x64 register file as given in the section "State": word ``w`` holds stripe ``w/8``,
columns ``4*(w%8)`` to ``4*(w%8)+3``, with the bits ``{refined, coded, sign, sigma}`` of coefficient (column ``c``, row
``r``) at ``4*(4*c+r)``. Every word is read as zero in the block's first pass, so the register file is not cleared
between blocks. The lane controller keeps four flags and a tag for each word in registers. The flags are written from
the state write-back of the word and reset at the start of every block.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when the word holds
     - Value at block start
   * - significant
     - a significant coefficient
     - 0
   * - insignificant
     - an insignificant coefficient
     - 1
   * - insignificant uncoded
     - an insignificant coefficient whose ``coded`` bit is 0
     - 1
   * - significant uncoded
     - a significant coefficient whose ``coded`` bit is 0
     - 0
   * - tag
     - ``coded`` bits of the current plane (set at a write in a significance propagation pass)
     - 0

The tags of all words are cleared when a cleanup pass ends. A word whose tag is clear is read with all its ``coded``
bits at 0, and its uncoded flags are taken to equal the plain ones. This clears the ``coded`` bits of the whole block in
one cycle, without 64 writes.

The window keeps the ``sigma`` and ``sign`` bits of the first and last column of every word (1,024 bits) and of the
bottom row of stripes 0 to 6 (448 bits), 1,472 bits in all, written as a word leaves the window. A word's neighbours in
the words beside it and in the stripe above come from these registers, so a word that is skipped is never read just to
serve as a neighbour, and each visited word costs one read of the register file. With vertically causal contexts
nothing of the stripe below is read. When the next word follows the current one in its stripe, or lies below it, it
takes the current word's state with the column just evaluated merged in.

Word mask
~~~~~~~~~

At the start of each pass the lane controller forms a mask of the words that can hold members, and the modeler reads
only those words. A pass whose mask is empty pushes its pass end and nothing else.

.. list-table::
   :header-rows: 1

   * - Pass
     - Word read when
   * - significance propagation
     - it holds an insignificant coefficient and its stripe is reached
   * - magnitude refinement
     - its significant uncoded flag is set
   * - cleanup
     - its insignificant uncoded flag is set

A stripe is reached when it holds an insignificant coefficient and either it or the stripe above holds a significant
coefficient, or the stripe above is reached. Significance can enter a stripe during the pass only from its own
coefficients or from the stripe above, so no word outside the mask holds a member.

In the refinement and cleanup passes the mask is exact. In the significance propagation pass it is not. A word with
both significant and insignificant coefficients always holds a member, because its 16 positions are connected, but a
word of insignificant coefficients in a reached stripe may have no significant neighbour. Such a word passes through
the window in one cycle without an evaluation. The section "Cycle bound" shows that these cycles are paid for by
run-length steps.

Within a word the window selects only stripe columns that hold a member. In the significance propagation pass the
column under evaluation can give a member to its right neighbour. The member test of that neighbour is made in the
evaluate cycle with the evaluated column's new state, so the next selection never waits for it.

Context unit and step FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The context unit evaluates one stripe column a cycle. It resolves the chain down the column in that cycle, so a
coefficient that becomes significant changes the contexts of the rows below it at once. It gives one entry for each step
of the section "Steps", in scan order, from five slots: one for the run-length decision and one for each row. A column
gives at most four entries, except a run that breaks in row 0, which gives five (the run break, the run position and
three zero-coding steps). The pack stage pushes at most four entries a cycle, so that column is pushed over two cycles
and the next column waits one cycle.

The step FIFO holds 32 entries of 18 bits. The modeler is held while the FIFO's count, the entries in its push register
and 14 more would exceed 32. The check is registered, and the 14 are the entries still on their way when it takes
effect: four in the push register, five in the pack stage and five from the column then in evaluation. The FIFO holds at
least 18 entries whenever the modeler is held. An assertion in ``ebc_step_fifo`` checks that the FIFO never overflows.
In the workload of *Test cases* the FIFO holds at most 26 entries and at least 18 in every cycle in which the modeler
is held (``tests/fifo_probe.sh``). The margin keeps the six entries above for a coder that takes no entry for a while.

.. list-table::
   :header-rows: 1

   * - Entry
     - Bits
     - Field
   * - decision
     - 17
     - 0
   * - decision
     - 16
     - a second decision follows
   * - decision
     - 15:11
     - context of decision 1
   * - decision
     - 10
     - bit of decision 1
   * - decision
     - 9:5
     - context of decision 2
   * - decision
     - 4
     - bit of decision 2
   * - decision
     - 3:0
     - 0
   * - pass end
     - 17
     - 1
   * - pass end
     - 16
     - last pass of the block
   * - pass end
     - 15:12
     - plane ``p``
   * - pass end
     - 11:0
     - ``W_k = 3*S + R``, at most 3,072

Contexts are numbered as in the section "Contexts". A sign decision carries ``sign XOR xorbit``.

Coder loop
~~~~~~~~~~

The coder takes one step a cycle. In the load cycle it reads the state index ``I`` and the MPS of both contexts of the
step from the context array (19 entries of 7 bits) and decodes Table C.2 into the loop's registers. For each decision
these hold:

* the MPS and ``I``
* ``Qe(I)`` and ``Qe(I)`` renormalized, which is the interval after an exchange
* the LPS shift, the number of doublings that bring ``Qe(I)`` to 0x8000 or above
* ``NMPS(I)``, ``NLPS(I)`` and ``SWITCH(I)``

No table lookup lies in the loop. In the next cycle the loop forms ``A - Qe`` of the first decision and compares it with
0x8000 and with ``Qe``. The second decision is worked out at the same time for each interval that the first can leave
(``A - Qe`` unchanged, shifted once or twice, or the first state's renormalized ``Qe``), and the first decision's
outcome selects one of the four. The new states of both contexts are decoded beside the loop from the held ``NMPS``
and ``NLPS``, so only a select follows each decision. The two decisions of a step always use different contexts (see
"Steps").

An MPS decision changes its context's state only when A renormalizes, that is when ``A - Qe`` falls below 0x8000.
Context 16 in state 1 (``Qe`` = 0x3401) moves to state 2 when A is 0xB000 (``A - Qe`` = 0x7BFF) but stays in state 1
when A is 0xB800 (``A - Qe`` = 0x83FF). A depends on every earlier decision of the block, so an A that lags by one stage
gives the next decision in that context the wrong ``Qe`` and the stream cannot be decoded. A and the context states are
therefore updated in the same cycle.

The context array is written a cycle after the step, from the loop's result registers. A step loaded in that cycle
takes the state of a context just written from those registers, and a step that fires directly after one using the same
context takes the new state from them as well.

At the slow corner the loop has 297 ps of slack in synthesis on LVT cells and 77 ps on RVT, against the 1,250 ps
period. The byte stage's code register misses by 66 ps on RVT alone, so the lane is built from LVT cells, which the
requirements allow.

Byte stage
~~~~~~~~~~

The loop hands each step to the byte stage as one operation: the ``Qe`` to add to C and the shift of each decision.
A pass end becomes an operation with its plane, ``W_k`` and the interval A for the flush. A queue of four operations
lies between the two, and the loop stops while it is full.

The byte stage applies both decisions of an operation to C and CT and performs up to two ``BYTEOUT`` calls a cycle,
with carry and bit stuffing. An operation ends in the cycle of its first call if fewer than 15 of its shifts remain
after that call, so every operation of fewer than 16 shifts takes one cycle. Otherwise the stage makes the one call,
keeps the rest of the operation and goes on with it in the next cycle. The largest shift of one step is 30 (two LPS
decisions with ``Qe`` = 0x0001), which takes at most three cycles. The extra cycles are rare: none in 352,892 steps of
the workload blocks, whose largest shift in one step is 10, and 3 in 35,689 steps of a set of rare symbols.

Nothing else holds the byte stage while a block is coded. A carry is added to the held byte in the same cycle, and bit
stuffing only reloads ``CT`` with 7 instead of 8. The ring takes up to two bytes in every cycle: its buffer gains at
most one word a transfer and writes one into the SRAMs in every cycle, and under the start rule no drain read takes
the SRAMs and no earlier block limits the room.

A pass end takes one cycle. The last pass end of a block flushes (``SETBITS`` and two ``BYTEOUT`` calls) in seven
cycles. A pass end with ``n`` above 2,044, where ``L_k = n + 4`` would exceed 2,048, flushes in the same way, and the
byte stage then drops the block's operations up to its last pass end. The modeler and the loop still pass those steps at
one a cycle.

Recorder and ring
~~~~~~~~~~~~~~~~~

At a pass end the byte stage reports ``n`` and ``W_k``, and for the last pass the flushed length ``F``. The recorder
forms ``L_k``, ``D_k`` and ``V_k`` as in the section "Pass records" through two register stages and loads the record
register, one record a cycle at most. A pass whose ``L_k`` exceeds 2,048 is not recorded, and the recorder closes the
block as that section describes. For an all-zero block the lane sends its single record and closes an empty block in
the ring, so that its cut pairs with a ring block like every other cut.

The ring stores the coder's bytes as described in *Rasht-EBC interface*, section "Cuts and drains". Each block starts at
a 64-bit row. The write side packs bytes into 32-bit words through a four-word buffer and pads the block's last row
before it closes the block. A drain read takes both SRAMs in one cycle and goes before a buffer write.

Ring size
~~~~~~~~~

Legal blocks can code more than 2,048 bytes, so the rule of the section "Pass records" is needed. A block of 11 planes
makes at most 12,544 decisions: one for each coefficient in each plane, one sign decision for each coefficient, and two
more for each of at most 128 breaks in row 0. The stream grows with the shifts of the code register, not with the
decisions. A byte leaves for every 8 shifts (7 after 0xFF), and one LPS decision shifts up to 15 times (``Qe`` =
0x0001). With every bit chosen against the coder, one context alone settles at 8 shifts in 6 decisions, which fills
2,048 bytes with 12,288 decisions. Two contexts in turn do better. In the order 16, 16, 16, 15, 15, 15, 15, with context
16 in states 43 to 45 and context 15 in states 19 and 20, the coder shifts 20 times in 7 decisions. The LPS of context
16 at state 45 leaves A at 0x8000, so its next MPS renormalizes at state 43, and the four decisions of context 15 then
bring A to 0x8003, so its MPS at state 44 renormalizes as well. A refinement pass whose members are refined for the
first time at four of every seven places in scan order, and once more at the other three, follows that order.

The long block of the ``overflow`` case is built in this way in its refinement passes of planes 8 and 7, which code 2.5
and 2.9 shifts a decision, and its stream is 2,053 bytes long. Its 30th pass ends with ``n`` = 2,052, so the lane
records 29 passes, closes the block at 1,885 bytes and sets ``status_error[2]``. The case also holds two blocks whose
last refinement pass ends at ``n`` = 2,044 and 2,045, one ``BYTEOUT`` either side of the rule. The first is recorded
whole. The second is ended, although its flushed stream of 2,046 bytes would fit, because its pass end needs 2,049 bytes
to cover the code register. The top-level run ``overflow`` checks the packets of the case's four rounds and that
``status_error[2]`` rises within 2 core cycles of the end of lane 0's busy time for the long block. It also checks
that two lanes given the same block in one round are busy for the same number of cycles. The lane testbench's
``overflow`` set codes the three blocks and then lane 0's block of the third round, whose coder loop waits once on a
full operation queue, in one lane and checks their records and bytes.

Start rule
~~~~~~~~~~

A lane starts coding a block only when all its earlier blocks are cut and drained. Its ring then holds no other block
while it codes, no drain read takes the SRAMs, and the coder never waits for the ring. The lane controller counts cuts
and drain requests a cycle after they reach the port and checks the rule with those counts.

The rule costs throughput, because a lane stays idle from its block-end record until that block's round is decided and
its bytes have been drained. With the earlier rule, which let a lane start while one earlier block was uncut, the
workload gave 564 million coefficients a second with eight lanes, but its longest block took 17,825 cycles because it
waited for ring room while it was coded. With the start rule the workload gives 516 million coefficients a second with
eight lanes and 11,448 cycles for its longest block. Scaled by the lane count, seven lanes give about 451 million and
six about 387 million (estimates), against the 398 million required, so ``LANES`` must be 7 or 8.

Cycle bound
-----------

The throughput target needs at most 11,500 core cycles for an 11-plane block, from the start of its first pass to its
block-end record, and the lane testbench checks that limit on every block of its worst-case, mixed and random sets and
on the block of the ``stall`` case, which misses it. The bound below counts the coder's entries, the modeler's cycles
that the coder can see, the byte stage and the pipeline at both ends. The start rule keeps the ring from holding the
coder, and the lane's clock runs while it codes.

Step count
~~~~~~~~~~

In every plane each coefficient is a member of exactly one pass, and each member takes one step, with two exceptions in
the cleanup pass. A run-length column of four zeros takes one step for four coefficients, three fewer. A run that breaks
in row ``r`` takes two steps for the run break and the run position and then ``3-r`` zero-coding steps, so ``5-r`` steps
for four coefficients. Only a break in row 0 adds a step.

A column that breaks its run holds a significant coefficient from then on. Its own run mode ends, and both neighbouring
columns of its stripe have a significant horizontal neighbour in every later pass, so neither can enter run mode again.
The columns of a stripe that ever break a run therefore contain no two neighbours, which allows at most 16 of 32
columns, and this holds for the whole block, not for each plane. A block has at most 8 x 16 = 128 breaks in row 0 in all
its planes. The limit is reached: a block whose even columns have magnitude 1,024 in row 0 and whose other coefficients
have magnitude 1 breaks in row 0 in all 16 even columns of every stripe in its top plane.

With ``Z`` run-length columns of four zeros in the block, the steps of an 11-plane block are at most ``11 x 1,024 + 128
- 3*Z``, which is ``11,392 - 3*Z``. With one pass-end entry for each of the 31 passes, the coder takes at most ``11,423
- 3*Z`` entries, one a cycle.

Modeler cycles
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
     - Entries pushed
   * - stripe column with a member
     - 1, or 2 for a run that breaks in row 0
     - 1 to 4, or 5
   * - word read in a significance propagation pass without a member
     - 1
     - 0
   * - pass end
     - 1
     - 1
   * - turnaround after a pass end: controller set-up, pass start, first word read, first select
     - 4
     - 0
   * - empty pass: set-up, pass start and pass end
     - 3
     - 1

Every evaluate cycle pushes at least one entry. The modeler's cycles that push nothing are the turnarounds, the empty
passes and the words read without a member.

A word read without a member costs no more than the steps it saves. Such a word ``w`` in the significance propagation
pass of plane ``p`` is all insignificant, and every neighbour position around it (the columns beside it and the row
above) is insignificant when it is scanned. Significance never ends, so ``w`` and all those positions were insignificant
throughout the cleanup pass of plane ``p+1``, and ``w`` had no member in the significance propagation pass of plane
``p+1`` either. Each of its four columns was therefore coded in that cleanup pass as a run-length column of four zeros,
12 steps fewer than one a coefficient, and each such column is counted once. With ``V`` words read without a member,
``V <= Z/4``, and the entries and these cycles together are at most ``11,423 - 3*Z + Z/4``, which is at most 11,423.

FIFO lead
~~~~~~~~~

A block's time is at most the sum over its passes of the larger of the coder's entries and the modeler's cycles, the
turnaround included, plus the fill and the flush. The FIFO's lead lowers it further: a pass in which the modeler pushes
more entries than it takes cycles leaves entries queued, and the coder takes them during the next turnaround. The
coder waits only when a stretch without pushed steps outlasts the lead. Counted in this way with every turnaround in
full, the block with 128 breaks in row 0 takes 11,471 cycles, and 11,494 with the fill and the flush.

The rule of the larger of the two fails for a pass that pushes more entries ahead of the coder than the FIFO can
hold and then reads words without a member. The modeler is held for room there, and its held cycles add to the pass
because no entry is pushed after them: in the case ``holds`` of *Test cases* each significance propagation pass
pushes 56 entries in 16 cycles, is held for 18 cycles and takes 95 cycles, against 77 by the rule. No hold margin
avoids this, since at least 38 entries would have to wait at once. The bound below does not rest on the rule: it
counts the entries and every cycle that pushes nothing in full, and the coder waits only when the FIFO is empty,
which never happens while the modeler is held (it then holds at least 18 entries).

Apart from words read without a member, which are counted in full above, the longest stretch without a pushed step is 11
cycles: the turnaround after a non-empty pass through two empty passes (a cleanup pass and the next significance
propagation pass), in which three pass ends are pushed. The coder then needs a lead of eight entries. No three passes in
a row can be empty. The FIFO holds at least 18 entries whenever the modeler has been held, which happens in a pass that
pushes at least 18 entries more than it takes cycles.

Every plane has such a pass unless more than about 190 of its 256 columns are run-length columns of four zeros. In each
plane a column that is not such a run-length column gives at least one entry more than its evaluate cycles, because its
four members fall in at most three passes or its run break gives more than one entry a cycle. The plane then pushes at
least ``256 - Z_p`` entries more than it takes evaluate cycles, ``Z_p`` being its run-length columns, and one of its
passes pushes at least a third of that. Between two such passes lie at most four others. The five turnarounds up to the
second one take at most 20 entries of a lead of 18, so at most 2 cycles a plane reach the coder, 20 for the block. A
plane with more run-length columns saves over 570 steps, far more than its turnarounds. This part is argued rather than
proved in every detail, and the 20 cycles are an estimate.

Byte stage cycles
~~~~~~~~~~~~~~~~~

An operation takes one cycle, and one more for each ``BYTEOUT`` call after which 15 or more of its shifts remain. Its
first call comes after at least one shift, since ``CT`` is at least 1, and each further one 7 or 8 shifts later. Two
reloads of 7 never follow each other, because the byte taken after an 0xFF is at most 0x8F. When ``B`` becomes 0xFF,
the bits of C kept below it are less than 2^19 and A is less than 2^16, so the interval ends less than 2^19 + 2^16
above the lowest bit of ``B``. Later intervals lie inside it, so at the next call, 8 shifts later, C is below 2^27 +
2^24 and the byte C >> 20 is below 0x90. Two calls therefore span at least 15 shifts, and the stage never needs a third
in one cycle.

An operation with one added cycle shifts at least 16 times, and one with two at least 1 + 7 + 15 = 23 times. Three
would need 1 + 7 + 8 + 15 = 31 shifts, more than a step makes. Every added cycle thus comes with at least 11.5 shifts.
A block that is not ended early makes at most 2,047 ``BYTEOUT`` calls before its flush, because its flushed length is
at most 2,048 and the flush adds two. ``CT`` starts at 12 and is reloaded with at most 8, so the block's steps shift the
code register at most 12 + 8 x 2,046 + 7 = 16,387 times. The added cycles are therefore at most 16,387 x 2 / 23, that
is 1,424, and the byte stage stops the loop for at most that many cycles of a block.

Blocks reach far less. An added cycle needs a step of at least 16 shifts. One decision shifts at most 15 times, so both
decisions of such a step renormalize, and one of them shifts 8 times or more, which is an LPS in states 39 to 45
(``Qe`` of 0x0085 or less). A context climbs into those states only through MPS decisions that renormalize, and at such
a small ``Qe`` an MPS renormalizes only with A close to 0x8000. The order of the section "Ring size" gives one LPS at
state 45 in every 7 decisions. The block of the ``stall`` case has the step limit of 11,392 steps (128 breaks in row 0)
and a refinement pass of plane 8 in that order. In the lane testbench its byte stage never holds the loop, and the
block takes 11,445 cycles (116 held cycles and 11,563 cycles with one call a cycle). The long block of the
``overflow`` case is not held either (197 cycles with one call a cycle).

Bound
~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Basis
   * - coder entries, with words read without a member
     - 11,423
     - proved above
   * - turnarounds that the FIFO's lead does not hide
     - 20
     - argued above, estimate
   * - byte stage cycles that stop the loop
     - 1,424
     - bounded in "Byte stage cycles", none measured on the block of the ``stall`` case
   * - ring waits
     - 0
     - start rule
   * - fill before the first step and flush after the last pass end
     - 23
     - measured 21 to 23: 8 cycles before the first step, the rest through the flush, the ring's last row and the
       recorder
   * - total
     - 12,890
     -

The bound is 12,890 cycles, 1,390 over the target. Without the byte stage it is 11,466, 34 below, so the target holds
for a block whose byte stage stops the loop for at most 34 cycles. The workload's blocks make no added cycle. The lane
testbench runs the block of the ``stall`` case against the bound of 12,890 cycles and 1,424 held cycles and against the
target, and it meets both with 11,445 cycles. It also measures the three worst cases of the other parts with the clock
always on. The block whose 1,024 magnitudes lie in 1,024 to 2,047 (20 empty passes) takes 11,317 cycles, the block with
one zero in every word 11,318, and the block with 128 breaks in row 0, which reaches the step limit, 11,444. That is its
11,423 entries plus 21, so no turnaround reached its coder. With the clock gated it takes 11,445. The workload run
reported 11,448 as ``FIGURE block_cycles``, counted from ``status_busy``, with the byte stage of one call a cycle.

The bound is not proved in these cases:

* a block that the 2,048-byte rule ends early. Its block-end record comes at the flush, and the lane stays busy until
  the rest of its steps have passed the loop. That time is not timed against the bound. The long block of the
  ``overflow`` case sends its block-end record after 11,247 cycles.
* the turnaround estimate of 20 cycles, which rests on the argument above.

Records and headers
-------------------

The record and header formats are in *Rasht-EBC interface*, sections "Records" and "Header". Every block ends with a
block-end record that carries its top plane and its pass count, so an all-zero block (pass count 0) still closes its
round. Cuts fall only at pass ends, because a decoder cannot tell where the valid decisions of a pass end. The header
carries the top plane, the pass count and the byte length of every block, which is all that a decoder needs to stop
after the kept passes. Whole passes that still fit after the threshold are added in lane order, and fill bytes make up
the rest.

Decision latency
----------------

The first header beat of a packet must enter the link FIFO within 16 core cycles of the last of three events: the
round's final record (for a round closed by ``FLUSH``, the later of its final record and the ``FLUSH`` word), the
arrival of its budget in the core domain, and the last beat of the previous packet entering the FIFO. The final record
is the last pass's record, which carries ``rec_end``, except for an all-zero block or a block ended at 2,048 bytes.

The rate controller keeps ``len_b(t)`` and ``passes_b(t)`` for ``t`` = 0 to 15 in one row for each lane and round slot.
A pass record of level ``V_k`` writes ``L_k`` and its pass count into every entry ``t <= V_k`` of its lane's row. Each
entry has its own clock gate, enabled by its record, its clear or the reset, so the rows cost no hold multiplexers. The
totals ``T(t)`` are kept per slot and built as blocks end: a block-end record marks its lane, and one marked lane a cycle
has its 16 entries limited to the block's final length and added into the 16 totals, through one shared row
multiplexer, 16 compares and 16 adders. All-zero lanes and lanes absent from a flushed round add nothing. The top-up
uses the same row path, with the next lane's row fetched one cycle ahead, so only the room ``R`` passes from one lane to
the next.

The first header beat holds no block field (frame number, budget, lane count, round number and flush flag), so the
assembler writes it as soon as the three events have been seen, while the decision goes on. The table counts edges from
the edge at which the lane loads its final record, with the assembler idle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - lane record register (the record is on ``rec_*``)
   * - 1
     - rate controller's record register, at the end of the unpipelined wire from the farthest lane
   * - 2
     - the lane's row, and its mark as ended
   * - 3
     - all three events seen, start registered, budget taken from the budget FIFO
   * - 4
     - assembler in its header state
   * - 5
     - first header beat written into the link FIFO
   * - 15
     - all cuts and block fields ready: totals, ``t*``, and the top-up of lanes 0 to 7

The first beat therefore enters the FIFO 5 edges after the final record, and the decision is complete at edge 15. When
several lanes end within a few cycles, each waits one edge for every lane of its round ahead of it at the adder, so the
decision completes at edge ``14 + LANES`` at worst (22 for eight lanes that end in one cycle). The first beat is not
delayed by that wait, but header beats 1 to 3 are. When the budget arrives last, the first beat follows it by 3 edges
and the decision by 12. When the previous packet ends last, the decision is already made.

Two assertions in ``ebc_rate_ctrl`` check this in every simulation: the first beat within 16 cycles of the last event,
and the decision within 16 cycles of the last event, not counting cycles in which a lane of the round waits at the
adder. Cycles in which the link FIFO is full are not counted, because with ``pkt_tready`` low no limit can hold. The path
holds with the wires from the farthest lanes unpipelined because records are registered at both ends of the wire.

Configuration order
-------------------

Configuration words take effect in stream order (*Rasht-EBC interface*, "Configuration words and registers"). The
distributor hands the current ``PLANE_LIMIT`` to the lane on ``cfg_plane_limit`` with the block's first beat, and the
lane keeps it with the tile buffer. ``FRAME_ID`` and the flush of a partial round are queued with the round that they
belong to and reach the assembler with its decision. A configuration packet that arrives between the last block of a
round and the start of that block's coding therefore changes nothing in that round. A lane that read a shared register
when it starts coding, or an assembler that read it when it writes the header, would code or label up to two rounds with
the new settings.

Clock gating
------------

Each lane's clock is gated at its root by ``ebc_clock_gate`` with the top's ``clk_en`` for that lane, by the rule of
*Rasht-EBC interface*, "Lane clock". The clock runs while the lane codes and can progress, loads a block, takes a cut or
a drain request and in the cycle after it, passes a drain bus word from a lane upstream, and in the cycle after
``status_active`` was high. A lane that waits for a decision, a budget, a cut or a drain request is gated. In a link
outage every lane soon waits for a cut with full record slots, so all lane trees stop even though the rings hold bytes.
What runs then is the top's clock trunk and H-tree up to the root gates, the ungated registers of the spine (reset
distribution, synchronizers, pointers and status) and the link domain. The idle limit is checked in that state as well
as with no tiles after reset.

During a tile load ``clk_en`` is high from the cycle before the first beat until the cycle after the last, whatever the
lane's state. The extra cycle at each end gives the load side one edge of margin, so that the first beat never meets a
gate that has only just opened and the registered last beat still reaches the tile buffer. A lane that is waiting for a
cut (``status_active`` low) can be loaded in this way without losing beats.

The top's own register groups are gated by their enables (tile bus registers by beat, record rows by record, assembler
stages by beat). Every gate enable, each ``clk_en`` included, is forced high while the core reset is asserted.

Resets
------

Both resets are asserted asynchronously at the pins and released synchronously. ``core_rst_n`` passes through
``ebc_reset_sync`` on ``core_clk`` and ``link_rst_n`` through ``ebc_reset_sync`` on ``link_clk``. The synchronizer's
output falls with the pin and rises on the second edge after the pin rises. In each domain that output is distributed
through one register stage (``core_reset_n`` and ``link_reset_n``), and every register of the domain has a synchronous
reset from it. The synchronizers are the only registers with an asynchronous reset, stay off the scan chains, and are
bypassed by ``test_mode``.

Edges below are counted from the first edge of each clock that samples the change with setup and hold met. An edge whose
setup window the change falls into may or may not see it, which adds one edge to the figures of that clock. Releases in
*Rasht-EBC interface*, section "Resets", are counted from the synchronizer's output in the same way.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - ``core_clk`` edge
     - ``link_clk`` edge
   * - synchronizer output low
     - at the fall
     - at the fall
   * - ``core_reset_n``, the lanes' ``core_rst_n`` ports and every ``clk_en`` forced high
     - 1
     -
   * - top registers, core side of both crossings, ``coef_tready`` cleared, top gates forced open
     - 2
     -
   * - lanes' own reset registers low
     - 2
     -
   * - lane registers cleared
     - 3
     -
   * - ``core_reset_in_link_n`` low
     -
     - 2
   * - link side of both crossings cleared, ``budget_ready`` low, a closing beat loaded if a packet is open
     -
     - 3
   * - after the pin rises: synchronizer output high
     - 2
     -
   * - ``core_reset_n`` and the lanes' ports high
     - 3
     -
   * - top registers run, ``coef_tready`` can rise, ``clk_en`` no longer forced after this edge
     - 4
     -
   * - lanes' own reset registers high, lane registers run from the next edge
     - 4
     -
   * - link side runs, ``budget_ready`` can rise
     -
     - 3 after the synchronizer output rises

Each lane registers its ``core_rst_n`` port once more on ``core_clk`` ahead of its root gate, so the lane leaves reset
one cycle after its port. The top holds ``clk_en`` high from the edge at which the lane's port falls until one edge
after it rises, so the lane's registers see the reset through an open root gate.

A budget accepted before the third ``link_clk`` edge is written into the budget FIFO and discarded with it at that edge.
After that edge ``budget_ready`` is low and no handshake completes. The link side's output slice is reset by
``link_reset_n`` alone, so that it can close a packet that the core reset cuts with one beat (``pkt_tlast`` and
``pkt_tuser`` set, ``pkt_tkeep`` = 0x01, data 0) and hold that beat until it is accepted.

Link reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - ``link_clk`` edge
     - ``core_clk`` edge
   * - synchronizer output low
     - at the fall
     - at the fall
   * - ``link_reset_n`` low
     - 1
     -
   * - link registers and the link side of both crossings cleared, ``pkt_tvalid`` and ``budget_ready`` low
     - 2
     -
   * - ``link_reset_in_core_n`` low, outputs of the core side of both crossings masked
     -
     - 2
   * - core side of both crossings cleared, the packet being written is dropped
     -
     - 3
   * - after the pin rises: synchronizer output high
     - 2
     -
   * - ``link_reset_n`` high
     - 3
     -
   * - link registers run
     - 4
     -
   * - ``core_reset_in_link_n`` high, ``budget_ready`` can rise
     - 5
     -
   * - core side of both crossings runs
     -
     - 3 after the synchronizer output rises

Crossings
~~~~~~~~~

Each side of the link FIFO and of the budget FIFO is reset by its own domain's reset and by the other domain's reset
brought into its own clock through a plain ``ebc_sync`` of two flops. That synchronizer is reset by ``core_reset_n`` in
the core domain and by the link reset synchronizer's output in the link domain, so that ``budget_ready`` rises no later
after a link reset than it would without the link's distribution register. The core sides use
``core_reset_n & link_reset_in_core_n`` and the link sides ``link_reset_n & core_reset_in_link_n``. Every output of a
side therefore changes only on its own clock, and a reset of one domain alone holds both sides of both crossings.

A reset clears a side's Gray pointer to 0, which can change several bits at once, and the other side's synchronizer can
capture a mixture. This is harmless because the other side is already in reset when that value arrives. Each reset
leaves its domain at the fall, from the synchronizer's output ahead of the distribution register, and passes two flops
of the other clock. The pointers change at edge 2 of their own clock, behind the distribution register: in a core reset
at least one core period after the fall, in a link reset at least one link period after it. They pass two flops as
well, so the reset arrives no later than a mixed pointer. At the ``func`` periods a link reset arrives at least one
``core_clk`` edge earlier. With a ``core_clk`` period longer than the ``link_clk`` period both can arrive at the same
edge, as a core reset and the cleared core pointers can on the link side, and the masking below covers both.

In the first cycle of a side's reset its own pointers are not cleared yet and can still show held words, and the link
side can see a mixed core pointer in that cycle. The logic that reads the core side's outputs is not cleared by a link
reset (the rate controller, the assembler and the status logic run on through it), so each side's outputs are masked
by the side's own reset.

.. list-table::
   :header-rows: 1

   * - Output
     - While its side is in reset
     - Read by
   * - budget FIFO ``head_valid``
     - 0, so no budget is popped
     - rate controller, status (``status_idle``)
   * - budget FIFO ``head_bytes``
     - not masked, read only with ``head_valid``
     - rate controller
   * - link FIFO ``full``
     - 0
     - assembler, rate controller (first-beat wait)
   * - link FIFO ``core_empty``
     - 1
     - status (``status_idle``)
   * - budget FIFO ``budget_ready``
     - 0, a register of the link side
     - link port
   * - link FIFO output slice
     - loads no word
     - link port

At release, a side leaves reset with its pointer synchronizers at 0 and samples the other side afresh. The other side's
pointer must have settled by then. After a core reset the link pointers settle at ``link_clk`` edge 3, at most 8.0 ns
after the fall, and the core sides take their first sample at least 3.75 ns after the pin rises, so the core reset must
be held for at least 4.35 ns. After a link reset the core pointers settle at most 5.0 ns after the fall and the link
sides sample no earlier than 6.0 ns after the pin rises, which sets no further limit.

Minimum length
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requirement
     - Core reset
     - Link reset
   * - own domain and lanes cleared (the synchronizer stretches any pulse to two edges more, and the lanes need edge 3)
     - any pulse that clears the synchronizer
     - any pulse that clears the synchronizer
   * - other domain sees the reset (synchronizer output low for one period of the other clock plus setup and hold)
     - 0.85 ns
     - none
   * - pointers settled before the first sample after release
     - 4.35 ns
     - none
   * - derived minimum
     - 4 ``core_clk`` cycles (5.0 ns), or 3 ``link_clk`` cycles
     - 1 ``link_clk`` cycle (2.0 ns), or 2 ``core_clk`` cycles

Each reset must be held for at least 16 ``core_clk`` cycles and 8 ``link_clk`` cycles with both clocks running, as
*Rasht-EBC interface* states. In ``func`` that is 20 ns, four times the longest derived need, and it covers both reset
pipelines, the forced gate enables, the lanes' registered reset and the synchronizers of both crossings. In ``shift``
``test_mode`` bypasses the synchronizers and 16 cycles are 160 ns.

Floorplan and clocks
--------------------

The top outline is a 2:1 rectangle. The lanes stand in two rows of four, the north row in R0 and the south row mirrored
about the x axis, so that every lane's pin edge faces the horizontal spine between the rows. The spine runs in data-flow
order from west to east: ingress and distributor, the rate controller at the middle, the assembler, and the link FIFO,
budget crossing and east port registers at the east end. Sizes in this section are estimates until the first synthesis,
and the first top netlist is globally routed in the narrowed outline to confirm them.

Spine wiring
~~~~~~~~~~~~

The narrowed outline has the smallest spine, and its middle carries the most east-west wires. All point-to-point signals
of every lane are counted as crossing the middle, although those of the near lanes end at the rate controller, because
the controller's pins spread over its width.

.. list-table::
   :header-rows: 1

   * - Signals
     - Wires
   * - drain buses, one for each row, 64 data and 1 valid
     - 130
   * - tile bus (``tile_data``, ``tile_last``, ``cfg_plane_limit``)
     - 69
   * - ``tile_valid`` and ``tile_free``, 8 lanes
     - 16
   * - records, 28 bits (``rec_valid``, ``rec_pass``, ``rec_end``, 12 length, 4 level, 5 passes, 4 plane), 8 lanes
     - 224
   * - cuts, 13 bits, 8 lanes
     - 104
   * - ``drain_req``, ``clk_en`` and ``core_rst_n``, 8 lanes
     - 24
   * - ``status_active`` and ``status_coding``, 8 lanes
     - 16
   * - ``scan_en``
     - 1
   * - the spine's own long wires, 10%
     - 58
   * - total
     - 642

Only M2, M4 and M6 run east to west. Their pitches are those of the technology LEF and of the kit's track definition.
The router reserves a quarter of every layer. Of the rest, through wires may take 80% on M4 and M6, and about a quarter
on M2, which the spine's cells need for pin access.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um
     - Share for through wires
     - Wires per um
   * - M2
     - 0.036 um, 6 of the 7 tracks of a 0.27 um row (the seventh lies on the rail)
     - 22.2
     - 0.20
     - 4.4
   * - M4
     - 0.048 um
     - 20.8
     - 0.60
     - 12.5
   * - M6
     - 0.064 um, less 14% under the 0.288 um power straps at 5.4 um
     - 13.4
     - 0.60
     - 8.0
   * - total
     -
     -
     -
     - 25.0

The 642 wires need 25.7 um, rounded up to 96 rows (25.92 um), an even count. The spine's logic was planned at about
16,000 cells, which fill 7.8 um at the lane's estimate of 0.115 um2 a cell, placed at 55% over the spine's 428 um of
width. The routing therefore sets the narrowed spine at 25.92 um. Synthesis gives more logic (see "Synthesized sizes"
below), but the wires still set the spine.

Outlines
~~~~~~~~

A lane's core is 84.24 um high (312 rows), set by the two stacked 42 um tile buffers, and its outline adds 0.54 um on
each side. The top keeps 2.16 um at the north and south edges and 6 um channels between lanes. The narrowed outline
loses ``D``, at least 7% of the base height ``H`` rounded up to a pair of rows (0.54 um), and the base spine is the
narrowed spine plus ``D``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Base
     - Narrowed
   * - lane outline
     - 102.42 x 85.32 um
     - 102.42 x 85.32 um
   * - spine
     - 41.04 um
     - 25.92 um
   * - die
     - 432.00 x 216.00 um
     - 432.00 x 200.88 um
   * - ``D``
     -
     - 15.12 um (28 pairs of rows, 7.0% of 216.00 um)

The height follows from ``H = 2 x 2.16 + 2 x 85.32 + 25.92 + D`` with ``D`` = 15.12 um, and the width from the 2:1
ratio. The lane's width is then ``(432.00 - 2 x 2.16 - 3 x 6) / 4`` = 102.42 um, which leaves room for 3,222 um2 of
cells at 52% beside 2,341 um2 of macros. That holds the estimate of 3,000 um2 with the window's boundary registers
(about 1,100 flip-flops) only just. If the first synthesis gives more, the lanes grow in width, the die grows with them
at 2:1, and the spine is unchanged.

In the base frame the south row lies from y = 2.16 to 87.48 um, the spine from 87.48 to 128.52 um and the north row from
128.52 to 213.84 um. The narrowed die spans y = 15.12 to 216.00 um, with its spine from 102.60 to 128.52 um. West and
east pins are placed in that band, which is spine in both outlines. South pins lie at the feet of the south row's
channels and move with the edge.

Synthesized sizes
~~~~~~~~~~~~~~~~~

Synthesis at the slow corner gives the sizes below, with the SRAM macros and the lane instances left out of the
counts. The rate controller was also synthesized alone, with the core clock on its ``clk`` port, the top's synthesis
uncertainty and no port delays.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized cells
     - Registers
     - Cell area
   * - lane (``ebc_lane``)
     - 3,000 um2
     - 24,176
     - 4,691
     - 3,322 um2
   * - top's own logic
     - about 16,000 cells
     - 27,465
     - 8,973
     - 4,487 um2
   * - rate controller alone
     -
     - 18,203
     - 6,467
     - 3,094 um2

The top's own logic is about 70% over the plan because of the rate controller, which makes up about two thirds of it.
The controller holds a length and a pass count for each of 16 levels of every lane in both round slots, 4,352
flip-flops behind 256 entry clock gates. One row of 288 bits is selected from 16 at a time for the adders and the
top-up, and that multiplexer, with the 16 clamps, adders and compares, makes up most of its 11,700 combinational cells.
The lane is 11% over its planned cell area, which the wider lane of the final floorplan holds. With eight lanes the
synthesized total is about 221,000 cells. The spine is still set by its wires. For 815 wires across its middle the
sizing of the reworked top gives 32.6 um of narrowed spine, against 22.3 um for its cells, and the outlines are
473.040 x 236.520 um (base) and 473.040 x 219.780 um (narrowed).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The limit of 3% per rail is 18.9 mV at 0.63 V. A lane's cells see the top's drop to the lane's M6 pins plus the lane's
own drop from those pins, so the limit is shared: 0.5% (3.15 mV) inside a lane and 2.5% (15.75 mV) at the top.

.. list-table::
   :header-rows: 1

   * - Load
     - Per lane (mW)
     - Die (mW)
   * - ``fakeram_256x64``, 2 a lane at 4.0 mW
     - 8.0
     - 64.0
   * - ``fakeram7_256x32``, 2 a lane at 2.5 mW
     - 5.0
     - 40.0
   * - ``fakeregfile_64x64``, 1 a lane at 2.0 mW
     - 2.0
     - 16.0
   * - standard cells (estimate)
     - 4.0
     - 40.0, with 8.0 in the spine
   * - total
     - 19.0
     - 160.0

A lane draws 30 mA and the die 254 mA a rail. Over a lane's 8,738 um2 that is 2.2 W/mm2.

The chip feeds each rail through bumps on a 40 um grid with the two rails alternating, so each rail has one bump for
every 3,200 um2. Each bump feeds the M9 straps of its rail along the whole 16 um of its pad, so a source is a 16 um
segment rather than a point. For a mesh of effective sheet resistance ``R`` fed at the centre of a cell of area ``A``
with current ``I``, the largest drop is about ``I * R / (2*pi) * (ln(b/a) - 1/2)`` with ``b = sqrt(A/pi)`` = 31.9 um and
``a`` the radius of the source. A feed of about 1 um gives a factor of 2.96 and a 16 um pad (``a`` about 8 um) 0.88, so
feeding along the pad cuts the drop to 0.30 of the point figure.

The figures below assume M8 and M9 straps 1.2 um wide with one strap of each rail every 8 um on each layer, and 0.40 ohm
per square for both metals, the value of M7 (the technology LEF gives no resistance). Each layer then gives 2.67 ohm per
square in its own direction, and the pair acts as a mesh of about 2.7 ohm per square. A lane-row cell of 3,200 um2 draws
11 mA.

.. list-table::
   :header-rows: 1

   * - Level and path
     - Drop (mV)
     - Share of 0.63 V
   * - top, M8 and M9 from a point feed
     - 14.1
     - 2.2%
   * - top, M8 and M9 fed along the pad
     - 4.2
     - 0.67%
   * - top, M7 straps and vias to the lanes' M6 (allowance)
     - 1.5
     - 0.24%
   * - top, total with pad feeds
     - 5.7
     - 0.90%
   * - lane, M6 straps between M7 feeds every 10.8 um
     - 0.36
     - 0.06%
   * - lane, M5 straps between M6 straps every 5.4 um
     - 0.27
     - 0.04%
   * - lane, M1 and M2 rails between M5 straps
     - 0.10
     - 0.02%
   * - lane, vias and the SRAM pin straps (allowance)
     - 0.5
     - 0.08%
   * - lane, total
     - 1.2
     - 0.2%

With point feeds the top would use most of its 2.5%. Fed along the pads, both levels are estimated well inside their
shares. Sign-off IR on each level and on both outlines, with the bump map as the sources, replaces these figures.

Clock tree and skew
~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge in the narrowed spine band. A trunk of buffers without branches carries it to the
middle of the spine. From there an H-tree splits to x = 108 and 324 um and then to x = 54, 162, 270 and 378 um, the
centres of the four lane columns. At each leaf a branch runs north and one south to the clock pins in the middle of the
two lanes' spine edges, and local trees from the same leaves drive the spine's register groups. Every path from the
middle to a lane's clock pin has the same length and buffer count. The lane's own insertion delay, from its clock pin
through the root gate to its sinks, is taken from its abstract as the latency of that pin, and the spine's groups are
built to match it.

``link_clk`` enters on the east edge and drives only the read side of the link FIFO, the write side of the budget FIFO
and the east port registers, through a local tree.

The skew limit of 100 ps applies to every ``core_clk`` sink of both levels, SRAM clock pins included. Two sinks in
different lanes share the trunk (about 150 ps) and differ from the middle of the spine on. Each has about 100 ps of
H-tree and 300 ps of root gate and lane tree that the other does not share.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Basis
     - Measured, SS and FF (ps)
   * - lane's own skew
     - 25
     - between sinks of one lane, after its root gate
     - 10.9 and 8.6
   * - top tree
     - 20
     - between lane clock pins and spine groups, with the lanes' insertion matched
     - 14.5 and 8.6 between the lanes' roots, 38.4 and 22.9 at the top's registers
   * - OCV on the paths not common
     - 40
     - 5% of about 400 ps on each of two paths
     - 47.8 and 26.9
   * - corner drift
     - 10
     - change between SS and FF of the mismatch between the lane's cell-dominated tree and the top's wire-dominated tree
     - 3.3
   * - reserve
     - 5
     -
     -
   * - total
     - 100
     -
     - 85.8 and 50.3

The sinks of ``core_clk`` are the clock pins of its registers, those behind clock gates included, and the clock pins
of the SRAMs: 4,720 in each lane and 8,794 at the top. A sink's arrival is the propagated arrival of the rising clock
edge from the ``core_clk`` port, in flat timing of the top with every lane's netlist and parasitics read into each copy.
Two figures are taken at each corner.

* The skew is the largest difference, over every pair of sinks, between the late arrival at one and the early arrival
  at the other with the 5% derates of the constraints, less the derate on the clock path that the two share, as the
  setup and hold checks remove it. The limit of 100 ps applies to the skew.
* The spread is the latest arrival less the earliest one over a set of sinks, in the late analysis without derates.

The lane's own skew is the spread over the sinks of one lane at a corner, without derates. The top tree's part is shown
by the spread between the lanes' roots (the cells that a lane's clock pin drives) and the spread over the top's own
registers. The OCV part is the skew less the spread of the same two sinks, and the corner drift is the change between
SS and FF of the lanes' mean arrival less the mean arrival at the top's registers. Note that the early and late
arrivals differ even without derates, because the ASAP7 libraries give input pins a range of capacitance and the early
analysis takes its lower end. That difference counts as OCV.

The measured column is the base top of run top-08. The latest sinks are rate-controller registers of the top, and
the earliest are rate-controller registers of another lane column or lane registers. The narrowed top of the same run
has a skew of 85.8 ps (SS) and 43.0 ps (FF).

Earlier run records give other figures for the lane's skew, which measure other things. In the measure above the lane
alone has 10.9 ps at SS and 8.6 ps at FF, the same as the worst of its eight copies in the base top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Measure
   * - 50.5 ps
     - lane-03, slow corner
     - latest late arrival less earliest early arrival, with the derates and nothing removed for the shared path
   * - 13.0 ps
     - flat timing check of the lane alone on the views of lane-03, slow corner
     - spread of the late arrivals with the 5% late derate
   * - 11.8 ps
     - lane-04, sign-off
     - spread of the registers' arrivals taken midway between early and late, SRAM clock pins left out, worst mode
       and corner
