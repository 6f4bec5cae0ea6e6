route-16: a last ECO pass with a small setup margin
===================================================

Run route-16 is the release run of ``dpe``. It starts from route-15's final database and runs one
more ECO pass on its extraction, by hand in a copy of route-15's build folder (the pass's
``make eco`` recipe lines at f4a81c5 with ``DPE_ECO_SETUP_MARGIN=0.05``, at 6 threads), as the
fourth pass of ``make eco`` now does (4149467). The ECO of this database therefore ran in five
passes over three sessions' scripts: route-13's two (75e1a4e), route-14's third (39cc487, pin
swaps allowed), route-15's (a671330, without swaps) and this one. It is not a clean rebuild.

.. image:: route-16.png
   :width: 800

The cells that the third to fifth passes added, resized or moved against route-13's final
database are marked in magenta (``flow/eco_cells.tcl``, ``flow/layout_picture.py``).

The cause
---------

Route-15's pass sized two gates and added a hold buffer, routed 23 nets again, and left six pins
over the slew limit at slow on two nets, worst ``g_bank[7].u_bank/_563_/A1`` at 2.589 ns
against 2.507, which route-14 had had within the limit. Both pins hang on ``net9935``, a
``buf_4`` (``fanout9945``) broadcast to the arbiters of banks 2, 4, 5, 7 and 8 across
1,900 um, with four antenna diodes on it, one of the nets that the pass routed again.

The pass
--------

::

   [INFO FLW-0970] ECO: sinks of clk from 2.247 to 2.882 ns, skew 0.635 ns.
   [INFO FLW-0995] ECO: 1 nets over the slew or capacitance limit on the extraction.
   [INFO RSZ-0038] Inserted 6 buffers in 1 nets.
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0982] slow: setup WNS 0.102 ns TNS 0.000 ns, hold WNS 0.254 ns TNS 0.000 ns
   [INFO FLW-0996] ECO: 4 diodes removed from nets that the repairs changed.
   [INFO FLW-0980] ECO: 37 nets to route again, 7 of them on new guides.
   [INFO FLW-0984] ECO round 1: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 1: 1 nets over the antenna rule.
   [INFO FLW-0984] ECO round 2: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 2: 0 nets over the antenna rule.

With setup at +0.102 ns the margin of 0.05 ns left the setup repair nothing to do. The ECO's
extraction of the final layout::

   [INFO FLW-0982] slow: setup WNS 0.099 ns TNS 0.000 ns, hold WNS 0.254 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.516 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns
   [INFO FLW-0970] ECO: sinks of clk from 2.247 to 2.882 ns, skew 0.634 ns.

and no pin over a slew or capacitance limit.

Sign-off
--------

``signoff run signoff/dpe.toml --record`` at 771b4b8 (the commands of ``make signoff``'s
``dpe`` half, since the stepping's run huf-5 was already building on route-15 in another
folder) judged the final layout, and ``runs/signoff.csv`` is renewed from it::

   SIGNOFF PASS dpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group passed, the kit's main DRC rules, LVS, equivalence, the RTL comparison, gate-level
simulation, antennas, parasitics, electrical, slack, clocks, IR drop and the mutants among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup, func (ns)
     - +0.099 (``u_task_table/exec_read_first`` to ``u_directory/res_pin``)
     - +1.743
     - +2.489
   * - Hold, func and shift (ns)
     - +0.254
     - +0.143
     - +0.026 (``u_fill1/wr_data[59]`` to ``g_bank[4]``'s ``A_DIN[59]``)
   * - Port skew of clk, func (ns)
     - 0.326
     - 0.261
     - 0.230

Clock slew is 122.07 ps at typical (limit 150 ps), IR drop 0.177% on ``VSS`` and 0.138% on
``VDD``, power on the workload run 45.22 mW at typical, mutants 29 of 30 and 16 of 20 control,
coverage 99.8% of lines and 98.4% of branches. ``drc`` ran the kit's main rules only, as the
configuration says; the extra and density rules were not run.

The project's checks on the same layout with that run's extraction all passed: the scan flush
(nine chains in 1,388 shifts), the four-state reset (43 control outputs known, synthesized and
final netlists), the layout rules (56.6% routed), the floorplan check, every check's bad case,
and the clock check::

   clock_tree: func slow: 5529 sinks of clk (0 stopped), insertion delay 2.911 ns at
     u_regs/x_rdata[25]$_SDFFCE_PP0P_/CLK, skew 0.646 ns
   clock_tree: func typ: ... insertion delay 1.945 ns ..., skew 0.483 ns
   clock_tree: func fast: ... insertion delay 1.407 ns ..., skew 0.395 ns
   clock_tree: func slow: 13 SRAMs, widest skew to their capture registers 0.078 ns
   clock_tree: PASS: func shift at slow, typ, fast within every limit

With every check passing, ``signoff run signoff/dpe.toml --release`` (its own ``--out``) judged
the same layout under the release bars, and compared its figures with ``runs/signoff.csv``::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views-base`` in the same folder wrote the hand-off views of ``dpe`` from this database
and extraction: 303 clock-to-output arcs at each corner, 1.141 to 6.154 ns at slow, 0.724 to
4.033 ns at typical and 0.488 to 2.805 ns at fast, every one ordered slow > typical > fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
     - route-15
     - route-16
   * - Setup, slow (ns)
     - -0.018
     - -0.020
     - +0.103
     - +0.099
   * - Hold, fast (ns)
     - +0.016
     - +0.021
     - +0.026
     - +0.026
   * - Pins over slew, slow
     - 1
     - 0
     - 6
     - 0
   * - Insertion delay, skew at slow, clock check (ns)
     - 2.887, 0.704
     - 2.911, 0.647
     - not run
     - 2.911, 0.646
   * - Sign-off verdict
     - FAIL (26 passed)
     - FAIL (27 passed)
     - stopped (electrical failed)
     - PASS (29 passed)

``make antenna-strict`` ran the stricter copy of the kit's antenna deck (which also counts a
driver that only a higher metal joins) on this GDS, in 1,408 s::

   antenna markers: 38
     Ant.b_Metal3: 6, of which 0 beside an SRAM
     Ant.b_Metal4: 8, of which 0 beside an SRAM
     Ant.b_Metal5: 8, of which 0 beside an SRAM
     Ant.b_TopMetal1: 8, of which 0 beside an SRAM
     Ant.b_TopMetal2: 8, of which 0 beside an SRAM

Route-12's GDS had 16 markers (four on each of Metal4 to TopMetal2). None lies within 5 um of an
SRAM pin. Sign-off's antenna check, on the kit's own deck, finds no net over the rule.

What was not run
----------------

The ECO of this database is five passes by hand on copies of route-13's build folder, not one
``make eco`` from a clean checkout, and ``make eco`` at 4149467 (four passes, each with the
latest scripts) has not been run from a clean rebuild.
