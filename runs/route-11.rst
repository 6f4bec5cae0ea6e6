route-11: clean rebuild with the closure fixes, and the first ECO on its routed database
=========================================================================================

Run route-11 rebuilt ``dpe`` from a clean checkout of d429b1a (``make route`` in 72 minutes)
with three changes that came out of route-10's sign-off: minimum input delays of 0 ns on the
host, flash and register inputs in the flow's constraints (the shift mode's bound), registers
on branch clock nets moved onto leaves after the tree, and a last global-route repair pass that
holds a hold margin of 0.10 ns. Its ECO was then the first to route to zero violations, but it
lost setup, and the old-guides ECO that followed was cut off with the machine.

Flow
----

::

   [INFO FLW-0965] 131 sinks moved from branch nets onto leaves.
   [INFO FLW-0962] Clock sinks on global-route parasitics: latest 2.840 ns, earliest 2.196 ns.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 198 net violations.

The hold margin comes from a comparison on route-10. On the 300 endpoints with the least hold
slack at the fast corner, sign-off's extraction read a median of 0.023 ns less slack than the
fitted global-route parasitics, 0.052 ns less at the 5th percentile, and 0.104 ns less at worst
(``cmd_task[3]``). A margin of 0.10 ns covers the worst of them. The global route had no
overflow, and the last repair pass ended at -0.09 ns of setup (TNS -0.10 ns) and +0.10 ns of
hold on the fitted parasitics. Detailed routing took 10 passes and 35 minutes to zero
violations, and left 198 nets over the antenna rule.

Sign-off's extraction of the routed database, read in the ECO's own session
(``flow/eco_extract.tcl``, which reproduced route-10's sign-off timing to the picosecond), gave
-0.223 ns of setup at slow (TNS -0.343 ns) and +0.030 ns of hold at fast.

ECO
---

The ECO put 598 diodes on the 198 antenna nets, 17 buffers and 9 resized cells on 31 slew and
74 capacitance misses, and 2 hold buffers, and brought setup to +0.033 ns on the extraction
with placement estimates for the changed nets. 628 cells changed and 284 nets were touched.

The first version gave every net that crossed a changed cell (2,562 of them) the guides of a
new global route. Its detailed route reached 0 violations in two rounds, but setup fell from
-0.223 to -0.536 ns (TNS -5.0 ns) and hold to -0.000 ns on the new extraction, because the
neighbours' new routes were longer than their old ones. The ECO was changed so that a
neighbour is routed again along its own last detailed route, saved as guides before the
global route, and only a net whose pins changed takes new guides. Neighbours are counted only
where their Metal1 or Metal2 shapes lie over a changed cell. That version rerouted 989 nets and
was in its first round (34,522 violations at the start of the first pass) when the machine was
shut down, so its result is not known.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - DRC
     - Antenna nets
   * - route-10, sign-off
     - -0.200
     - -0.727
     - -0.052 (shift)
     - 0
     - 192
   * - route-11, routed, ECO's extraction
     - -0.223
     - -0.343
     - +0.030
     - 0
     - 198
   * - route-11, ECO with new guides for 2,562 neighbours
     - -0.536
     - -5.0
     - -0.000
     - 0
     - not run

Not run
-------

Sign-off did not judge any route-11 database, and no GDS was written.
