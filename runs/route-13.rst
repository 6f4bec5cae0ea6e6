route-13: clean rebuild and the two-pass ECO
============================================

Run route-13 is the release run of ``dpe``. The flow ran from a clean checkout of 82a8a25
(synthesis to detailed routing, the scripts of route-12), and its routed database matched
route-12's in wire length and vias (7,128,665 um and 382,254 in both). The ECO on that database then ran
with the scripts of 75e1a4e: two passes, each repairing on the extraction of its own input.

.. image:: route-13.png
   :width: 800

Why two passes
--------------

Route-12's ECO repaired on the routed database's extraction, with placement estimates for the
nets that it changed, and read +0.033 ns of setup at slow. Sign-off then read -0.094 ns, and 34
pins over the slew limit, since the changed nets came out longer once routed. A trial of two
passes on route-12's routed database (scripts of c9bfc80, in a scratch folder) showed two more
causes. The first pass ended at -0.068 ns with 30 pins still over the slew limit, because
``repair_design`` buffers a net along its Steiner tree, which runs straight over the SRAMs,
while the routed wire goes round them::

   Net net10236
    Wire capacitance: 1.111
   Driver pins
    fanout10246/X output (sg13g2_buf_4) (2158, 123)
   ...
   g_bank[8].u_bank/_641_/A                2.51    3.64   -1.13 (VIOLATED)

``repair_design`` found the net over the limit on the extraction, took its tree as short enough,
and left it. The second pass of the trial read +0.049 ns on its estimates and -0.083 ns on its
own extraction after routing. The scripts now give the nets over a limit on the extraction
repeaters every 500 um of their tree, with every other net held, and a ``buf_8`` beside the
driver where the resizer still leaves one (``flow/route_eco.tcl``). The setup repair keeps a
margin of 0.12 ns for the routes of the nets that it changes. Diodes of nets that the repairs
split are removed, and the rounds' antenna check puts new ones where the new wires need them.

The first pass also moves registers that lie over 150 um from their clock leaf onto the
nearest leaf of the same clock with room. On route-12, ``g_bank[6].u_bank/issued_tag[1]`` sat
257 um from its leaf buffer, whose three sinks were the latest of the tree (2.885 ns at slow)
and set the skew of 0.704 ns. Twelve registers moved.

One fault showed up in this run. The antenna repair names its diodes ``ANTENNA_N`` from the
first free number up, and crashed on the next name in use (``dbInst::getBBox`` in
``RepairAntennas::setDiodeLoc``) in round 2 of the first pass, after the repairs had removed 95
diodes. Diodes are now renamed into the gaps before each antenna repair (75e1a4e). The first
pass resumed from its round 2 with that fix; its first session was not run again, since the
fix changes nothing there (the routed database's diode names have no gaps).

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Nets over the antenna rule at the start
     - 198
     - 0
   * - Registers moved to a nearer clock leaf
     - 12
     - none (first pass only)
   * - Nets over slew or capacitance on the extraction
     - 26 (54 pins)
     - 9 (22 pins)
   * - Setup, hold at slow and fast on the extraction before the pass
     - -0.223 ns, +0.030 ns
     - -0.062 ns, -0.010 ns
   * - Setup, hold after the repairs (estimates for changed nets)
     - +0.123 ns, +0.027 ns
     - +0.113 ns, +0.028 ns
   * - Cells new or changed, nets routed again
     - 651, 1,210
     - 40, 200
   * - Router rounds to no violation and no antenna net
     - 4
     - 2

The ECO's extraction of the final layout read -0.018 ns of setup at slow on one endpoint,
+0.016 ns of hold at fast, and one pin over the slew limit by 0.01 ns
(``u_read_return/u_merge_drain/_507_/A``)::

   [INFO FLW-0982] slow: setup WNS -0.018 ns TNS -0.018 ns, hold WNS 0.254 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.516 ns TNS 0.000 ns, hold WNS 0.016 ns TNS 0.000 ns

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` judged the final layout (``runs/signoff.csv`` is from
this run). It ended in SIGNOFF FAIL with 26 checks passing. ``parasitics`` failed only on its
stale pending row, since no net is open any more (the ECO routed ``spare_bank2_low`` again),
and the row has gone. ``slack`` and ``electrical`` stayed open, each by less than 20 ps, with
the same figures as the ECO's own extraction::

   fail setup/func/slow_1p08V_125C: -0.018265 ns (at least 0), u_task_table/exec_read_first$_DFF_PN0_/Q
        to u_directory/res_pin$_DFF_PN0_/D; 1 of 12277 endpoints miss, by 0.01826 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_read_return/u_merge_drain/_507_/A 2.522 ns
        (at most 2.507)
   SIGNOFF FAIL dpe (not signed off): 26 passed; failed: parasitics; open: slack, electrical

Hold is met at every corner in both modes (+0.016 ns at fast). ``drc`` (the kit's main rules),
``lvs``, ``equiv`` (with the twelve registers on their new leaves), ``antenna``, ``clocks``
(122.1 ps of clock slew at typical, 0.377 ns of port skew), ``ir`` (0.18%), ``gatesim``,
``mutants`` (29 of 30, 16 of 20 control) and ``coverage`` passed. Power on the workload run is
45.1 mW at typical.

The project's checks on the same layout, with that run's extraction, passed the scan flush
(nine chains in 1,388 shifts), the four-state reset (43 control outputs known, synthesized and
final netlists), the layout rules (56.6% routed), the floorplan check and every check's bad
case. The clock check still fails by 4 ps of skew at slow::

   clock_tree: shift slow: 5529 sinks of clk (0 stopped), insertion delay 2.887 ns at
     g_bank[9].u_bank/rtag[0]$_DFF_PN0_/CLK, skew 0.704 ns
   clock_tree: shift slow: OVER: skew 0.704 ns over 0.7 ns

The stray register that set route-12's latest arrival has moved, but the two registers left on
its leaf are as late (2.887 ns), since the branch above them arrives late. Moving strays does
not reach the skew target, and the next step lies in the clock tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12
     - route-13
   * - Setup, slow (ns)
     - -0.094 (2 endpoints)
     - -0.018 (1 endpoint)
   * - Hold, fast (ns)
     - +0.003
     - +0.016
   * - Slew and capacitance over, slow (pins)
     - 34, 11
     - 1, 0
   * - Antenna nets
     - 0
     - 0
   * - Open nets in the extraction
     - 1
     - 0
   * - Insertion delay, skew at slow (ns)
     - 2.885, 0.704
     - 2.887, 0.704
   * - IR drop (VSS)
     - 0.18%
     - 0.18%
   * - Power on the workload (mW)
     - 45.12
     - 45.09

Not run
-------

A third ECO pass on the final extraction, which the two small misses call for, was not run:
the stepping's layout starts from this database, and there was no time to make both again.
The stricter antenna deck was not run on this GDS.
