huf-8: the stepping on route-17's database, with the repairs kept off a slow clock leaf
=========================================================================================

Run huf-8 is the stepping built by ``make huf`` at 8785bc7 on route-17's final database, the
``dpe`` layout that release 1.0 hands off. It was run first as a trial in route-17's own folder,
and then again, unchanged, inside release 1.0's clean ``make signoff`` (run release-1): both
builds gave the same final database, byte for byte (SHA-1 501ecc10 of ``huf/6_final.odb``).

Run huf-7 had failed sign-off on two pins, each by a hair: 150.05 ps of clock slew at typical at
``u_host_read/cur_valid``, whose clock leaf ``clknet_leaf_11_clk_regs`` gained 8.8 fF of
coupling from a repair net routed along it, and 300.3 fF on ``fanout8758/X`` against 300 fF,
whose net the ECO routed again 6.7 um longer. Both causes lie in the repair passes, so those
passes changed (8785bc7, ``flow/eco_common.tcl`` and ``flow/route_eco.tcl``; the patch pass and
``dpe``'s own ECO passes are as before):

- Before each repair pass routes again, it finds the clock nets with a register clock pin at or
  over 0.150 ns of slew on the pass's extraction at typical (``HUF_CLOCK_GUARD``), and closes
  their wires' surroundings (Metal2 to Metal5, 3.6 um either side) to new routes in the global
  route of the touched nets (FLW-0975). Only ``clknet_leaf_11_clk_regs`` was found, with 37
  regions.
- The repair passes count a pin as over a slew or capacitance limit from 1% below it
  (``HUF_LIMIT_MARGIN``), from the full ``report_check_types`` list of pins and values, not
  from the violators list only: OpenSTA compares a capacitance with its limit to within 1 fF,
  so a pin 0.3 fF over does not show as a violator on the ECO's own extraction. The script
  fails on a line of that report that it cannot read.

The ECO's extraction equals sign-off's on this design (150.0 ps at the leaf's pin on huf-7's
layout on both), so the margin and the threshold are read against sign-off's figures.

.. image:: huf-8.png
   :width: 800

The cells that the stepping's ECO added, resized or moved against route-17's final database are
marked in magenta (``flow/eco_cells.tcl``, ``flow/layout_picture.py``; 378 cells with the
antenna diodes): the arbiters beside the SRAM channels, the directory in the middle band, the
grant copy beside the fill engines, and the repeaters of the host read's long nets.

The patch pass
--------------

The patch pass is unchanged since huf-7 and its database (``5_4_patched.odb``) has the same
SHA-1 as huf-7's::

   [INFO FLW-0970] Hit-under-fill patch: 141 cells added, 24 spare flops renamed, 120 spare gates
     taken, 35 pins tied, 27 cells removed; 165 cells count against the ECO limit.
   [INFO FLW-0987] ECO: 213 more nets cross the 141 new or changed cells.
   [INFO FLW-0973] Hit-under-fill patch: 12 clock nets that cross new cells keep their wires.
   [INFO FLW-0980] ECO: 816 nets to route again, 549 of them on new guides.
   [INFO FLW-0984] ECO round 5: 0 violations on 0 nets.

The repair passes
-----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Routed input, slow setup
     - Routed input, fast hold
     - Repairs
     - Estimate at slow
     - Nets routed again
   * - 1 (worst endpoint)
     - -7.066 ns, -180.1 ns TNS
     - -0.031 ns
     - 71 pins within 1% of a limit; 51 buffers on 18 nets and 35 on 77 nets; 3 buffers and 7
       sizes for setup; 10 hold buffers
     - +0.077 ns
     - 451 (159 on new guides), 0 violations
   * - 2
     - -0.516 ns, -0.891 ns TNS
     - +0.016 ns
     - 11 pins within 1%; 4 buffers on 2 nets and 2 on 57 nets; 3 sizes for setup; 2 hold
       buffers
     - +0.082 ns
     - 60 (17 on new guides), 0 violations
   * - 3
     - -0.028 ns
     - +0.040 ns
     - 0 pins within 1%; 1 size for setup
     - +0.082 ns
     - 10 (2 on new guides), 0 violations

Each pass closed the same 37 regions around ``clknet_leaf_11_clk_regs``. The ECO's extraction
of the final layout::

   [INFO FLW-0982] slow: setup WNS 0.082 ns TNS 0.000 ns, hold WNS 0.124 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.416 ns TNS 0.000 ns, hold WNS 0.040 ns TNS 0.000 ns
   [INFO FLW-0970] ECO: sinks of clk from 2.162 to 2.811 ns, skew 0.649 ns.

On that extraction the leaf's worst register clock pin reads 146.8 ps at typical (route-17:
146.3 ps, huf-7: 150.0 ps), and no pin is within 1% of its capacitance limit.
``scripts/clock_wires.py`` finds 17 of 2,174 clock nets whose routed length differs from
route-17's; ``clknet_leaf_11_clk_regs`` is not among them.

Sign-off
--------

The trial's sign-off (``signoff run signoff/dpe_huf.toml`` in route-17's folder, with the frozen
table of f76cbf1) and release-1's ``make signoff`` judged the same layout. Release-1's run, with
route-17's final database (the same SHA-1 as release-1's own ``dpe``) as the frozen check's
start::

   SIGNOFF PASS dpe_huf: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_hit_latency_cycles=7 bench_sector_cycles=128 synth_cells=34201 ...
     power_mw=45.969 period_ns=8.333 setup_slack_ns=0.067228 hold_slack_ns=0.039995 ...
     eco_cells=306

- ``frozen`` passed: 272 cells added, 14 moved and 20 resized (``eco_cells`` 306 of 400; 51
  removed, 1,319 nets routed again; antenna diodes and fill are not counted). Ports, pins, pin
  order, outline and clock tree are unchanged, and so is the placement outside the directory,
  the bank arbiters, the spares and the six top-level buffers listed in
  ``signoff/dpe_huf.toml``. The trial first showed a sixth buffer, ``fanout9034``, moved beside
  its old place by the repair passes' legalization, which huf-7's table did not name; the
  table names it since f76cbf1, and the trial's ``frozen`` then passed.
- ``clocks`` passed: worst clock slew 146.81 ps at typical at ``u_host_read/cur_valid`` (at most
  150), port skew 0.282 ns at slow in the functional mode.
- ``electrical`` passed: no pin over a slew, capacitance or fanout limit.
- ``slack``: setup +0.067 ns at slow (the input ``host_rd_ready`` into the task table), +1.568 ns
  at typical, +2.367 ns at fast; hold +0.040 ns at fast, +0.076 ns at typical, +0.124 ns at
  slow.
- ``equiv``, ``rtl``, ``gatesim`` (24 runs), ``bench`` (``hit_latency_cycles`` 7,
  ``sector_cycles`` 128), ``coverage`` (99.8% of lines, 98.5% of branches), ``mutants`` (29 of 30,
  16 of 20 in control logic), ``drc`` (the kit's main rules), ``lvs``, ``antenna``, ``routing``,
  ``ir`` (0.191%) and ``power`` (45.97 mW on the workload run at typical) passed.

The project's checks on the same layout with that run's extraction (release-1)::

   reset_xcheck: PASS: 43 control outputs known at 121 clock edges from reset through 64 core
     cycles after it (the base's synthesized netlist and the stepping's final netlist)
   scan_flush: PASS: 9 chains of 689 690 689 690 689 690 689 690 54 flops (every flop of the
     final database) flush at exactly their database lengths in 1388 shifts
   clock_tree: func slow: 5529 sinks of clk (0 stopped), insertion delay 2.836 ns, skew 0.657 ns
   clock_tree: func typ: ... insertion delay 1.846 ns, skew 0.438 ns
   clock_tree: func fast: ... insertion delay 1.303 ns, skew 0.324 ns
   clock_tree: PASS: func shift at slow, typ, fast within every limit
   layout_rules: PASS: routed utilization, TopMetal2 and wide top-metal spacing within every rule

Timing of the change
--------------------

``make huf-paths`` (``scripts/huf_paths.tcl``) times the paths through the changed logic (the patch's cells, the
spares, the banks' refusal and turn flops and the changed directory cells; 357 cells) on
release-1's sign-off layout, extraction and functional SDC, one corner a session. It is an
STA session of the project's, not sign-off's report. The worst setup path at slow is the host
read's request into bank 11's refusal flop, +0.143 ns::

   u_host_read/cur_valid$_DFF_PN0_/Q                          3.041
   u_host_read/_1397_/Y, five buffers, fanout8246/X           5.600
   g_bank[11].u_bank/_313_ .. _315_ (bank decode)             7.642
   spare_bank11_4/Y (host_first), two repeaters               8.623
   spare_bank11_3, _1, _6 (write decode), _329_ (base grant)  9.258
   spare_bank11_8, _5, spare_bank11_9/Y -> host_wait/D        9.816 (required 9.959)

The next are the same request into bank 8's refusal flop (+0.212 ns) and bank 7's refusal flag
through the read-ahead flags into the host read's lookup request (+0.274 ns). The worst hold
path at fast is bank 3's refusal flop through its address multiplexer into the SRAM's
``A_ADDR[8]``, +0.045 ns (banks 3 and 0 next, +0.047 and +0.049 ns). Sign-off's worst paths of
the whole block are elsewhere: setup +0.067 ns from ``host_rd_ready``, hold +0.040 ns inside the
directory (``scripts/worst_paths.py``).

Other checks
------------

The stricter antenna deck (``make antenna-strict``, 24 minutes) on release-1's GDS of this
layout left 26 markers (2 on Metal3, 6 on each of Metal4 to TopMetal2), none beside an SRAM;
on route-17's GDS it left 18, on huf-7's 18 and on huf-6's 30. Sign-off's antenna check on the
kit's deck finds no net. The eight markers more than on huf-7 are the two gate areas of one
cell, ``g_bank[10].u_bank/_318_`` (``sg13g2_nor3_1``), on Metal4 to TopMetal2. Of its three
input nets only ``g_bank[10].u_bank/net10156`` has wires that differ from huf-7's: a 1.25 mm
base net from the buffer ``wire10166`` that both builds routed again (1,235 um on route-17,
1,257 um on huf-7, 1,249 um here). The ratio of the marked gate was not read.

What failed or went unchecked
-----------------------------

- Nothing failed in the trial's or release-1's sign-off of this layout.
- The kit's extra and density DRC rules were not run, as for the base.
- The clock guard keeps new routes off the one slow leaf; it does not stop the violation rounds
  of the detailed router from routing a net there again, and which of the 17 changed clock
  nets each rule sent to the router was not read.
- ``dpe``'s own ECO passes still take the violators list (margin 0), which does not show a
  capacitance less than 1 fF over its limit; route-17 and release-1 passed sign-off's
  ``electrical`` with them, but no margin stands between that list and sign-off there.
