Rasht-EBC design review
=======================

The plan was reviewed before design work by reviewers who had no part in it, and each fault was shown with a failing
case. Later changes to the architecture were reviewed in the same way. Each fault has a fix in the design and a test or
run that covers it, or the row states that no run covers it yet. The derivations are in *Rasht-EBC specification* and
the port behaviour in *Rasht-EBC interface*.

Runs named in code font are runs of the top-level testbench. The other checks named below are the four-state reset
check of the top (``make xcheck``), the lane testbench (``tests/unit/run_lane.sh``, with its worst-case, mixed and
random block sets, the blocks of the ``overflow`` and ``stall`` cases and a set that watches the modeler's busy flag,
the clock always on or gated, cuts delayed and a core reset in mid-block), the coder testbench (``tests/unit/run_coder.sh``), the byte stage's testbench
(``tests/unit/run_byte_out.sh``), the model's test (``tests/test_model.py``) and the layout runs of the run records.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A block whose magnitudes all lie in 1,024 to 2,047 has 20 empty passes. Reading all 64 state words in each of
       them adds 1,280 cycles, the block takes about 12,450, and six lanes fall to 395 million coefficients a second.
     - high
     - Word flags in registers skip empty words and passes, and columns without members are skipped inside a visited
       word. The specification derives a bound of 11,466 cycles without the byte stage (see S12).
     - ``workload`` through ``FIGURE block_cycles`` (11,448), and the lane testbench's worst-case set with a limit of
       11,500 cycles (11,317 for this block, 11,444 for the block with 128 breaks in row 0)
   * - R2
     - An MPS moves its context only if A renormalizes. Context 16 in state 1 moves with A = 0xB000 and stays with A =
       0xB800, so an A updated one stage late gives the next decision a wrong ``Qe``.
     - high
     - A and both contexts of a step are updated in one cycle. The loop's registers hold ``Qe``, the renormalized
       ``Qe``, the LPS shift, the next indices and ``SWITCH``, and the second decision is worked out for every interval
       the first can leave. The loop has 297 ps of slack at the slow corner in synthesis on LVT cells.
     - the coder testbench against the model, which counts MPS decisions with ``A - Qe`` near 0x8000 and steps that
       take a context just written, the lane testbench, and the coder's timing script ``tests/unit/time_coder.sh``
   * - R3
     - With no tiles at power-up every ``clk_en`` is 0, so no lane register sees an edge during reset. The first block
       meets stale pointers and a stale ``rec_valid``, and a core reset in mid-block fails alike.
     - high
     - Every gate enable is forced high during the core reset, and ``clk_en`` stays high until one edge after the lane's
       reset port rises.
     - the four-state reset check, ``core_reset``, whose first reset falls while lane 3 loads its first block and the
       lanes above it are gated, and the lane testbench with the clock gated and a core reset in mid-block
   * - R4
     - An all-zero block sends no record, so its round never closes and ``coef_tready`` stays low. A cut inside a pass
       cannot be described to a decoder.
     - high
     - Every block ends with a block-end record. The header gives top plane, pass count and length of each block. Cuts
       fall at pass ends, whole passes that fit are added in lane order, and fill bytes pad the rest.
     - ``zeros``, and the model's test, which decodes the packets of random rounds and every pass cut of random
       blocks
   * - R5
     - With a 6,400-byte budget the previous packet takes about 1,280 core cycles to enter the FIFO, so a sparse block
       finishing soon after a dense one cannot meet 16 cycles from its own record.
     - medium
     - The 16 cycles count from the last of the final record, the budget's arrival and the previous packet's last beat.
       Records of two rounds are held and the decision is made while the previous packet drains.
     - the latency assertion in ``ebc_rate_ctrl`` in every run, and ``unequal``
   * - R6
     - A reset clears the link FIFO's write pointer from Gray 0111 to 0000 while the link side samples it. It can
       capture 0100 and send four stale beats. Either reset alone, and the budget FIFO, fail alike.
     - high
     - Both sides of both crossings are reset by both resets, the other domain's through a two-flop synchronizer, and a
       side leaves reset only after the other side's pointers have settled.
     - ``resets``, with each reset alone at ten offsets after a budget handshake and eight after a packet start, and
       ``link_reset``
   * - R7
     - ``budget_valid`` and ``budget_ready`` are high when ``core_rst_n`` falls. The link side accepts up to three
       budgets that the core never uses.
     - high
     - ``budget_ready`` is a link register that falls at the third ``link_clk`` edge of a core reset. Budgets accepted
       before that edge are discarded with the rest, as the interface states (revised by S2).
     - ``resets``, whose core resets fall from 0.07 to 4.84 ns after a budget handshake, and ``core_reset``
   * - R8
     - A configuration packet arrives after a round's last block is dealt and before that block is coded. Up to two
       rounds are coded or labelled with the new settings.
     - medium
     - The plane limit travels with each block, and ``FRAME_ID`` and the flush are queued with their round.
     - ``config``, with each packet's header and plane count checked
   * - R9
     - In a link outage every lane holds bytes and a pending cut, so all lane clocks run with no work and idle power
       exceeds 15%.
     - medium
     - A lane's clock runs only while it codes and can progress, loads, takes a cut or is drained. A waiting lane is
       gated.
     - ``idle`` and ``outage``, and the lane testbench with the clock gated. No power run compares idle with
       ``workload`` yet.
   * - R10
     - At 215 um the narrowed spine is about 15 um. Eight drain buses, the tile bus, records and cuts need about 565
       east-west wires against about 685 tracks before the spine's own logic routes, and a frozen netlist cannot be
       fixed afterwards.
     - high
     - One registered drain bus for each lane row. The spine is sized by its routing, 815 wires across its middle at
       25 wires a um (35.10 um narrowed, 51.84 um base), and west and east pins lie in the band that is spine in both
       outlines.
     - runs top-07, which lays the spine out by where the records enter it, and top-08, whose narrowed global route is
       over the router's reserve on 2,488 tracks but over the real tracks nowhere, and which routes and signs off both
       outlines (narrowed setup +17.3 ps and hold +9.5 ps), and top-09, whose ECO repairs the narrowed outline's setup
       to +30.7 ps at sign-off and +18.7 ps in flat timing. The pin-position check (``make own-pins``) finds the 166
       west and east pins in place and the 54 south pins in order, and sign-off's frozen check keeps every pin's edge
       and order against the base.
   * - R11
     - The SRAMs alone draw 120 mW. With one feed point a bump the top's drop is about 2.5%, over a 2.0% share.
     - high
     - The 3% is shared as 0.5% in a lane and 2.5% at the top, and each bump feeds the M9 straps along its 16 um pad.
       The lanes draw 33.9 mW each against the 19 mW of the estimate, so the top has M7 straps every 5.4 um and M8
       and M9 straps 1.8 um wide every 6 um, and the lane has M5 straps every 2.7 um.
     - sign-off IR with the bump map as sources, in the release run of top-08: 0.36% in the lane, 1.29% on VDD and
       1.22% on VSS in the base top, and 1.49% and 1.39% in the narrowed top.
   * - R12
     - A root gate and lane tree of about 300 ps and a trunk of about 150 ps leave about 450 ps unshared. OCV, the
       lane's skew and corner drift alone come to about 101 ps.
     - medium
     - A trunk to the middle of the spine and an H-tree to the lanes make most of each path common. The 100 ps are split
       as 25 lane, 20 top tree, 40 OCV, 10 corner drift and 5 reserve. Measured on the base top of top-08 at SS, the
       spread without derates is 10.9 ps in a lane, 14.5 ps between the lanes' roots and 38.4 ps at the top's
       registers, with 47.8 ps from the derates and 3.3 ps of drift between the corners, for a skew of 85.8 ps. The
       latest sinks are rate-controller registers behind the top's clock gates. The lane's skew is the spread of its
       sinks' arrivals without derates (10.9 ps at SS). The 50.5, 13.0 and 11.8 ps of earlier records are other
       measures, named in *Rasht-EBC specification*, section Clock tree and skew.
     - flat timing (``make own-flat-timing``) over every ``core_clk`` sink of both routed outlines of top-08 at SS and
       FF: 85.8 ps in both, within the 100 ps

Review of later changes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 12 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Status
     - Covered by
   * - S1
     - A lane finishes two more blocks while the last lane is still on the first round. Records of a third round arrive
       while the rate controller holds two.
     - high
     - A lane starts a block only when all its earlier blocks are cut and drained (S9 tightened the first fix, which
       allowed one uncut block).
     - fixed
     - ``unequal``, ``workload``
   * - S2
     - A core reset alone makes ``budget_ready`` and other link-side outputs change between ``link_clk`` edges.
     - high
     - The other domain's reset reaches each crossing side through a plain two-flop synchronizer. ``budget_ready`` falls
       at the third ``link_clk`` edge, budgets taken before it are discarded, and no handshake completes after it.
     - fixed, R7's test changed to match
     - ``core_reset``, ``resets``
   * - S3
     - Skipping whole words alone leaves sparse passes at up to four modeler cycles a step, and 11,500 cycles cannot be
       held.
     - high
     - Columns without members are skipped inside a visited word, the member test of the next column is made in the
       evaluate cycle, and passes without members are skipped whole. The specification states which cases the bound
       does not cover.
     - fixed
     - ``workload``, and the lane testbench with a limit of 11,500 cycles
   * - S4
     - When the previous packet has already left, the truncation decision is not hidden behind it.
     - medium
     - The latency is budgeted from the final record with the assembler idle (15 edges), and ``T(t)`` is kept per level
       as records arrive. The final record is the block-end record in the usual case.
     - fixed
     - the latency assertions in ``ebc_rate_ctrl`` in every run
   * - S5
     - A budget below the header length cannot hold a packet.
     - medium
     - It is answered with that many fill bytes, or with no packet when it is 0, and the round waits for the next
       budget.
     - fixed
     - ``budgets``
   * - S6
     - A lane that waits for a cut has its clock gated while the distributor loads its free tile buffer, and beats are
       lost.
     - high
     - ``clk_en`` is high from the cycle before the first beat until the cycle after the last, whatever the lane's
       state.
     - fixed
     - ``unequal``, and the lane testbench with the clock gated and cuts delayed
   * - S7
     - The plan's window read the state word of the stripe below, up to three reads of the register file for each
       visited word.
     - low
     - Contexts are vertically causal (T.800, D.7), so nothing of the stripe below is read and each visited word costs
       one read. Coding efficiency falls slightly.
     - adopted in the specification's coding rules
     - bit-exact comparison with the model in every run
   * - S8
     - The model's decoder test cut blocks at ``n + 3`` bytes at every pass end, and about one pass end in 6,000 did not
       decode. At a pass end the code register still holds ``19 - CT`` bits below byte ``n``, so with ``CT`` of 1 or 2
       the pass's interval reaches into byte ``n + 3``.
     - high
     - The truncation length is ``n + 4`` in the specification, the model and the recorder. A pass that would end with
       ``n`` above 2,044 is flushed by the coder, which drops the block's remaining steps.
     - fixed
     - the model's test, which replays three blocks that need the fourth byte and decodes every pass cut, and the
       bit-exact comparison with the model in every run and in the lane and coder testbenches
   * - S9
     - With a lane allowed to start while one earlier block was uncut, ``workload`` measured 17,825 cycles for its
       longest block, over the target of 11,500, because the block waited for ring room while it was coded.
     - high
     - A lane starts a block only when all its earlier blocks are cut and drained, so its ring is empty and no ring wait
       falls inside a block's coding time. ``workload`` then gives 11,448 cycles and 516 million coefficients a second
       with eight lanes (564 before), so ``LANES`` must be 7 or 8.
     - fixed
     - ``workload`` through ``FIGURE block_cycles`` and ``FIGURE mcoeff_per_s``, ``unequal``, and the lane testbench
       with cuts delayed
   * - S10
     - The rate controller wrote round ids and packet fields at variable offsets. Read for mutation, these became shifts
       by negative amounts, printed as part-selects below bit 0, which the simulator read as 0: lanes 1 to 7 lost their
       header fields and data, and no top mutant could be judged.
     - medium
     - Every such write is a loop over constant offsets with a compare of the index. The synthesized netlist is the
       same before and after.
     - fixed
     - the top's mutant check, whose run with no mutant on passes all eleven runs
   * - S11
     - No case reached the 2,048-byte rule. Two contexts that take turns as 16, 16, 16, 15, 15, 15, 15 shift the code
       register 20 times in 7 decisions, and a legal 11-plane block built so (``overflow``) codes 2,053 bytes.
     - medium
     - The lane already ends such a block after its last pass that fits and sets ``status_error[2]``. The
       specification derives why legal blocks reach the rule (section Ring size).
     - no change, now tested
     - ``overflow``, which checks the packets of blocks that end at ``n`` = 2,044, 2,045 and 2,052 and when
       ``status_error[2]`` rises, and the lane testbench's ``overflow`` set
   * - S12
     - An operation of 15 shifts or more took the byte stage two cycles. A block with 11,392 steps whose refinement
       pass of plane 8 gives an LPS at state 45 in every 7 decisions (``stall``) held the coder loop for 116 cycles
       and took 11,563 cycles, over the target of 11,500.
     - high
     - The byte stage makes up to two ``BYTEOUT`` calls a cycle, so an operation of fewer than 16 shifts takes one
       cycle. The specification bounds the stage at 1,424 cycles a block, so the cycle bound is 12,890, and the target
       holds for blocks that it holds for 34 cycles or fewer.
     - fixed
     - the lane testbench's ``stall`` set, 11,445 cycles with no held cycle, against the bound and the target, and
       ``tests/unit/run_byte_out.sh``, which checks blocks and single steps against ``BYTEOUT``, and the top-level
       run ``+test=zeros +case=stall``, which passes its busy limit of 11,500 cycles
   * - S13
     - A link reset that falls shortly before a ``link_clk`` edge, with no ``core_clk`` edge in between, can reach the
       core side at the same edge as the budget FIFO's cleared write pointer. In that cycle ``head_valid`` was still 1,
       and the rate controller, which the link reset does not clear, started a waiting round with a stale budget. The
       round was lost and every later round paired with the budget meant for the one before.
     - high
     - Each FIFO's core side masks ``head_valid``, ``full`` and ``core_empty`` with its own reset, and the link reset is
       distributed through a register, so that at the ``func`` periods it reaches the core side at least one
       ``core_clk`` edge before the cleared pointers (*Rasht-EBC specification*, section "Crossings").
     - fixed
     - ``link_reset``, which resets the link domain 20, 100, 250 and 400 ps before a ``link_clk`` edge while a round
       waits for its budget, and fails at all four on the RTL before the fix
