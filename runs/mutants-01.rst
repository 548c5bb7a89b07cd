mutants-01: other draws of the mutant check
============================================

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic, and the default draw
of both levels passed at release 1.0.1 (top 28 of 30 and 16 of 20, lane 28 of 30 and 20 of 20). To see how much of
that rests on the draw, the check was run again with two other draws at commit 022cb28, whose testbench and cases
are those of the release::

   signoff run signoff/ebc_top.toml --only design,bench,mutants --seed 2 -j 7 --out ...
   signoff run signoff/ebc_lane.toml --only design,bench,mutants --seed 2 -j 4 --out ...

and the same with ``--seed 3``. Two of the four draws missed the bar of 26 over all modules::

   FAIL  mutants  fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)      top, draw 2
   FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)  lane, draw 2

Cause
-----

The survivors fell into four groups. Some were functional gaps of the cases: no case reused a round slot of the rate
controller with a lower level (a length left in an entry), or let a lane code the next round while the current one
was still undecided, or held ``status_idle`` to an open round, or checked the ``pkt_*`` outputs during a link reset.
Some needed coder corner cases that no case reached: a step that waits on a full operation queue with an LPS, or that
takes its sign context from the step before it. Others only make the modeler visit columns without members, so they
change a block's busy time and no byte, and were caught only where the busy time is compared or bounded for a block
that exposes them. The rest change no output.

Fix
---

Tests only, with the RTL unchanged:

* ``budgets`` gains three rounds on the rate controller's round slots (a lane at level 15 and then below level 2 in
  the same slot, and a flushed round that lets seven lanes run ahead) and two rounds of one-pass blocks;
* the testbench holds ``status_*`` and ``pkt_*`` to 0 from the second edge of their reset, holds ``status_idle`` low
  while a round is open, and the ``idle`` and ``core_reset`` runs reach those cases;
* ``overflow`` and ``wide`` code blocks whose coder loop waits on a full operation queue in every lane but lane 6, and a block
  with members at word edges in every lane, whose busy times are compared and bounded;
* ``tests/formal`` proves six survivors of these draws equivalent (``modeler_same`` with two tasks, ``ctrl_kind``,
  two new tasks of ``ring_start`` and its bound on the ring's write buffer), and ``tests/fifo_reach.py`` covers the
  step FIFO's write after a three-entry push.

Two of the new cases fail on the design as it stands and are kept as listed misses that run only when asked:
``holds`` exceeds the per-pass busy bound of *Rasht-EBC specification*, section "FIFO lead" (4,025 cycles against
3,886), and ``twins`` shows that one block can keep two lanes busy for 11,250 and 11,251 cycles when it pads a last
row while the ring refuses bytes. Neither touches a requirement (*Test cases*, section "Cases").

Figures
-------

Runs at commit 71fbf86, each into an empty output folder of its own, with gate simulation on the netlists of the
release 1.0.1 run (whose RTL is unchanged). The default draws come from the CI run of that commit. Caught mutants,
over all modules and in control logic:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before (commit 022cb28)
     - After (commit 71fbf86)
     - Bars
   * - top, default draw
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 26, 14
   * - top, draw 2
     - 21 of 30, 14 of 20
     - 24 of 30, 18 of 20
     - 26, 14
   * - top, draw 3
     - 27 of 30, 14 of 20
     - 29 of 30, 16 of 20
     - 26, 14
   * - lane, default draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 26, 14
   * - lane, draw 2
     - 25 of 30, 14 of 20
     - 26 of 30, 16 of 20
     - 26, 14
   * - lane, draw 3
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 26, 14

A first form of the new cases, at commit b9530e0, gave lane 6 of ``overflow`` a block that waits on the operation
queue in place of its smooth block, and the top's draw 3 then lost a mutant that the smooth block had caught (lane 6's
``twice_b[2]`` inverted in the interval's doubled subtraction, 28 of 30). Commit 71fbf86 gives lane 6 its smooth block
back, and the ``overflow`` run fails on that mutant at packet 0.

The top's draw 2 still misses its bar with 24 of 30. Its six survivors over all modules change no output or were not
reached by any legal block found: two are proved equivalent by ``tests/formal`` (lane 7's ring start bit and lane
0's member test), three are equivalent by argument only (the ingress idle term, lane 1's zero-record ``rec_end`` and
the core reset synchronizer's ``test_mode`` inverter), and one, bit 11 of a rate controller entry, needs a pass end
at 2,048 bytes that a search of the model did not reach. The sign-off command counts none of these as equivalent.
Each is listed with its reason in *Test cases*, section "Surviving mutants" and the sections on other draws.
After this run the proof ``reset_bypass`` of ``tests/formal`` showed the synchronizer's ``test_mode`` inverter
equivalent as well, with the kit cells' models, so three of the six are proved and two rest on argument. The proofs
``ingress_idle`` and ``recorder_end`` (with ``rate_end``, ``coder_end`` and ``lane_end``) later showed those two
equivalent, the first with its lane rule proved at the lane's ports by ``lane_record`` and the steps from those ports
to the top argued, so five of the six are proved.

At commit 71fbf86 the function checks passed at every level: the bench (twelve runs) and coverage in CI (top 99.2%
of lines and 99.1% of branches, up from 98.7% and 98.7%; lane 99.1% and 99.1%), and gate simulation on the
synthesized and final netlists of the lane and of both outlines. The twelve runs took 32.1 s (top) and 30.9 s (lane)
in CI, 30.0 s (top) alone on a quiet machine at commit b9530e0, and 38.9 s and 39.5 s with five sign-off runs beside
them.

Not run: the other sign-off checks at commit 71fbf86, whose inputs other than the testbench and cases are those of
release 1.0.1.
