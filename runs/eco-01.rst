eco-01: the ECO stage on the routed narrowed top and lane
=========================================================

The ECO stage (``flow/common/eco.tcl``) runs after the final stage of each level and writes its result as a variant
of its own, ``base_eco`` for the lane and ``base_eco`` and ``narrow_eco`` for the top, each with its 6_final DEF, odb,
netlist, SPEF and GDS. It reads the routed database, the constraints after the tree and the final SPEF at both corners,
and repairs only what misses: limits on the nets that break them, setup, then hold at the flow's 10 ps margins. Cells
that the repair left alone are locked for the legalizer, the wires of every net on a new, resized or moved cell are
removed, and only those nets are routed again before fill and extraction. The report ``7_eco.rpt`` in the variant's
reports folder gives the figures below.

The stage was tried on copies of the routed narrowed top of :doc:`top-06` (commit 5d624ec) and of the lane of
:doc:`lane-04`, in a scratch build folder, on 4 threads, at commit a2b257d.

Narrowed top
------------

The ECO times function mode at both corners with the flow's timer, whose counts differ from those of sign-off on the
same layout (195 setup endpoints and 394 slew pins).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - setup at SS (ps, failing endpoints)
     - -163.2 (314)
     - -78.4 (184)
   * - hold at FF (ps, failing endpoints)
     - -10.4 (16)
     - +5.0 (0)
   * - hold at SS (ps)
     - +1.1
     - +26.5
   * - setup at FF (ps)
     - +260.6
     - +164.3
   * - pins over the slew limit
     - 234
     - 231
   * - capacitance and fanout misses
     - 0
     - 0
   * - router DRC markers
     - 0
     - 0

The repair added 1,300 cells (1,042 buffers for the limits and 258 for hold) and resized 569, so 5,065 nets were
routed again. Detailed routing ended clean after 428 s, and the whole stage took 7 min 42 s, GDS included. No pin
lacked an access point, so the retry on DRT-1231 did not run, and hold repair left no endpoint for the extra buffers.

::

   eco: 141 nets break a limit
   [INFO RSZ-0038] Inserted 1042 buffers in 460 nets.
   [INFO RSZ-0032] Inserted 258 hold buffers.

Setup and hold improve, but the count of slew misses does not. Only one of the 231 pins left was over the limit
before, and 109 are inputs of the new buffers (``load_slew52394/A`` at 624.8 ps against the 320 ps limit). The new
buffers stand on the same long wires through the crowded middle of the spine, and the repair judges them on estimated
wires, which leave out the detours that the router then takes there. A floorplan with room in the spine is the cure,
not the ECO.

What failed
-----------

The first run let the router's design repair work on every net. Besides the slew misses it buffered nets into and
over the lanes against crosstalk, which no limit asks for (6,361 buffers and 4,610 resized cells, 30,085 nets to
route). Global routing then overflowed, and detailed routing still held about 31,000 violations after 11 iterations,
so it was stopped. Every net but those that break a limit on the extracted wires is now held with ``set_dont_touch``
during that repair.

A third run aimed the slew repair 30% under the limit. It brought the slew misses only to 222 and cost setup
(-139.8 ps at 264 endpoints), so the margin was dropped.

Lane
----

The lane meets every check (setup +89.5 ps at SS, hold +10.4 ps at FF, no limit missed), so the stage changes
nothing. Its DEF, netlist and SPEF are byte for byte those of the routed lane, and the SDC is copied. The GDS is
merged again, so it has the same size and differs in 1,026 bytes, which were not compared one by one. The routed
tops rebuilt with the new spine floorplan passed through the same stage in the flow with no miss left (narrowed
setup +26.8 ps and hold +10.6 ps, base +56.2 ps and +10.0 ps) and no edit.

An ECO stage whose routed database is missing stops with ORD-0007, its make call fails, and no stamp is written, so
the GDS after it does not run.

Not checked
-----------

The sign-off command was not run on the ECO of the old narrowed layout, since its configuration names the build
folder, which now holds the rebuilt outline. The count of router DRC markers fails the stage on a report it cannot
read, but no run has left markers, so that path has not been seen to fail.
