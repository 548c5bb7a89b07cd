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

* its truncation length ``L_k``: ``min(n + 3, 2048)``, where ``n`` is the number of ``BYTEOUT`` calls so far in the
  block. For the block's last pass ``L_k`` is the flushed length of the whole stream instead. The top also limits every
  ``L_k`` of a block to the block's final length.
* its distortion weight ``W_k = 3*S + R``, where ``S`` counts coefficients that became significant in the pass and ``R``
  counts refinement decisions in it.
* its rate ``D_k = L_k - L_{k-1}``, with ``L_{-1}`` = 0, or 0 where that is negative.
* its slope level ``V_k = min(v, V_{k-1})``, with ``V_{-1}`` = 15, where ``v`` is 15 if ``D_k`` = 0, else 0 if ``W_k`` = 0,
  else ``clamp(2p + msb(W_k) - msb(D_k) - 8, 0, 15)``, ``msb(x)`` being the index of the highest set bit of ``x``.

Slope levels never rise within a block, so cutting a block at a threshold ``t`` keeps the passes whose level is at least
``t``, which are a prefix of the block's passes.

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

(The cycle bound, the step FIFO, and the coder's loop are derived in the section "Cycle bound".)

Cycle bound
-----------

To be derived.

Resets
------

To be derived.

Floorplan and clocks
--------------------

To be derived.
