huf-5: the placed patch and a bounded repair pass on route-15
=============================================================

Run huf-5 is the release run of ``dpe_huf``. It is ``make huf ECO_CORES=8`` at f4a81c5 on
route-15's final database: the gate patch placed by its pins (427d900) and the repair pass with
its setup repair on the worst endpoint only. It started on route-15 because route-16's last pass
(six repeaters on one net of the base) was still to come, so the stepping stands on the base's
database one pass before the released ``dpe``: the two differ in 6 repeaters, 4 antenna diodes
and 37 routed nets, none of them in the stepping's patch. Sign-off judged it with
``make signoff-huf`` at 2a2f885, against route-15's final database as the frozen check's start.

.. image:: huf-5.png
   :width: 800

The cells that the stepping's ECO added, resized or moved against route-15's final database
are marked in magenta (``flow/eco_cells.tcl``, ``flow/layout_picture.py``).

The patch pass
--------------

::

   [INFO FLW-0970] Hit-under-fill patch: 124 cells added, 12 spare flops renamed, 108 spare gates
     taken, 35 pins tied, 15 cells removed; 136 cells count against the ECO limit.
   [INFO FLW-0980] ECO: 860 nets to route again, 503 of them on new guides.
   [INFO FLW-0984] ECO round 1: 14 violations on 16 nets.
   [INFO FLW-0984] ECO round 2: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 2: 17 nets over the antenna rule.
   [INFO FLW-0984] ECO round 3: 9 violations on 9 nets.
   [INFO FLW-0984] ECO round 4: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 4: 2 nets over the antenna rule.
   [INFO FLW-0984] ECO round 5: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 5: 0 nets over the antenna rule.
   [INFO FLW-0982] slow: setup WNS -10.692 ns TNS -645.504 ns, hold WNS 0.258 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 1.457 ns TNS 0.000 ns, hold WNS 0.024 ns TNS 0.000 ns

The placed patch read -10.7 ns of setup at slow on its own extraction, against huf-2's -23.5 ns.

The repair pass
---------------

::

   [INFO FLW-0995] ECO: 19 nets over the slew or capacitance limit on the extraction.
   [INFO RSZ-0038] Inserted 47 buffers in 19 nets.
   [INFO RSZ-0038] Inserted 10 buffers in 65 nets.
   [INFO RSZ-0099] Repairing 1 out of 63 (0.00%) violating endpoints...
   [INFO RSZ-0040] Inserted 84 buffers.
   [INFO RSZ-0051] Resized 98 instances: 96 up, 2 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0982] slow: setup WNS -1.500 ns TNS -35.168 ns, hold WNS 0.149 ns TNS 0.000 ns
   [INFO FLW-0980] ECO: 705 nets to route again, 257 of them on new guides.
   [INFO FLW-0984] ECO round 3: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 3: 0 nets over the antenna rule.

Working on the worst endpoint alone did not bound the repair as hoped: that endpoint's path
runs through every bank's arbiter, and the resizer took 84 buffers and 98 sizes on it, as many
as huf-4's repair of every endpoint. The routed result read -3.57 ns, against the repair's
estimate of -1.50 ns, since the repeaters' nets and the sized gates' moved neighbours came out
longer once routed::

   [INFO FLW-0982] slow: setup WNS -3.574 ns TNS -125.413 ns, hold WNS 0.231 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.518 ns TNS 0.000 ns, hold WNS 0.004 ns TNS 0.000 ns
   [INFO FLW-0970] ECO: sinks of clk from 2.247 to 2.917 ns, skew 0.670 ns.

The worst path, from the ECO's extraction, crosses the die twice in the cycle::

   u_directory/hr_res_valid$_DFF_PN0_/Q                3.233
   u_host_read/_0841_/Y (a221oi_1), wire8275, fanout8271 (13 loads, 0.721 pF)   5.383
   g_bank[0].u_bank/_310_, _311_                       6.530
   spare_bank0_4/Y (sg13g2_nor2_1, host_first)         8.962   0.244 pF, slew 3.095 ns
   wire14888, huf_read_ahead_0 (nor4_2), wire14870, wire14869
   huf_read_ahead_n/X (and3_2), rebuffer14912          11.130
   huf_wr_gnt_held_0, huf_wr_gnt_0, u_fill0/_624_, _625_, u_skid/_172_ ... _182_
   u_fill0/u_skid/_187_/GATE (clock gate)              12.655   required 9.082

Sign-off
--------

``make signoff-huf`` at 2a2f885 ran the whole sign-off of ``signoff/dpe_huf.toml`` on the final
layout, with route-15's final database as the frozen check's start::

   SIGNOFF FAIL dpe_huf (not signed off): 27 passed; failed: gatesim, slack, electrical, record

- ``frozen`` passed, and the goal ``eco_cells`` reads 398 against 400: 281 cells added, 52
  moved and 65 resized (27 removed, 1,428 nets routed again; antenna diodes and fill are not
  counted). The ports, pins, outline and clock tree are unchanged, and the placement outside the
  directory, the bank arbiters, the spares and the 29 cells that the repair pass sized and the
  legalization moved (listed by name in ``signoff/dpe_huf.toml``).
- ``equiv`` (the final netlist against the stepping's synthesis), ``rtl``, ``drc`` (the kit's
  main rules), ``lvs``, ``antenna`` (no net over the rule), ``clocks`` (128.1 ps of clock slew
  at typical, 0.351 ns of port skew at slow), ``ir`` (0.185% on ``VSS``, 0.143% on ``VDD``),
  ``bench``, ``coverage`` (99.8% of lines, 98.5% of branches) and ``mutants`` (28 of 30, 17 of
  20 control) passed. Power on the workload run is 46.24 mW at typical.
- ``slack`` failed on setup at slow only: -3.574 ns on 78 of 12,289 endpoints (the path above);
  +1.006 ns at typical and +2.487 ns at fast, and hold is met everywhere (+0.004 ns at fast, on
  ``u_fill1/wr_data[59]`` into ``g_bank[4]``'s ``A_DIN[59]``).
- ``electrical`` failed at slow on 20 slew pins (worst ``g_bank[6].u_bank/_607_/C`` at 3.21 ns
  against 2.507) and 5 capacitance pins (worst ``fanout14901/X`` at 829 fF against 600), on the
  repair pass's repeaters of the patch's long nets, which its routes moved after it had placed
  them on estimates; huf-2 had 708 and 149.
- ``gatesim`` failed one test of 24 on both the synthesized and the final netlist:
  ``test=ports`` with the power-up draw of seed 3, in the step "stray sectors into valid sectors
  of a pinned clean line" (``STRAY_FILL_BEATS`` reads 0x7e where the bench expects 0x80). The
  base passes the same runs. A stepping register that reset does not clear is the likely cause;
  it was not traced.
- ``record`` failed because ``runs/signoff.csv`` had no row for ``dpe_huf``. A second whole run
  with ``--record`` on the same layout (its own ``--out``) wrote the stepping's 16 figures into
  ``runs/signoff.csv`` and gave the same verdict otherwise: ``SIGNOFF FAIL dpe_huf (not signed
  off): 27 passed; failed: gatesim, slack, electrical``.

The project's checks on the same layout with that run's extraction passed: the scan flush (nine
chains in 1,388 shifts, the spare flops that became the turn flags included), the four-state
reset (43 control outputs known on the final netlist; the synthesized netlist that the check
also read is the base's), the layout rules (56.7% routed) and the clock check::

   clock_tree: func slow: 5529 sinks of clk (0 stopped), insertion delay 2.939 ns at
     g_bank[9].u_bank/rtag[0]$_DFF_PN0_/CLK, skew 0.675 ns
   clock_tree: func typ: ... insertion delay 1.988 ns ..., skew 0.531 ns
   clock_tree: func fast: ... insertion delay 1.443 ns ..., skew 0.438 ns
   clock_tree: PASS: func shift at slow, typ, fast within every limit

``make views-huf`` wrote the stepping's views from this database and extraction: 303
clock-to-output arcs at each corner, 1.142 to 6.096 ns at slow, 0.724 to 3.996 ns at typical
and 0.488 to 2.785 ns at fast, every one ordered slow > typical > fast.

What failed or went unchecked
-----------------------------

- Setup at slow, slew and capacitance at slow, and one gate-level simulation run, as above.
- The stepping stands on route-15, not on the released route-16 (see the top of this record).
- The stricter antenna deck was not run on this GDS.
