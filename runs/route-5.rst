route-5: detailed route repeated with the antenna repair of commit 8bf4d37
===========================================================================

Run route-4's global-route database (same placement, clock tree and repair) was routed again with
the flow of commit 8bf4d37 at 12 threads. The session ended during the antenna repair's reroute,
so the run has no final routed database, GDS or sign-off.

Detailed routing
----------------

The router repeated run route-4 pass for pass (52,726 violations after the first pass, none after
pass 21), as a fixed thread count should give, in 1 hour 30 minutes instead of 2 hours 4 minutes,
since less ran beside it. ``route_post.tcl`` then wrote the routed database
(``5_2_route_drt.odb``, no router violations) before anything else, removed the fill, and ran
the antenna repair, which found the same 598 violations and inserted 2,422 diodes; legalization
moved 681 cells to make room for them. The reroute that followed started over from the guides:
its first pass ended at 67,397 violations and its second stood at 60,324 at half way when the
session ended.

So one round of diodes after detailed routing costs another full detailed route here. The flow's
own global route step repairs antennas on the global route (``MAX_REPAIR_ANTENNAS_ITER_GRT``),
which the project's ``global_route.tcl`` replaced without that step; putting it back, so that the
diodes are placed before detailed routing and only a few are left for after it, is the next
change. ``make route-resume`` starts from the kept database where a build cache still holds it.
