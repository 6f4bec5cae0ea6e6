route-14: a third ECO pass on route-13, with early clock leaves delayed
=======================================================================

Run route-14 starts from route-13's final database (the two-pass ECO at 75e1a4e) and adds the
third ECO pass of 39cc487 on the extraction of the second pass's routes, by hand in a copy of
route-13's build folder (the pass's ``make eco`` recipe lines, at 8 threads). It is not a clean
rebuild: the flow up to the second pass is route-13's. The stepping's run huf-4 starts from this
database, and ``make signoff SIGNOFF_ARGS=--record`` at 427d900 judged it beside that run.

.. image:: route-14.png
   :width: 800

The cells that the third pass added, resized or moved against route-13's final database are
marked in magenta (``flow/eco_cells.tcl``, ``flow/layout_picture.py``): 13 added, 1 resized
and 8 moved, fill aside.

Why a third pass
----------------

Route-13 missed by 18 ps of setup at slow on one endpoint, by 15 ps of slew on one pin, and by
4 ps of the project's clock skew target. The skew came from the early side as much as the late
one: on the ECO's own extraction of route-13 the sinks of ``clk`` arrived from 2.168 ns
(``u_regs/delaybuf_59_clk``) to 2.866 ns at slow. The extraction step of each pass now writes
each clock leaf's earliest and latest arrival, and the last pass puts a ``buf_16`` ahead of each
leaf whose earliest sink lies more than 0.65 ns before the latest, in the leaf's own place, as
the clock tree stage does on its estimate (``dpe_trim_early_leaves``, ``flow/eco_common.tcl``).
The buffers go in before the parasitics are read: a first try that put them in after stopped on
EST-0104 (the resizer refuses nets changed since the parasitics were read). ::

   [INFO FLW-0970] ECO: sinks of clk from 2.168 to 2.866 ns, skew 0.698 ns.
   [INFO FLW-0971] ECO: leaf clkbuf_leaf_280_clk_regs (sinks from 2.187 ns, latest 2.866 ns) delayed by 1 buffers.
   [INFO FLW-0971] ECO: leaf clkbuf_leaf_348_clk_regs (sinks from 2.209 ns, latest 2.866 ns) delayed by 1 buffers.
   [INFO FLW-0971] ECO: leaf clkbuf_leaf_289_clk_regs (sinks from 2.185 ns, latest 2.866 ns) delayed by 1 buffers.
   [INFO FLW-0971] ECO: leaf u_regs/delaybuf_59_clk (sinks from 2.168 ns, latest 2.866 ns) delayed by 1 buffers.
   [INFO FLW-0971] ECO: leaf clkbuf_leaf_127_clk_regs (sinks from 2.174 ns, latest 2.866 ns) delayed by 1 buffers.
   [INFO FLW-0971] ECO: leaf u_regs/delaybuf_55_clk (sinks from 2.200 ns, latest 2.866 ns) delayed by 1 buffers.
   [INFO FLW-0972] ECO: 6 buffers ahead of early clock leaves.

The pass
--------

::

   [INFO FLW-0995] ECO: 1 nets over the slew or capacitance limit on the extraction.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0982] slow: setup WNS 0.125 ns TNS 0.000 ns, hold WNS 0.254 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.516 ns TNS 0.000 ns, hold WNS 0.022 ns TNS 0.000 ns
   [INFO FLW-0996] ECO: 4 diodes removed from nets that the repairs changed.
   [INFO FLW-0980] ECO: 79 nets to route again, 23 of them on new guides.
   [INFO FLW-0984] ECO round 1: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 1: 1 nets over the antenna rule.
   [INFO FLW-0984] ECO round 2: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 2: 0 nets over the antenna rule.

The ECO's extraction of the final layout::

   [INFO FLW-0982] slow: setup WNS -0.020 ns TNS -0.020 ns, hold WNS 0.254 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.517 ns TNS 0.000 ns, hold WNS 0.021 ns TNS 0.000 ns
   [INFO FLW-0970] ECO: sinks of clk from 2.247 to 2.882 ns, skew 0.635 ns.

The skew and the slew pin are mended. Setup is not: the worst path after the pass is route-13's
path with the same cells and nearly the same delays (``u_task_table/exec_read_first`` to
``u_directory/res_pin``, -0.020 ns against -0.018 ns). Of the repair's +0.145 ns, +0.115 ns
came from two pin swaps: a swap changes the pins of its nets, so the resizer estimates them
from placement in place of their extracted wires, and the gain was the estimate's, not the
wires'. The path's three slowest stages (an ``a22oi_1`` into 51 fF, a ``nand2_2`` and a
``nor3_2``, 0.56 to 0.72 ns each) have no larger size in the library. The next attempt, run
route-15, repairs without pin swaps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (427d900, in the copy's checkout) judged the final
layout: SIGNOFF FAIL with 27 checks passing. ``electrical`` failed only on its pending row,
since no pin is over a limit any more, and the row has gone. ``slack`` stayed open on the one
setup endpoint::

   fail setup/func/slow_1p08V_125C: -0.020015 ns (at least 0), u_task_table/exec_read_first$_DFF_PN0_/Q
        to u_directory/res_pin$_DFF_PN0_/D; 1 of 12277 endpoints miss, by 0.02002 ns in all
   SIGNOFF FAIL dpe (not signed off): 27 passed; failed: electrical; open: slack

``drc`` (the kit's main rules), ``lvs``, ``equiv``, ``antenna``, ``rtl``, ``gatesim``,
``mutants``, ``coverage``, ``clocks`` (122.07 ps of clock slew at typical, 0.327 ns of port
skew at slow) and ``ir`` (0.177% on VSS, 0.138% on VDD) passed. Hold is +0.021 ns at fast,
and power on the workload run 45.22 mW at typical.

The project's checks on the same layout with that run's extraction all passed: the scan flush
(nine chains in 1,388 shifts), the four-state reset (43 control outputs known, synthesized and
final netlists), the layout rules, the floorplan check, every check's bad case, and the clock
check, now within its skew target at every corner and in both modes::

   clock_tree: func slow: 5529 sinks of clk (0 stopped), insertion delay 2.911 ns at
     u_regs/x_rdata[25]$_SDFFCE_PP0P_/CLK, skew 0.647 ns (u_directory/age[42]$_DFFE_PN1P_/CLK
     to u_regs/x_rdata[25]$_SDFFCE_PP0P_/CLK)
   clock_tree: func typ: ... insertion delay 1.945 ns ..., skew 0.483 ns
   clock_tree: func fast: ... insertion delay 1.407 ns ..., skew 0.395 ns
   clock_tree: PASS: func shift at slow, typ, fast within every limit

The latest sink at slow moved from route-13's ``g_bank[9].u_bank/rtag[0]`` (2.887 ns) to
``u_regs/x_rdata[25]`` at 2.911 ns, 24 ps later: the feed nets of the delayed leaves were routed
again on new guides. The insertion delay keeps 89 ps of its 3.0 ns limit, against 113 ps on
route-13 and 155 ps on route-10.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
   * - Setup, slow (ns)
     - -0.018 (1 endpoint)
     - -0.020 (1 endpoint)
   * - Hold, fast (ns)
     - +0.016
     - +0.021
   * - Slew and capacitance over, slow (pins)
     - 1, 0
     - 0, 0
   * - Skew of clk at slow, ECO's extraction (ns)
     - 0.698
     - 0.635
   * - Insertion delay, skew at slow, clock check (ns)
     - 2.887, 0.704
     - 2.911, 0.647
   * - Port skew at slow, sign-off (ns)
     - 0.377
     - 0.327
   * - IR drop (VSS)
     - 0.18%
     - 0.177%
   * - Power on the workload (mW)
     - 45.09
     - 45.22
