route-8: antenna diodes only; the detailed route no better
==========================================================

Run route-7's clock-tree database (``4_cts.odb``) through the global route, its two repair passes
and antenna repair with diodes only (``repair_antennas -diode_only``), to see whether the
jumpers of route-7's repair slowed the detailed router.

Global route and antennas
-------------------------

The global route and its repair passes repeated route-7's exactly (setup -1.18 ns and hold
-0.29 ns before repair; -0.25 ns, TNS -0.36 ns and hold -0.02 ns after). Antenna repair found
561 violations and inserted 2,576 diodes, then 464 for 116 violations, then 219 for 53; 13 nets
(19 pins) were still over. Setup afterwards -0.54 ns (TNS -14.21 ns), hold -0.10 ns: a diode is
a load on a long net.

Detailed route
--------------

The first pass ended at 84,596 violations (route-7: 88,230; route-4, with no antenna repair:
40,752), with 40,250 at 60% of the pass (route-7: 39,358; route-4: 21,856). The run was stopped
in its second pass: the jumpers were not the cause.

Both repairs reroute each net that they change on its own, with no round of congestion
repair. Run route-9 takes this run's database, diodes in place, through a full global route
before detailed routing.
