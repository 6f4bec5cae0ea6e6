huf-10: the stepping on route-21's base, with every clock net's wires kept
==========================================================================

Run huf-10 builds ``dpe_huf`` with ``make huf`` on run route-21's final database, in the same
``build/``, on the flow in which the stepping's patch and repair passes keep every clock net of
the base with its wires (8f02d6a, 37fcb0f, f7e3a90). ``ECO_CORES`` 12. It took four starts; the
fourth, from the start on the mended patch, gives the layout below.
Run huf-9, the same flow at 37fcb0f on route-20's base, was stopped unfinished when route-21's
base replaced route-20's.

Starts
------

1. At 5b38f74 (30 December, 22:13 UTC), inside route-21's ``make signoff``: the patch pass
   left 6 Metal2 shorts from its third to its sixth routing round, and the stage stopped
   (FLW-0985). Two shorts lay between the new multiplexer
   ``huf_bank8_address_4``, which the legalizer had put more than 20 um from its first place and
   so outside the placement blockages of 37fcb0f, and the kept wires of
   ``clknet_leaf2_157_clk_regs`` and ``clknet_4_13_0_clk_regs``; two between the taken spare
   inverter ``spare_bank9_6``, whose output the patch joins to ``g_bank[9].sram_write`` and
   which the base never routed, and the Metal2 wire of ``clknet_3_2_0_clk_regs`` above it.
2. At f7e3a90's legalizer (22:57 UTC): the patch pass freed 10 kept cells under clock wires
   whose signal pins it joins for the first time (FLW-0905), ran four legalizations with 725,
   202, 99 and 56 blockages (FLW-0904) until no new or freed cell lay under a clock wire
   (FLW-0907), crossed no clock net with a new cell (FLW-0973: 0, was 7) and routed clean in
   five rounds. The first repair pass then stopped in its long-net repair with RSZ-3006 on
   ``net13352``, an address net of banks 6 and 9 that the patch extends to two new
   multiplexers: the resizer would put a buffer before ``wire8203``, a base cell kept from the
   resizer. f7e3a90 frees the kept loads of such a net for the call (FLW-0908), also for the
   hold repair's RSZ-3009, leaves antenna diodes free (ODB-0369 stopped the diode step on a kept
   diode), and skips the resizer's own new nets in the check for nets left over the limits.
3. ``make huf-repair`` from the kept ``5_4_patched.odb`` (31 December, 04:19 UTC), then
   ``make huf-finish``; done at 05:29, with the clock-wire check passing. Its sign-off
   (``make signoff-huf``) ended in SIGNOFF FAIL with 27 checks passing (``frozen`` among them:
   327 added, 24 moved, 18 resized, ``eco_cells`` 369 of 400; 37.69 mW) and three failing:
   ``equiv`` and ``rtl`` found 232 registers of ``u_fill0`` whose next states differ from the
   stepping's synthesis and RTL, and ``gatesim`` failed 10 of 24 gate-level runs with data
   mismatches and tasks that never completed. The patch gives fill 0 its own grant: in the
   base, fill 0's request and grant share a net, and the patch found the grant's pins by a
   rule on each fill-engine cell that takes the net twice (the pin not named ``*_N``). The fill
   engine's repair (4533f7c) changed its synthesis, and ``~wr_req | wr_gnt`` is now a nand2b
   that takes the grant on ``A_N``, so the rule moved ``u_fill0/_317_``'s request pin to the
   grant and left the grant pin on the request. The patch now reads the grant's pins from the
   stepping's synthesis, where the engine keeps the base's module netlist with the grant on
   its own port, and stops if a pin named there is not a load of fill 0's request
   (FLW-0911: ``u_fill0/_317_/A_N`` and ``u_fill0/_601_/A``).
4. ``make huf`` from the start with that patch (06:00 UTC): below.

The patch pass
--------------

::

   [INFO FLW-0911] Hit-under-fill patch: fill 0 reads its grant on 2 pins: u_fill0/_317_/A_N u_fill0/_601_/A.
   [INFO FLW-0970] Hit-under-fill patch: 141 cells added, 24 spare flops renamed, 120 spare gates
     taken, 32 pins tied, 29 cells removed; 165 cells count against the ECO limit.
   [INFO FLW-0905] ECO: 10 kept cells under clock wires, with pins joined for the first time, to legalize.
   [INFO FLW-0973] ECO: 0 clock nets that cross new or changed cells keep their wires.
   [INFO FLW-0980] ECO: 824 nets to route again, 617 of them on new guides.
   [INFO FLW-0984] ECO round 6: 0 violations on 0 nets.
   [INFO FLW-0931] fingerprint huf_patched: ... 55436 standard cells, 50126 nets, 7196386 um
     routed, placement 5d11df1475ae44d5, routing a2b234c7fe5663fd

Its routing rounds left 28, 0, 3, 0, 0 and 0 violations. In its second round's legalization
three antenna diodes stayed under clock wires after four tries (FLW-0906, a warning); the rounds
after routed clean.

The repair passes
-----------------

Each pass keeps 28,046 base cells outside the frozen exceptions from the resizer (FLW-0935)
and found no clock net with a register pin at or over 0.150 ns (FLW-0975). Every legalization
ended with no new cell under a clock wire except two antenna diodes in the first pass's second
round (FLW-0906), and every pass crossed no clock net with a new cell (FLW-0973).

.. list-table::
   :header-rows: 1

   * - Pass
     - Routed input (ECO's extraction)
     - Repairs
     - Estimate at slow
     - Nets routed again
   * - 1 (worst endpoint)
     - setup -8.218 ns (TNS -167.7 ns) at slow, hold -0.038 ns at fast; 143 pins within 1% of a
       limit
     - 40 buffers on 15 nets and 10 sizes over the limits, 1 buffer from the general repair and
       1 beside a driver; 4 buffers and 3 sizes for setup; 1 hold buffer; 13 resizer calls run
       again with a net's kept loads freed (FLW-0908)
     - -0.165 ns
     - 570 (204 on new guides), six rounds, 0 violations
   * - 2
     - setup -0.767 ns (TNS -5.091 ns) at slow, hold +0.026 ns at fast; 3 pins within 1%
     - 1 buffer and 1 size over the limits, 1 buffer beside a driver; 11 buffers and 2 sizes
       for setup; 1 hold buffer
     - +0.068 ns
     - 71 (31 on new guides), two rounds, 0 violations
   * - 3
     - setup -0.020 ns (TNS -0.033 ns) at slow, hold +0.026 ns at fast; 0 pins within 1%
     - 2 sizes for setup
     - +0.054 ns
     - 8 (1 on new guides), one round, 0 violations

The ECO's extraction of the final layout::

   [INFO FLW-0982] slow: setup WNS 0.054 ns TNS 0.000 ns, hold WNS 0.121 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.427 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns
   [INFO FLW-0970] ECO: sinks of clk from 1.940 to 2.487 ns, skew 0.547 ns.
   [INFO FLW-0997] ECO: 0 pins over the slew or capacitance limit (margin 1%).
   [INFO FLW-0931] fingerprint huf_6_final: ... 55556 standard cells, 50280 nets, 7217836 um
     routed, placement 025a725aa64ce464, routing 4b8b31bdbddded48

``scripts/clock_wires.py`` on the routed result against route-21's final database, before fill
(the same wires hash as the third start's)::

   clock_wires: 2252 clock nets (2166 routed), wires hash 8e93f17a61dd82ef
   clock_wires: PASS: every clock net keeps its wire

The check fails where a clock net's routing differs. ``make check-cases`` on this build moves
one clock net by 2 um and sees it fail (``clock_wires: FAIL: 1 clock nets differ from the first
database``, run route-21's project checks), and on route-20's base the stepping's flow as it
was before 8f02d6a had changed 11 of 2,249 clock nets by its patch pass's second routing round,
which the check failed (that run was stopped there).

.. image:: huf-10.png
   :width: 800

The cells that the stepping's ECO added, resized or moved against route-21's final database are
marked in magenta (``flow/eco_cells.tcl``, ``flow/layout_picture.py``; 434 with the antenna
diodes): the arbiters beside the SRAM rows, the directory in the middle band and the
repeaters of the nets that the patch extends. Without the diodes, 319 cells were added, 15
resized and 8 moved, all eight of them spares; 53 were removed.

Sign-off
--------

``make signoff-huf SIGNOFF_ARGS=--record`` on this layout (07:27 to 07:53 UTC), with
``signoff/pending`` empty and route-21's final database as the frozen check's start::

   SIGNOFF PASS dpe_huf: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=37.688 period_ns=8.333 setup_slack_ns=0.05381 hold_slack_ns=0.026037 ...

- ``frozen`` passed: 319 cells added, 22 moved and 15 resized (``eco_cells`` 356 of 400; 53
  removed, 1,405 nets routed again; antenna diodes and fill are not counted); ports, pins, pin
  order, outline, clock tree and the placement outside the exceptions unchanged.
- ``equiv`` and ``rtl`` passed on the patched RTL and its synthesis, ``gatesim`` on all 24
  gate-level runs, ``bench``, ``coverage`` (99.8% of lines, 98.5% of branches) and ``mutants``
  (29 of 30, 16 of 20 in control logic).
- ``slack``: setup +0.054 ns at slow, +1.606 ns at typical, +2.418 ns at fast; hold +0.026 ns at
  fast, +0.095 ns at typical, +0.121 ns at slow.
- ``clocks``: worst clock slew 69.3 ps at typical (u_drain0/done_valid), port skew 0.212 ns at
  slow in the functional mode; ``electrical``, ``drc`` (the kit's main rules), ``lvs``,
  ``antenna``, ``routing``, ``ir`` (0.119%) and ``power`` (37.69 mW on the workload run at
  typical, 19.64 mW of it in the clock group) passed.

The project's checks in the same ``make signoff-huf`` passed: four-state reset on the base's
synthesized netlist and the stepping's final netlist, scan flush of all nine chains in 1,388
shifts, the layout rules, ``make check-clock-wires`` (every clock net keeps its wire) and the
clock check:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpe`` (route-21)
     - ``dpe_huf`` (huf-10)
   * - Insertion delay, slow / typical / fast
     - 2.490 / 1.615 / 1.110 ns
     - 2.511 / 1.631 / 1.131 ns
   * - Skew, slow / typical / fast
     - 0.557 / 0.372 / 0.253 ns
     - 0.556 / 0.371 / 0.260 ns
   * - Worst register clock slew at typical
     - 0.070 ns
     - 0.070 ns

With the clock nets' wires and the clock cells unchanged and no clock pin added, the
stepping's later arrivals (up to 21 ps) come from the extraction of its new signal wires
beside the clock wires; which nets couple was not traced. ``runs/signoff.csv`` holds this run's
``dpe_huf`` figures (``--record``).
