route-9: full global route after the diodes; first routed GDS and its sign-off
==============================================================================

Run route-8's database after its antenna repair (diodes placed, route-4's placement, route-7's
clock tree) taken through a full global route (``grt_reroute.tcl``: pin access and the stage's
congestion rounds), detailed routing at 12 threads, fill, the final report and GDS, with the
flow of commit 0407152. ``make signoff SIGNOFF_ARGS=--record`` was then started on the GDS
(see Sign-off). Layout: ``route-9.png``.

Global route
------------

No overflow on any layer (Metal2 31.8%, Metal3 48.6%, Metal4 18.0%, Metal5 36.9% of resources
used), in 3 minutes 19 seconds. Setup on global-route parasitics -0.19 ns (TNS -1.45 ns), hold
-0.25 ns; no repair was run on this route. ``check_antennas`` found 323 nets (432 pins) over:
the new wires are not the ones that the diodes were sized for.

Detailed route
--------------

No violations after 11 passes, in 34 minutes (route-4: 22 passes, 2 hours 4 minutes, on the same
placement without antenna repair before routing). Violations after each pass: 22,117, 15,300,
13,811, 1,162, 333, 135, 102, 54, 41, 41, 0. ``check_antennas`` after routing: 316 nets
(413 pins). 639 nets that shared a name with an instance were renamed.

Final database: 53,689 cells of 856,335 um2 and the macros' 1,851,718 um2 over a core of
4,820,443 um2, 56.2% utilization (``layout_rules.tcl``); 51.7% at floorplan.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` started at 13:06 and had not ended when this was
recorded: every check but ``drc`` had judged the layout, and two parts of the kit's DRC deck
(wells and active, latch-up) were still running after two hours; the seven parts that ended
wrote no violation to their report databases. So there is no verdict and no
``runs/signoff.csv``. Passed: lock, design, size, structure, crossings, equiv, bench, placement,
grid, parasitics, corners, coverage, gatesim, macros, constrained, exceptions, sdc, power,
routing, mutants, rtl, ir (0.17% and 0.19% of drop) and lvs. Failed, each in
``signoff/pending``: antenna, electrical, slack and clocks (clock slew 235.22 ps against 150 ps
on two pins at typical). Worst path of each group at each mode and corner: ``route-9-paths.txt``.
 On the signed-off parasitics at slow, setup misses by 1.614 ns in func (414
of 12,277 endpoints, worst ``u_die_queue/space`` to a directory clock gate), reset recovery by
0.558 ns (the reset fanout tree: buf_1 cells driving up to 0.33 pF at 2.09 ns of slew), and output
setup by 0.550 ns; hold is met at every corner. 1,522 pins are over the slew limit and 481 over
the capacitance limit at slow (the bank arbiters' broadcast inputs, worst 4.381 ns against
2.507 ns). 316 nets break the antenna rule (worst ratio 370.55 against 200). The flow's own
final report read -1.02 ns of setup on its extraction, against -0.19 ns on global-route
parasitics: the repairs were made on estimates that the routed wires and the 3,259 diodes' load
did not keep.

The project's checks on the final database (``make -k checks`` with commit 0407152's flow
and the checks recipe that runs every check of a target):

- ``reset_xcheck``: 43 control outputs known at 121 clock edges, on the synthesized and on the
  final netlist. Pass.
- ``scan_flush``: nine chains (689 or 690 flops on ``clk``, 54 on ``fw_clk``) flush at their
  database lengths in 1,388 shifts, on the final netlist. Pass.
- ``clock_tree`` on ``6_final.odb`` with ``6_final.spef``: insertion 2.792, 1.854 and 1.361 ns
  at slow, typical and fast (limit 3.0 ns, met); skew 0.827, 0.502 and 0.353 ns (limit 0.7 ns,
  **missed at slow**); SRAM clock to capture registers 0.039, 0.027 and 0.021 ns (limit 0.2 ns);
  least clock slew margin 0.061 ns at slow. Same in shift. On ``4_cts.odb`` (placement
  parasitics): insertion 2.882 ns, skew 0.765 ns at slow.
- ``layout_rules``: 51.7% utilization at floorplan, 56.2% routed, nothing on TopMetal2. Pass.

Timing ECO
----------

``make eco`` on the routed database (commit d325f19's ``route_eco.tcl``): on its own extraction
the design read -1.02 ns of setup (TNS -62.64 ns) and -0.01 ns of hold. ``repair_design``
inserted 752 buffers in 540 nets and resized 38 cells; ``repair_timing`` resized 110 cells and
inserted 15 hold buffers; 910 cells were new, resized or moved, and the wires of 802 nets were
removed. The detailed router then stopped with DRT-1010 (91 "unsupported non-orthogonal wire"
errors) on wires that it had written itself: off-grid pin-access jogs at the SRAM pin edges
(y = 567.13, 1,313.87 and 1,523.47 um) and at the die edge. So the untouched nets' wires cannot
be kept, and ``route_eco.tcl`` now removes every wire and routes again from the guides.

With every wire removed (commit 2b08b09) the ECO's detailed route ran from the guides; it stood
at 6,742 violations after five passes and 5,914 after nine when this was recorded, so there is
no ECO layout yet.
