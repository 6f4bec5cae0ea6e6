route-15: a fourth ECO pass without pin swaps
=============================================

Run route-15 starts from route-14's final database (route-13's
flow and two-pass ECO, and route-14's third pass) and runs one more ECO pass on its extraction
with the scripts of a671330, by hand in a copy of route-14's build folder (the pass's
``make eco`` recipe lines, at 6 threads). Like route-14 it is not a clean rebuild.

.. image:: route-15.png
   :width: 800

The cells that the third and fourth passes added, resized or moved against route-13's final
database are marked in magenta (``flow/eco_cells.tcl``, ``flow/layout_picture.py``).

The cause
---------

Route-14's third pass read +0.125 ns of setup at slow after its repairs, and its routed result
-0.020 ns, on route-13's worst path with the same cells. Of the +0.145 ns that the repair
claimed, +0.115 ns came from two pin swaps, which make the resizer estimate the swapped nets from
placement in place of their extracted wires. The setup repair now runs without pin swaps.

Without swaps the repair's first move was a size-up, and it crashed::

   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   ...
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
    6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

A session of its own that stopped before the repair crashed the same way, and one that swapped
each cell of the worst path to another size by hand, before ``repair_timing``, did not: the
resizer's incremental global route hooks into the database without filling the global router's
net table, and the first size-up then reads an empty entry. In every earlier pass a buffer had
gone in before the first size-up. With pin swaps allowed and a setup margin of 0.25 ns the
pass crashed too, on its first move. An empty incremental global-route session
(``global_route -start_incremental`` and ``-end_incremental``) before the repairs fills the
table, and the pass then ran (``flow/route_eco.tcl``).

The pass
--------

::

   [INFO FLW-0970] ECO: sinks of clk from 2.247 to 2.882 ns, skew 0.635 ns.
   [INFO FLW-0972] ECO: 0 buffers ahead of early clock leaves.
   [INFO FLW-0995] ECO: 0 nets over the slew or capacitance limit on the extraction.
   [INFO RSZ-0100] Repair move sequence: SizeUpMove BufferMove CloneMove SplitLoadMove
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0982] slow: setup WNS 0.105 ns TNS 0.000 ns, hold WNS 0.254 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.517 ns TNS 0.000 ns, hold WNS 0.019 ns TNS 0.000 ns
   [INFO FLW-0980] ECO: 23 nets to route again, 3 of them on new guides.
   [INFO FLW-0984] ECO round 1: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 1: 0 nets over the antenna rule.

The two gates sized up are ``u_task_table/rd_data[10]`` (to ``sdfrbpq_2``) and
``u_directory/fanout8839`` (to ``buf_2``), and the hold buffer is ``hold14851``. The ECO's
extraction of the final layout read what the repair had estimated, within 3 ps::

   [INFO FLW-0982] slow: setup WNS 0.102 ns TNS 0.000 ns, hold WNS 0.254 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.516 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns
   [INFO FLW-0970] ECO: sinks of clk from 2.247 to 2.882 ns, skew 0.635 ns.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at ae68e6b judged the final layout and was stopped
after 24 of its groups, once ``electrical`` had failed and the next pass (run route-16) had
started; ``lvs``, ``rtl``, ``mutants`` and ``ir`` did not run, and ``runs/signoff.csv`` was not
renewed from it. Setup passed on sign-off's extraction for the first time (``slack``, 42 of 42
items): +0.103 ns at slow, +1.743 ns at typical and +2.489 ns at fast, with hold +0.026 ns at
fast. ``electrical`` failed on a net that the pass had not changed::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst g_bank[7].u_bank/_563_/A1 2.589 ns
             (at most 2.507), ANTENNA_4123/A 2.589 ns (at most 2.507)

``drc`` (the kit's main rules), ``equiv``, ``antenna``, ``clocks``, ``power``, ``gatesim``,
``coverage``, ``bench``, ``routing`` and the other groups that ran passed. The slew pins hang on
``net9935``, which the pass routed again as a neighbour of its changes; run route-16 mends it.
