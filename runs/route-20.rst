route-20: a clean build of the base with the fill engine's repair, through the ECO
====================================================================================

Run route-20 builds ``dpe`` from an empty ``build/`` on this machine: ``make route`` at
4533f7c (the fill engine's word count kept off stray beats, the relocked testbench), then
``make eco``. The ECO was started three times on the same routed database, each time from its
first pass; the third, at fc9e8de, ran through. ``NUM_CORES`` 8, the clock tree stage at 4
threads, the detailed router and the ECO's router at 12. The flow stages took 80 minutes
(01:25 to 02:45 UTC, 41 of them in detailed routing) and the ECO that ran through 57 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis, floorplan, placement
     - fingerprints ``1_synth`` bbdcdea78cd6ab48, ``2_floorplan`` 8a335ea42b0110c3,
       ``3_place`` 85a3daad44e47909 (placement hashes; the RTL differs from run repeat-1's)
   * - Clock tree (global-route parasitics, slow)
     - sinks 1.847 to 2.444 ns (skew 0.597 ns); 697 buf_16, 995 buf_8 and 279 buf_4 in the
       tree, padding 30 buffers and no delay cell; setup +0.003 ns and hold +0.052 ns after the
       stage's repair
   * - Detailed route
     - 0 violations, 7,108,107 um routed, 217 nets over the antenna rule (left to the ECO);
       fingerprint ``5_route``: routing a819aaad63d09aee
   * - Routed base, ECO's extraction (slow)
     - setup -0.079 ns (TNS -0.122 ns), hold +0.004 ns at slow and +0.011 ns at fast; sinks
       1.826 to 2.477 ns, skew 0.651 ns; 21 nets with a pin within 1% of a slew or capacitance
       limit

The ECO
-------

The first start (8f02d6a) delayed early leaves in the last two passes only, as the flow did
then. Its first pass moved 32 stray sinks to nearer leaves, routed clean in six rounds, and its
result read a skew of 0.658 ns against its input's 0.651 ns. The next pass's gate stopped the
stage there, as it is meant to::

   [INFO FLW-0970] ECO: sinks of clk from 1.809 to 2.467 ns, skew 0.658 ns.
   [ERROR FLW-0938] ECO gate: skew 0.658 ns over 0.60 ns and worse than the input's 0.651 ns.

The routed base was already over the budget, so the trim has to act from the first pass on
(05158e9). In the second start the first pass then delayed only one leaf: the trim rounded each
delay down to its 0.10 ns step, so leaves up to one step outside the 0.55 ns window, such as the
u_directory gated leaves at 1.840 to 1.87 ns, were left alone, and the result could not come
inside 0.60 ns. That start was stopped by hand in its first route, and fc9e8de rounds the delay
up, within the room below the latest sink. The third start, at fc9e8de:

.. list-table::
   :header-rows: 1

   * - Pass
     - Input on its extraction (slow)
     - Changes
     - Routing
   * - 1
     - setup -0.079 ns; skew 0.651 ns
     - 32 stray sinks moved to nearer leaves, 43 padding cells, 34 repeaters on 21 nets over
       the limits, 7 more from the general repair and 2 beside drivers, 8 setup and 2 hold
       buffers, diodes
     - 1,405 nets, six rounds, 0 violations
   * - 2
     - setup -0.464 ns (TNS -1.741 ns); sinks 1.910 to 2.471 ns, skew 0.561 ns
     - 18 padding cells, 31 repeaters on 8 nets and 1 more, 7 setup buffers
     - 318 nets, two rounds
   * - 3
     - setup +0.112 ns; skew 0.549 ns
     - 2 repeaters on 1 net, 1 setup buffer
     - 9 nets, one round
   * - 4
     - setup +0.100 ns; skew 0.549 ns
     - none
     - none
   * - Result
     - setup +0.100 ns at slow, hold +0.021 ns at fast; sinks 1.917 to 2.465 ns, skew
       0.549 ns; 0 nets within 1% of a limit
     - 61 padding cells (``eco_trim_*``), each within 30 um of its leaf
     - fingerprint ``eco_6_final``: 55,266 standard cells, 7,127,341 um, placement
       f40a6b41e061a471, routing bc7d2fcc6f069dce

The second pass's input read -0.464 ns of setup. The first pass's padding delayed the
launching clock of paths that its own repair had judged before the padding was in place, and
the second pass's repair mended them. The first pass's route used all six of the stage's rounds
(0 violations and 1 antenna net left, which the second pass repaired), so that pass has little
room left on another placement.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on this build (the ECO's final layout at fc9e8de), with
``signoff/pending`` empty, 6 cores::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 163.98 ps (at most 150), u_drain0/done_valid$_DFF_PN0_/CLK;
         1 of 5570 pins over (and the same in shift)
   SIGNOFF FAIL dpe (not signed off): 28 passed; failed: clocks
   figures: ... power_mw=36.724 setup_slack_ns=0.09589 hold_slack_ns=0.021478 ...
            clock_power_mw=19.547 sequential_power_mw=12.015 combinational_power_mw=4.321
            macro_power_mw=0.841 ir_drop_pct=0.117 clock_skew_ns=0.522 port_skew_ns=0.328

Every other check passed, drc (main rules), lvs, equiv, gatesim, bench, coverage and mutants
among them. The project's checks passed except ``clock_tree``, which missed the tree's register
slew budget on the same pin (0.164 ns against 0.140 ns at typical); on sign-off's extraction it
read insertion delay 2.489 ns and skew 0.556 ns at slow, 1.615 and 0.370 ns at typical, and
0.258 ns of skew at fast, inside the tree's budget of 2.7 and 0.60 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run release-1)
     - Route-20
   * - Setup at slow, hold at fast
     - +0.125 ns, +0.037 ns
     - +0.096 ns, +0.021 ns
   * - Insertion delay and skew at slow (project check)
     - 2.800 ns, 0.644 ns
     - 2.489 ns, 0.556 ns
   * - Worst register clock slew at typical
     - 146.3 ps
     - 164.0 ps (one pin over sign-off's 150 ps)
   * - Power on the workload run, typical (clock group)
     - 44.96 mW (not recorded by group)
     - 36.72 mW (19.55 mW)

The pin that fails is a register 325 um from its leaf buffer, with 1.09 mm of routed wire
between them. The ECO's first pass moves a register more than 150 um from its leaf to a leaf
within half that distance; the nearest leaf with room lay 167 um away, just over half, so it
stayed. f66be43 also takes a leaf at least 100 um nearer, and the ECO runs again on this
routed base (run route-21). ``runs/signoff.csv`` holds this run's ``dpe`` figures (``--record``).
