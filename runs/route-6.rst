route-6: antennas on the global route, and a clock tree that the global route undoes
===================================================================================

Run route-4's placement (``3_place.odb``, unchanged flow up to placement) taken through the
clock tree, global route and its repairs with the flow of commit 35b1825: late padding taken
out of the tree, capture branches delayed as a whole, and antenna repair on the global route
(``grt_antenna.tcl``, three rounds, 20% ratio margin). Detailed routing was started and stopped
in its second pass, once run route-7 had a better tree on the same placement. A trial placement
with cell-free channel mouths, run beside it, is recorded at the end.

Clock tree
----------

``cts_post.tcl`` took 5 padding buffers out of the latest subtrees and delayed 104 early leaves
by 119 buffers; the repair after it added 616 hold buffers. Slow setup -0.019 ns (TNS -0.04 ns),
hold +0.055 ns slow and +0.050 ns fast (placement parasitics, ``FLW-0954``).

The clock script on ``4_cts.odb`` (placement parasitics) read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - SRAM to capture (ns)
   * - slow
     - 3.025 (over 3.0)
     - 0.635
     - 0.042
   * - typ
     - 2.286
     - 0.591
     - 0.034
   * - fast
     - 1.856
     - 0.553
     - 0.035

On the global-route database, with the same script reading global-route parasitics instead
(a copy changed in that line only, run by hand, not part of the project), the tree read 3.653 ns
of insertion and 1.641 ns of skew at slow, 1.330 ns of skew at typ and 1.172 ns at fast. Arrivals
at slow: 240 sinks at 3.5 to 3.6 ns, a gap from 3.3 to 3.5 ns, and the rest from 1.9 to 3.3 ns.
The late sinks all hang below ``delaybuf_38_clk``, which the tree builder had put north of
bank 7 (at 1,139.5 / 1,334.3 um), fed from the middle band by ``clkbuf_3_2_0_clk`` and feeding
a branch back into the middle band: both wires go round the macro through the west channel.
At the fast corner that buffer's output wire alone took 0.787 ns. A second buffer,
``delaybuf_54_clk``, made the same round trip across row C. The placement estimate sees neither
detour, so the tree was balanced against wires that do not exist.

Global route and repair
-----------------------

No overflow on any layer (Metal2 32.4%, Metal3 49.9%, Metal4 17.3%, Metal5 35.5% of resources
used). On global-route parasitics setup stood at -1.42 ns (TNS -81.24 ns) and hold at -1.13 ns.
The two repair passes took setup to -0.20 ns (TNS -0.28 ns), but hold stayed at -1.128 ns on
``u_directory/tag[198]$_DFFE_PP_/SCD``, a scan path whose capture clock arrives 1.1 ns after its
launch clock at the fast corner (RSZ-0064 in both passes).

Antenna repair on the global route: 554 violations, 625 diodes; then 44 and 38 diodes; then 4
and 20 diodes. ``check_antennas`` afterwards: 10 nets (16 pins) still over. Setup after the
diodes: -0.21 ns (TNS -3.94 ns), hold -0.80 ns.

Detailed route
--------------

The first pass ended at 111,345 violations (route-4: 52,726). The run was stopped in the second
pass.

Decision
--------

The tree is balanced on the global route from now on (commit 6ad7d46, run route-7): a round trip
across a bank row moves back to its driver's side, and the arrivals that guide the long-wire
moves, the padding removal and the early-leaf delays come from global-route parasitics.

Trial: cell-free channel mouths
-------------------------------

With ``DPE_MOUTH_KEEPOUT = 30`` (commit 35b1825), placement read -0.293 ns of slow setup
(TNS -2.39 ns) against route-4's -0.047 ns (TNS -0.21 ns), and the tree builder's result on it
needed 706 early leaves delayed by 985 buffers (latest sink 3.308 ns on placement parasitics),
against 104 and 119 here. The trial was stopped during its global route and the option stays off.
