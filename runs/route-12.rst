route-12: clean rebuild and the ECO that keeps old routes
=========================================================

Run route-12 rebuilt ``dpe`` on a new machine from a clean checkout of b94ba16
(synthesis to detailed routing, the same scripts as route-11), and then ran the
ECO on its routed database twice. The routed database matched route-11's: 131
clock sinks moved from branch nets onto leaves, no global-route overflow,
detailed routing to zero violations (62 minutes, beside a CI run), and 198
nets over the antenna rule. The ECO's repairs were the same too: 598 diodes, 17
buffers, 9 resized cells, 2 hold buffers, 628 cells new or changed, 284 nets
touched, setup +0.033 ns at slow on the extraction with placement estimates for
the changed nets.

.. image:: route-12.png
   :width: 800

First ECO
---------

The first ECO (at 127e0eb) routed 989 nets again and reached zero violations in
two rounds, but sign-off judged it at -0.405 ns of setup, 38 nets over the
antenna rule and 102 pins over the slew limit at slow::

   OPEN  antenna      0 of 1 items passed
           fail nets: 38 nets break an antenna rule: desc_wr_data[24] on Metal3 at
           u_task_table/hold14772/A (ratio 545.89, at most 200.00), ...
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 49653 loaded nets have no or partial parasitics
           (unrouted or open?): spare_bank2_low
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.4045 ns (at least 0),
           cmd_task[3]$_DFFE_PP_/Q to u_task_table/_1798_/GATE; 20 of 12277 endpoints miss

The worst path ran through ``fanout10506``, a ``sg13g2_buf_1`` that drove
0.472 pF with a slew of 2.97 ns. Its net had gained an antenna diode, so its
pins had changed and it took the guides of a new global route. Its wire grew
from 873 um to 2,713 um. Comparing every net's wire length before and after
the ECO, 81 nets grew by over 0.1 mm, almost all of them antenna nets that
gained a diode, by 1.0 to 2.3 mm:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins before, after
     - Wire before (um)
     - Wire after (um)
   * - ``net13957``
     - 13, 18
     - 3,581.9
     - 5,837.5
   * - ``net9229``
     - 26, 27
     - 3,455.2
     - 5,312.7
   * - ``net10496`` (``cmd_task[3]``'s fanout)
     - 6, 7
     - 873.4
     - 2,713.4
   * - ``queued[1]``
     - 6, 7
     - 912.8
     - 2,512.1

The ECO closes the SRAMs to the global router on Metal2 to Metal4, so a new
global route goes round them where the old detailed route had crossed them on
Metal4. Rerouted that way, the nets also broke the antenna rule again with
their old diodes. ``spare_bank2_low``, a spare tie net, was open already in
the routed database (its extraction reached the tie cell but not the inputs of
``spare_bank2_4`` and ``spare_bank2_6``), so the ECO had not touched it.

Second ECO and fixes
--------------------

Three changes followed, the first two in the second ECO (at 2e3deed, on a copy
of the same routed database):

- A net whose pins changed keeps its old guides where they cover every pin on
  Metal1 or Metal2, as they do for a diode beside one of its gates. 112 of the
  284 touched nets still took new guides.
- Rounds go on while the last route breaks the antenna rule. Diodes go on
  those nets with every other cell locked, and the nets are routed again along
  their saved guides.
- Nets that the ECO's extraction finds open are routed again on new guides
  (6cb708a, after this run: it would have taken ``spare_bank2_low``).

::

   [INFO FLW-0980] ECO: 284 touched nets, 112 of them on new guides.
   [INFO FLW-0981] ECO round 1: 989 nets routed again, 48710 keep their wires.
   [INFO FLW-0989] ECO round 1: 34 nets over the antenna rule.
   [INFO FLW-0984] ECO round 2: 5 violations on 6 nets.
   [INFO FLW-0989] ECO round 3: 2 nets over the antenna rule.
   [INFO FLW-0989] ECO round 4: 0 nets over the antenna rule.
   [INFO FLW-0982] slow: setup WNS -0.094 ns TNS -0.168 ns, hold WNS 0.199 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.515 ns TNS 0.000 ns, hold WNS 0.003 ns TNS 0.000 ns

The worst path left is ``u_host_write/fsm[2]`` to ``u_directory/pf_res_ready``,
where ``u_directory/_17393_`` (``sg13g2_a221oi_1``) drives 0.104 pF in
1.720 ns. The ECO repaired timing on the extraction of the routed database,
with placement estimates for the nets that it changed, and this net's new
route came out longer than the estimate. A second repair pass on the ECO's own
extraction, as ``make huf`` runs for the stepping, is the next step for the
base.

Sign-off
--------

``signoff run signoff/dpe.toml --record`` judged the second ECO's layout. It ended in SIGNOFF
FAIL: 24 checks passed, ``antenna`` and ``clocks`` failed only on their stale pending rows
(nothing fails under them any more, so the rows went), ``parasitics`` failed on the open spare
tie net, and ``slack`` and ``electrical`` stayed open::

   fail setup/func/slow_1p08V_125C: -0.09386 ns (at least 0), u_host_write/fsm[2]$_DFF_PN0_/Q
        to u_directory/pf_res_ready$_DFF_PN0_/D; 2 of 12277 endpoints miss, by 0.1677 ns in all
   pass hold/func/fast_1p32V_m40C: 0.002821 ns (at least 0), u_fill1/wr_data[59]$_DFFE_PP_/Q
        to g_bank[4].u_sram/u_macro/A_DIN[59]
   fail slew/func/slow_1p08V_125C: 34 pins over; worst ANTENNA_3828/A 3.486 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_host_write/bank_data[16]$_DFFE_PP_/Q
        521.3 fF (at most 300)
   pass nets: 0 nets break an antenna rule
   pass slew/func/typ_1p20V_25C: 123.83 ps (at most 150), u_host_read/cur_valid$_DFF_PN0_/CLK;
        0 of 5570 pins over

The project's checks on the same layout, with that run's extraction, passed the scan flush
(nine chains in 1,388 shifts), the four-state reset (43 control outputs known, synthesized and
final netlists) and the layout rules (56.6% routed utilization), and failed the clock check by
4 ps of skew at slow::

   clock_tree: func slow: 5529 sinks of clk (0 stopped), insertion delay 2.885 ns at
     g_bank[6].u_bank/issued_tag[1]$_DFF_PN0_/CLK, skew 0.704 ns
   clock_tree: func slow: OVER: skew 0.704 ns over 0.7 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-12, first ECO
     - route-12, second ECO
   * - Setup, slow (ns)
     - -0.200 (6 endpoints)
     - -0.405 (20 endpoints)
     - -0.094 (2 endpoints)
   * - Hold, fast (ns)
     - -0.052 (shift)
     - +0.005
     - +0.003
   * - Slew and capacitance over, slow (pins)
     - 42, 28
     - 102, 20 (shift)
     - 34, 11
   * - Antenna nets
     - 192
     - 38
     - 0
   * - Clock slew over 150 ps, typical (pins)
     - 2
     - 0
     - 0
   * - Insertion delay, skew at slow (ns)
     - 2.845, 0.643 (flow extraction)
     - not measured
     - 2.885, 0.704 (sign-off extraction)
   * - Power on the workload (mW)
     - 48.27
     - 45.16
     - 45.12

The worst paths of every group are in ``route-12-paths.txt``.

Not run
-------

The second ECO was not rerun with the open-net fix or with the later change that destroys the
touched nets' wires before the global route (e0e8c5d), so ``spare_bank2_low`` is still open in
this layout and the committed ECO scripts would not give exactly this layout. The second repair
pass was not run for lack of time.

Stricter antenna deck
---------------------

``make antenna-strict`` ran the stricter copy of the kit's antenna deck on this GDS (about 45
minutes). It wrote 16 markers, which are four gate areas, each flagged by the cumulative rule
``Ant.b`` on Metal4, Metal5, TopMetal1 and TopMetal2 with the same ratio (3.46 in the deck's
``m1_ratio`` field): two at about (249, 1491) um and two at about (1130, 1336) um. None lies
within 5 um of an SRAM, so the deck finds nothing at the SRAM pins. The four gates were not
traced to their cells.
