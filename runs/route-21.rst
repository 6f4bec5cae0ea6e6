route-21: the base rebuilt from an empty build with the ECO's nearer-leaf move
=============================================================================

Run route-21 builds ``dpe`` from an empty ``build/`` on this machine with ``make eco`` at
5b38f74, whose ECO moves a register far from its clock leaf also to a leaf at least 100 um
nearer (f66be43), not only to one within half its distance. ``NUM_CORES`` 8, the clock tree
stage at 4 threads, the detailed router and the ECO's router at 12. The flow stages took
57 minutes (20:15 to 21:12 UTC) and the ECO 57 minutes (21:12 to 22:09), fill and GDS to 22:13.

Stages
------

Synthesis, floorplan, placement and routing repeat run route-20 exactly: the fingerprints
``1_synth`` bbdcdea78cd6ab48, ``2_floorplan`` 8a335ea42b0110c3 and ``3_place``
85a3daad44e47909 (placement hashes) and ``5_route`` (routing a819aaad63d09aee, 7,108,107 um)
are route-20's. The routed base reads, on the ECO's extraction at slow, setup -0.079 ns
(TNS -0.122 ns), hold +0.004 ns (+0.011 ns at fast), and sinks 1.826 to 2.477 ns (skew
0.651 ns), as on route-20.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Input on its extraction (slow)
     - Changes
     - Routing
   * - 1
     - setup -0.079 ns; skew 0.651 ns
     - 35 stray sinks on nearer leaves (52 clock nets changed), among them
       u_drain0/done_valid (318 um from its leaf, now 176 um) and u_drain1/done_valid (344 um,
       now 151 um) on clknet_leaf_394_clk_regs; 43 padding cells, 34 repeaters on 21 nets over
       the limits, 7 more from the general repair and 2 beside drivers, 8 setup and 2 hold
       buffers, diodes
     - 1,408 nets, six rounds, 0 violations
   * - 2
     - setup -0.773 ns (TNS -10.477 ns); sinks 1.905 to 2.468 ns, skew 0.563 ns
     - 19 padding cells, 32 repeaters on 7 nets, 6 setup buffers and 3 sizes
     - 284 nets, four rounds
   * - 3
     - setup +0.102 ns; skew 0.552 ns
     - 2 padding cells, 2 repeaters on 1 net, 3 setup buffers
     - 31 nets, one round
   * - 4
     - setup +0.086 ns; skew 0.548 ns
     - none
     - none
   * - Result
     - setup +0.086 ns at slow, hold +0.028 ns at fast; sinks 1.918 to 2.466 ns, skew
       0.548 ns; 0 nets within 1% of a limit
     - 64 padding cells (``eco_trim_*``), each within 30 um of its loads
     - fingerprint ``eco_6_final``: 55,281 standard cells, 7,127,319 um, placement
       eacff302a7a4cef4, routing d0f54d8ac4906da3

As on route-20, the second pass's input read negative setup: the first pass's padding delays
the launching clock of paths that its own repair judged before the padding was in place, and
the second pass mends them.

Sign-off
--------

``signoff run signoff/dpe.toml -j 4 --out build/signoff/dpe --record`` on this build's final
layout, with ``signoff/pending`` empty (its ``dpe:clocks`` row, from route-20, no longer
failed: a second sign-off of this layout the evening before, with the row still listed, had
failed only for the stale row)::

   SIGNOFF PASS dpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=36.687 period_ns=8.333 setup_slack_ns=0.081991 hold_slack_ns=0.028186 ...

Among the figures of its report: clock slew at most 69.3 ps at typical (worst pin
u_drain0/done_valid, 163.98 ps on route-20), clock group 19.51 mW of the 36.69 mW, IR drop
0.117%, utilization 55.8%, 0 router violations. ``runs/signoff.csv`` holds this run's ``dpe``
figures (``--record``).

The project's checks (``make -k checks check-floorplan check-floorplan-fails check-cases``)
passed on the same build: four-state reset on the synthesized and final netlists, scan flush of
all nine chains in 1,388 shifts, layout rules (utilization 51.8% at floorplan and 55.8% routed),
the floorplan check and each check on its bad input. The clock check read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Insertion delay (u_directory/tag[507])
     - 2.490 ns
     - 1.615 ns
     - 1.110 ns
   * - Skew
     - 0.557 ns
     - 0.372 ns
     - 0.253 ns
   * - Worst register clock slew
     -
     - 0.070 ns (budget 0.140 ns)
     -

Insertion delay and skew are inside the tree's budget of 2.7 and 0.60 ns at slow, and the
register clock slew inside its 0.140 ns. ``make eco`` from committed files at 5b38f74 thus gives a
base that signs off.
