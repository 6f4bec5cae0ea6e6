route-7: clock tree balanced on a global route; detailed route stopped with jumpers
==================================================================================

Run route-4's placement through the clock tree of commit 6ad7d46, which balances the tree on a
global route, and the global route and antenna repair of commit 35b1825. The detailed route was
stopped after eight passes, since its violations in the vertical channels fell ever more slowly.

Clock tree
----------

``cts_post.tcl`` moved two buffers out of round trips across bank rows (``delaybuf_38_clk``
north of bank 7 and ``delaybuf_54_clk`` south of row C, ``FLW-0960``), moved five buffers to the
middle of long input wires, took out three padding buffers and delayed 193 early leaves by 229
buffers, all on global-route parasitics. Its own reading at the end: latest sink 2.668 ns,
earliest 2.050 ns (``FLW-0962``). The repair after it added 655 hold buffers: slow setup
-0.018 ns (TNS -0.03 ns), hold +0.171 ns slow and +0.050 ns fast on placement parasitics.

The clock script, on ``4_cts.odb`` with placement parasitics, and on ``5_1_grt.odb`` with a
copy of it that reads global-route parasitics (changed in that line only, run by hand, not part
of the project):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, placement (ns)
     - Skew, placement (ns)
     - Insertion, global route (ns)
     - Skew, global route (ns)
     - SRAM to capture, global route (ns)
   * - slow
     - 2.882
     - 0.765 (over 0.7)
     - 2.773
     - 0.714 (over 0.7)
     - 0.056
   * - typ
     - 2.199
     - 0.630
     - 2.076
     - 0.636
     - 0.047
   * - fast
     - 1.815
     - 0.583
     - 1.660
     - 0.578
     - 0.041

Against run route-6's tree on the same placement (3.653 ns of insertion and 1.641 ns of skew at
slow on global-route parasitics), insertion delay is now met and skew misses by 14 ps at slow.

Global route, repair and antennas
---------------------------------

Before repair: setup -1.18 ns (TNS -70.61 ns), hold -0.29 ns. After the two repair passes:
setup -0.25 ns (TNS -0.36 ns), hold -0.02 ns; the scan hold miss of run route-6 is gone with its
skew. Antenna repair on the global route (diodes and jumpers): 561 violations, 636 diodes and
541 jumpers on 371 nets; then 104 diodes and 64 jumpers; then 17 diodes and 10 jumpers; 3 nets
(3 pins) still over. Setup afterwards -0.25 ns (TNS -2.67 ns), hold -0.05 ns.

Detailed route
--------------

Violations after each pass, against run route-4 (same placement, no antenna repair before
routing):

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - route-7
     - 88,230
     - 59,658
     - 48,543
     - 20,374
     - 14,533
     - 11,911
     - 10,880
   * - route-4
     - 40,752
     - 25,528
     - 22,687
     - 5,542
     - 2,517
     - 1,705
     - 1,151

Both runs have their violations in the same places: the west vertical channel beside row B
(x 800 to 1,000 um, y 1,100 to 1,350 um), the east channel beside row C, and the west channel
beside row D; shorts and spacing on Metal2 to Metal5 between many nets, none dominant. The
global-route guides put about the same demand into those channels in both runs (per-layer
guide length within a few percent, counted by a script run by hand on ``route.guide``), so the
extra violations come from the antenna repair's changes rather than from more wires. The run
was stopped after its eighth pass started.

Decision
--------

Antenna repair on the global route inserts diodes only in run route-8, to see whether the
jumpers slowed the router. They did not (route-8's first pass: 84,596 violations); the repair's
own reroute of the repaired nets did, as run route-9 showed.
