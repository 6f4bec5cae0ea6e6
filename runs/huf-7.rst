huf-7: the stepping on route-17's database, with the base's clock wires kept
============================================================================

Run huf-7 is the stepping built by ``make huf`` on route-17's final database, the ``dpe``
layout that release 1.0 hands off. Route-17's own ``make signoff`` had been stopped in the
stepping's third repair pass; that half was finished from its second pass's database and judged
first, and two faults showed that would have failed the stepping's sign-off in that run:

- ``frozen``: the repair passes' sizing made the legalization move five top-level buffers on
  route-17's database, not the four of huf-6 on route-16's, so the frozen table named two buffers
  that did not move and left out three that did (``signoff --only frozen``). The table now names
  the five (5871410).
- ``clocks``: the clock slew at typical reached 180.5 ps at ``u_host_read/cur_valid``'s clock
  pin, against sign-off's 150 ps (every other check of that trial passed, setup +0.072 ns at
  slow). That flop hangs on the leaf ``clknet_leaf_11_clk_regs``, whose buffer stands 1 mm of
  wire away beside bank 3's spares (146 ps on route-17, the base's worst clock pin). The ECO had
  routed the leaf again for two reasons that change nothing on it: one of its sinks, a spare
  flop, was renamed to bank 3's refusal flop, and the ECO compares nets by pin names; and a new
  cell stood under its wires, which sends every net across it to the router. Its new wires were
  3 um longer and carried 0.205 instead of 0.199 pF; the rest of the rise is taken to be their
  resistance, which was not read.

``flow/huf_edit.tcl`` now renames a spare in the ECO's snapshot of the routed base too, so that
only the nets whose connections change are routed again, and keeps a clock net out of the nets
routed again for crossing a new cell; a clock net whose pins change, or that the router finds in
a violation, is still routed again (010a238). With the rename alone, a first trial still routed
the leaf again for a new cell under it and read 0.16 ns at the pin on the ECO's extraction after
the patch pass; with both, the leaf keeps its wires and reads 0.15 ns there, as on route-17 (the
report gives two digits).

A second trial of ``make huf`` with that script then stopped in its third repair pass: the
repairs found nothing to change (+0.083 ns at slow, over the 0.05 ns margin), no net had guides,
and the detailed router stops on that (DRT-0626). The ECO now skips the router when no net is to
be routed again (c03c340); ``dpe``'s passes always route some nets again, so they are not
affected. The third pass and the finish (fill, GDS) were then run from the second pass's
database with the recipe's own lines and the scripts of c03c340. The patch and the first two
repair passes ran with the scripts of 010a238; every other file that ``make huf`` reads is
unchanged since c986ecd.

.. image:: huf-7.png
   :width: 800

The cells that the stepping's ECO added, resized or moved against route-17's final database are
marked in magenta (``flow/eco_cells.tcl``, ``flow/layout_picture.py``; 403 cells with the
antenna diodes): the arbiters beside the SRAM channels, the directory in the middle band and the
grant copy beside the fill engines.

The patch pass
--------------

::

   [INFO FLW-0970] Hit-under-fill patch: 141 cells added, 24 spare flops renamed, 120 spare gates
     taken, 35 pins tied, 27 cells removed; 165 cells count against the ECO limit.
   [INFO FLW-0987] ECO: 213 more nets cross the 141 new or changed cells.
   [INFO FLW-0973] Hit-under-fill patch: 12 clock nets that cross new cells keep their wires.
   [INFO FLW-0980] ECO: 816 nets to route again, 549 of them on new guides.
   [INFO FLW-0984] ECO round 1: 37 violations on 39 nets.
   [INFO FLW-0984] ECO round 5: 0 violations on 0 nets.

On huf-6 (route-16, before the renames kept their nets) the patch pass routed 959 nets again.

The repair passes
-----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Routed input, slow setup
     - Routed input, fast hold
     - Repairs
     - Estimate at slow
   * - 1 (worst endpoint)
     - -7.066 ns, -180.1 ns TNS
     - -0.031 ns
     - 46 buffers on 15 nets and 35 on 80 nets over the limits; 3 buffers and 7 sizes for setup;
       10 hold buffers
     - +0.077 ns
   * - 2
     - -1.346 ns, -40.0 ns TNS
     - +0.012 ns
     - 7 buffers on 4 nets and 2 on 60 nets over the limits; 3 buffers and 4 sizes for setup; 1
       hold buffer
     - +0.086 ns
   * - 3
     - +0.083 ns
     - +0.031 ns
     - none (no net routed again)
     - +0.083 ns

The ECO's extraction of the final layout::

   [INFO FLW-0982] slow: setup WNS 0.083 ns TNS 0.000 ns, hold WNS 0.129 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.415 ns TNS 0.000 ns, hold WNS 0.031 ns TNS 0.000 ns
   [INFO FLW-0970] ECO: sinks of clk from 2.161 to 2.813 ns, skew 0.652 ns.

Clock wires
-----------

``scripts/clock_wires.py`` compares the routed length of every clock net with route-17's: 18 of
2,174 clock nets differ, by up to 4.5 um (``gated_15_14_net``), and
``clknet_leaf_11_clk_regs`` is not among them; on huf-6, 36 of 2,227 differed against route-16.
The patch script's rule holds in the patch pass only: the repair passes still send a clock net
that crosses one of their new buffers to the router, and the violation rounds route the nets at
each violation again, so some of the 18 come from there. Which rule sent each of them was not
read.

Sign-off
--------

``make signoff-huf SIGNOFF_ARGS=--record`` at c03c340 (the frozen table of 5871410) ran the
whole sign-off of ``signoff/dpe_huf.toml`` on the final layout, with route-17's final database as
the frozen check's start::

   SIGNOFF FAIL dpe_huf (not signed off): 28 passed; failed: clocks, electrical; not applicable:
     rebuilt, levels, faults, record
   figures: bench_hit_latency_cycles=7 bench_sector_cycles=128 synth_cells=34201 ...
     power_mw=45.967 period_ns=8.333 setup_slack_ns=0.082609 hold_slack_ns=0.030883 ...
     eco_cells=307

- ``clocks`` failed on one pin: 150.05 ps of clock slew at typical (at most 150) at
  ``u_host_read/cur_valid$_DFF_PN0_/CLK``, in both modes; route-17 reads 146.3 ps there. The
  leaf keeps its wires, but its wire capacitance on sign-off's extraction rose from 198.6 to
  206.9 fF: 8.8 fF of it is coupling to ``net14927``, a net between two of the repair passes'
  repeaters (``wire14937`` to ``wire14936``) that runs 1.3 mm north from bank 3's address
  multiplexers along the leaf, which route-17 does not have.
- ``electrical`` failed on one pin: ``fanout8758/X`` drives 300.3 fF at slow (at most 300). The
  buffer (``sg13g2_buf_1``, a base cell) drives 1.24 mm of wire to six loads, within the limit on
  route-17; the ECO routed that net again 6.7 um longer. The ECO's own extraction, on which the
  repair passes judge the limits, reads it under the limit. Their resizer, with a 10% margin,
  counted 59 nets in the third pass (48 on capacitance) and changed none of them; whether this
  net was among them, and why they were left, was not traced.
- ``frozen`` passed: 272 cells added, 14 moved and 21 resized (``eco_cells`` 307 of 400; 51
  removed and 1,342 nets routed again; antenna diodes and fill are not counted). Ports, pins,
  outline and clock tree are unchanged, and so is the placement outside the directory, the bank
  arbiters, the spares and the five top-level buffers listed in ``signoff/dpe_huf.toml``.
- ``slack``: setup +0.083 ns at slow, +1.601 ns at typical and +2.369 ns at fast; hold +0.031 ns
  at fast, +0.080 ns at typical and +0.129 ns at slow.
- ``equiv``, ``rtl``, ``gatesim`` (24 runs), ``bench`` (``hit_latency_cycles`` 7,
  ``sector_cycles`` 128), ``coverage`` (99.8% of lines, 98.5% of branches), ``mutants`` (29 of 30,
  16 of 20 in control logic, the base's survivors), ``drc`` (the kit's main rules), ``lvs``,
  ``antenna``, ``routing``, ``ir`` (0.191%) and ``power`` (45.97 mW on the workload run at
  typical) passed.

``runs/signoff.csv`` keeps huf-6's rows for the stepping: a failed run is not recorded as the
release's figures.

The project's checks on the same layout with that run's extraction (``make signoff-huf``)::

   reset_xcheck: PASS: 43 control outputs known at 121 clock edges from reset through 64 core
     cycles after it (the base's synthesized netlist and the stepping's final netlist)
   scan_flush: PASS: 9 chains of 689 690 689 690 689 690 689 690 54 flops (every flop of the
     final database) flush at exactly their database lengths in 1388 shifts
   clock_tree: func slow: 5529 sinks of clk (0 stopped), insertion delay 2.838 ns at
     u_fill0/landed_entry[1]$_DFFE_PP_/CLK, skew 0.659 ns
   clock_tree: func typ: ... insertion delay 1.848 ns ..., skew 0.439 ns
   clock_tree: func fast: ... insertion delay 1.306 ns ..., skew 0.326 ns
   clock_tree: PASS: func shift at slow, typ, fast within every limit
   layout_rules: PASS: routed utilization, TopMetal2 and wide top-metal spacing within every rule

The project's clock check holds clock slews to the Liberty limits, as the clock tree was built
to, so it passes where sign-off's 150 ps does not.

Timing of the change
--------------------

Sign-off's worst setup path at slow runs through the changed logic, as on huf-6: from the
directory's result register ``u_directory/hr_res_entry[2]`` through the host read's bank
decode and bank 11's gated write decode into its refusal flop ``host_wait``, +0.083 ns. The
worst hold path at fast is the changed logic's too: bank 6's ``host_wait`` into its SRAM,
+0.031 ns (``scripts/worst_paths.py`` on the sign-off reports).

Other checks
------------

The stricter antenna deck (``make antenna-strict``) left 18 markers on this GDS (2 on Metal3, 4
on each of Metal4 to TopMetal2), none beside an SRAM; on route-17's GDS it left 18 too, in the
same counts per layer, and 30 on huf-6's.

What failed or went unchecked
-----------------------------

- ``clocks`` and ``electrical`` failed on one pin each, as above; both stand in
  ``signoff/pending``. ``signoff run --release`` was not run, since not every check passes.
- The hand-off views were not written from this layout.
- The kit's extra and density DRC rules were not run, as for the base.
- A clean clone (1ca0cb9, pulled to 010a238 during ``dpe``'s ECO, changing only the stepping's
  frozen table and patch script) ran ``make signoff SIGNOFF_ARGS=--record`` from an empty
  ``build/``. Its synthesis netlist and its placement, clock tree, global route, detailed route
  and first ECO pass databases had the same SHA-1 sums as route-17's when it was stopped in the
  ECO's second pass: it could not have ended before this record, and its stepping's half would
  have met the DRT-0626 stop and these two misses.
