Runs
====

Every run that decided something, newest last. Timing is setup at the slow corner (1.08 V,
125 C, 5% derate, 0.25 ns uncertainty) with placement parasitics and ideal clocks, and hold at
the fast corner, both from the flow's ``3_place_timing.log``. Area is standard-cell area without
the SRAMs. The SRAM timing comes from the kit's Liberty views, so every figure is an estimate
until the layout is extracted.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-1
     - f1e81a8
     - synthesis at 20, 24 and 28 lines
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.55 (24 lines, before scan)
     - synth-1.rst
   * - placement-1
     - c82fb97
     - global placement and a global route trial
     - -0.230
     - -11.71
     - +0.012
     - 40,924 (trial, ten rounds)
     - not run
     - 0.698
     - placement-1.rst
   * - ci-1
     - 44e5621
     - global placement, from a clean checkout by ``bash .ci/run``
     - -0.231
     - -0.45
     - +0.030
     - not run
     - not run
     - 0.695
     - this table

   * - cts-trial-1
     - 44e5621
     - stock clock tree on ci-1's placement, clock script only
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - 0.695
     - cts-trial-1.rst
   * - route-1
     - aa4ac26
     - clock tree and global route on the planned band heights, stopped for overflow
     - -0.076 (after the tree)
     - n/a
     - +0.050 (after the tree)
     - 7,808 (global route, round 20 after relaxing the clock rules)
     - not run
     - 0.805
     - route-1.rst
   * - ci-2
     - 8e6f078
     - global placement on the new band heights, from a clean checkout by ``bash .ci/run``
     - -0.476
     - -3.06
     - -0.006
     - 45 (trial, ten rounds, same placement as run route-2)
     - not run
     - 0.696
     - this table
   * - route-2
     - aa4ac26
     - clock tree, global route and two repair passes; detailed routing unfinished
     - -0.24 (global-route parasitics)
     - -0.50
     - -0.13
     - 33 (global route, 30 rounds, none between SRAMs)
     - not finished
     - 0.838 (55.8% utilization)
     - route-2.rst
   * - route-3
     - aa4ac26
     - detailed routing of route-2's global route, stopped in the second pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 155,487 after the first pass
     - 0.838
     - route-3.rst
   * - ci-3
     - aa4ac26
     - global placement, from a clean checkout of commit 08f8b9a by ``bash .ci/run``
     - -0.047
     - -0.21
     - -0.032
     - not run
     - not run
     - 0.698
     - this table
   * - route-4
     - aa4ac26
     - clock tree, global route, repair, detailed route; antenna repair failed
     - -0.05 (global-route parasitics)
     - -0.05
     - -0.07
     - 0 (global route, all layers)
     - 0 router violations after 22 passes; 598 antenna violations unrepaired
     - 0.854
     - route-4.rst
   * - route-5
     - aa4ac26
     - detailed route of route-4's global route again, antenna repair's reroute unfinished
     - -0.05 (global-route parasitics)
     - -0.05
     - -0.07
     - 0 (global route, all layers)
     - 0 router violations after 22 passes; after 2,422 diodes the reroute stood at 60,324
     - 0.854
     - route-5.rst
   * - route-6
     - aa4ac26
     - clock tree with late padding out, global route, repair, antenna repair; detailed route stopped
     - -0.21 (global-route parasitics)
     - -3.94
     - -0.80
     - 0 (global route, all layers)
     - 111,345 after the first pass; stopped
     - not measured
     - route-6.rst
   * - route-7
     - aa4ac26
     - clock tree balanced on a global route; antenna repair with jumpers; detailed route stopped
     - -0.25 (global-route parasitics)
     - -2.67
     - -0.05
     - 0 (global route, all layers)
     - 10,880 after eight passes; stopped
     - not measured
     - route-7.rst
   * - route-8
     - aa4ac26
     - route-7's tree, antenna repair with diodes only; detailed route stopped
     - -0.54 (global-route parasitics)
     - -14.21
     - -0.10
     - 0 (global route, all layers)
     - 84,596 after the first pass; stopped
     - not measured
     - route-8.rst
   * - route-9
     - aa4ac26
     - route-8's diodes, full global route, detailed route, fill, GDS; sign-off without a drc verdict yet
     - -1.614 (sign-off, extracted)
     - -234.5
     - +0.014 (sign-off, fast)
     - 0 (global route, all layers)
     - 0 router violations after 11 passes; 316 antenna nets
     - 0.856
     - route-9.rst
   * - route-10a
     - aa4ac26
     - fitted global-route parasitics, two antenna rounds, last repair with repair_design; detailed route stopped
     - -0.02 (fitted global-route parasitics)
     - -0.04
     - +0.05
     - 0 (global route, all layers)
     - 11,343 during the seventh pass; stopped
     - not measured
     - route-10.rst
   * - route-11
     - aa4ac26
     - clean rebuild at d429b1a to detailed route; first working ECO (0 router violations), which lost setup on new guides for 2,562 neighbours
     - -0.223 (routed, extracted); -0.536 after the ECO
     - -0.343; -5.0
     - +0.030; -0.000
     - 0 (global route, all layers)
     - 0 router violations; 198 antenna nets before the ECO
     - n/a
     - route-11.rst
   * - huf-patch-1
     - aa4ac26 with eco/dpe_huf_rtl.patch
     - the stepping's gate patch on the placed base; sign-off's equiv against the stepping's synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - huf-patch-1.rst
   * - route-12
     - aa4ac26
     - clean rebuild at b94ba16 to detailed route, ECO at 2e3deed (old guides, antenna rounds), fill, GDS; whole sign-off
     - -0.094 (sign-off, extracted)
     - -0.168
     - +0.003 (ECO's extraction, fast)
     - 0 (global route, all layers)
     - 0 router violations; 0 antenna nets; drc clean (main rules)
     - 0.874
     - route-12.rst
   * - huf-1
     - aa4ac26 with eco/dpe_huf_rtl.patch
     - the stepping's gate patch on route-12's final database; routing of the patch stopped in round 4 of 6
     - not run
     - not run
     - not run
     - n/a (global route of the patch's nets only)
     - 23, 0, 30 after rounds 1 to 3; 57 antenna nets after round 2
     - n/a
     - huf-1.rst
   * - route-13
     - aa4ac26
     - clean rebuild at 82a8a25 to detailed route, two-pass ECO at 75e1a4e (repeaters on nets over a limit, stray clock sinks moved), fill, GDS; whole sign-off
     - -0.018 (sign-off, extracted)
     - -0.018
     - +0.016 (sign-off, fast)
     - 0 (global route, all layers)
     - 0 router violations; 0 antenna nets; drc clean (main rules)
     - 0.875
     - route-13.rst
   * - huf-2
     - aa4ac26 with eco/dpe_huf_rtl.patch
     - the stepping's gate patch on route-13's final database, six routing rounds, fill, GDS, without the repair pass; sign-off in parts
     - -23.496 (sign-off, extracted)
     - -2182
     - -0.003 (sign-off, fast)
     - n/a (global route of the patch's nets only)
     - 0 router violations; 1 antenna net
     - n/a
     - huf-2.rst
   * - route-14
     - aa4ac26
     - route-13's final database and a third ECO pass at 39cc487 on its extraction (six early clock leaves delayed, 12 cells changed, 79 nets routed again), fill, GDS; whole sign-off at 427d900
     - -0.020 (sign-off, extracted)
     - -0.020
     - +0.021 (sign-off, fast)
     - n/a (ECO)
     - 0 router violations; 0 antenna nets; drc clean (main rules)
     - 0.876
     - route-14.rst
   * - huf-3, huf-4
     - aa4ac26 with eco/dpe_huf_rtl.patch
     - the repair pass on huf-2's patch (huf-3, 717 cells changed); the patch placed by its pins on route-14 (huf-4: six rounds, repair pass with every endpoint); both stopped before fill
     - -10.568 (huf-4's patch pass, ECO extraction); -1.49 estimated after its repairs
     - -650
     - +0.013 (ECO extraction, fast)
     - n/a
     - huf-4's patch: 0 router violations, 0 antenna nets after six rounds
     - n/a
     - huf-4.rst
   * - route-15
     - aa4ac26
     - route-14's final database and a fourth ECO pass at a671330 without pin swaps (2 gates sized, 1 hold buffer, 23 nets routed again), fill, GDS; sign-off stopped after 24 groups
     - +0.103 (sign-off, extracted)
     - 0
     - +0.026 (sign-off, fast)
     - n/a (ECO)
     - 0 router violations; 0 antenna nets; drc clean (main rules); 6 pins over slew
     - 0.876
     - route-15.rst
   * - route-16
     - aa4ac26
     - route-15's final database and a last ECO pass (setup margin 0.05 ns: 6 repeaters on one net, 37 nets routed again), fill, GDS; whole sign-off: SIGNOFF PASS
     - +0.099 (sign-off, extracted)
     - 0
     - +0.026 (sign-off, fast)
     - n/a (ECO)
     - 0 router violations; 0 antenna nets; drc clean (main rules); lvs clean
     - 0.876
     - route-16.rst
   * - huf-5
     - aa4ac26 with eco/dpe_huf_rtl.patch
     - the placed patch on route-15's final database (five rounds), the repair pass on the worst endpoint (three rounds), fill, GDS; whole sign-off
     - -3.574 (sign-off, extracted)
     - -125.4
     - +0.004 (sign-off, fast)
     - n/a (ECO)
     - 0 router violations; 0 antenna nets; drc clean (main rules); lvs clean; 398 ECO cells
     - 0.881
     - huf-5.rst
   * - huf-6
     - aa4ac26 with eco/dpe_huf_rtl.patch (two flops per arbiter)
     - the patch on route-16's final database (five rounds), three repair passes, fill, GDS; whole sign-off: SIGNOFF PASS
     - +0.053 (sign-off, extracted)
     - 0
     - +0.028 (sign-off, fast)
     - n/a (ECO)
     - 0 router violations; 0 antenna nets; drc clean (main rules); lvs clean; 323 ECO cells
     - 0.881
     - huf-6.rst
   * - route-17
     - aa4ac26
     - clean checkout through make signoff: flow, four-pass ECO (make eco), fill, GDS; whole sign-off: SIGNOFF PASS; project checks pass
     - +0.125 (sign-off, extracted)
     - 0
     - +0.037 (sign-off, fast)
     - n/a (ECO)
     - 0 router violations; 0 antenna nets; drc clean (main rules); lvs clean
     - 0.874
     - route-17.rst
   * - huf-7
     - aa4ac26 with eco/dpe_huf_rtl.patch (two flops per arbiter)
     - the patch on route-17's final database with the base's clock wires kept (five rounds), three repair passes (the third changing nothing), fill, GDS; whole sign-off: SIGNOFF FAIL on one clock slew pin and one capacitance pin; project checks
     - +0.083 (sign-off, extracted)
     - 0
     - +0.031 (sign-off, fast)
     - n/a (ECO)
     - 0 router violations; 0 antenna nets; drc clean (main rules); lvs clean; 307 ECO cells
     - 0.879
     - huf-7.rst
   * - huf-8
     - aa4ac26 with eco/dpe_huf_rtl.patch (two flops per arbiter)
     - the patch on route-17's final database (as huf-7), three repair passes that keep new routes off the slow clock leaf and count pins within 1% of a limit, fill, GDS; whole sign-off (trial): all checks pass
     - +0.067 (sign-off, extracted)
     - 0
     - +0.040 (sign-off, fast)
     - n/a (ECO)
     - 0 router violations; 0 antenna nets; drc clean (main rules); lvs clean; 306 ECO cells
     - 0.879
     - huf-8.rst
   * - release-1
     - aa4ac26, and with eco/dpe_huf_rtl.patch
     - clean checkout (3ebcd64, pulled to 4b4c7e8 during dpe's ECO) through make signoff of both levels: SIGNOFF PASS on dpe and on dpe_huf, project checks pass; signoff run --release SIGNOFF PASS on both; make views
     - +0.125 (dpe), +0.067 (dpe_huf)
     - 0
     - +0.037 (dpe), +0.040 (dpe_huf)
     - n/a (ECO)
     - 0 router violations; 0 antenna nets; drc clean (main rules); lvs clean on both; 306 ECO cells
     - 0.874, 0.879
     - release-1.rst
   * - repeat-1
     - aa4ac26
     - clean checkout of 310cbed through the clock tree stage, compared stage by stage with a clean rebuild of 310cbed on a second machine: same databases through placement, parted at the clock tree stage (capture branches ordered by memory address)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - repeat-1.rst
   * - cts-trial-2
     - aa4ac26
     - clock tree stage on repeat-1's placement with six versions of the tree's completion (A to F); F is commit 8e3f0ec's: latest sink 2.460 ns, skew 0.563 ns on global-route parasitics
     - -0.009 (after the stage's repair)
     - -0.02
     - +0.095
     - n/a
     - n/a
     - n/a
     - cts-trial-2.rst
   * - power-1
     - aa4ac26
     - sign-off's power of a clean rebuild of release 1.0 by group and instance family; the tree's cut judged at the clock tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power-1.rst
   * - route-18
     - aa4ac26
     - repeat-1's placement, clock tree F (8e3f0ec), global and detailed route, ECO (34bb122): the ECO's first pass stopped on DRT-0222 (a branch net whose register it moved); routed base sinks 1.863 to 2.638 ns, skew 0.775 ns at slow on the ECO's extraction
     - -0.156 (ECO's extraction, routed base)
     - -0.569
     - +0.019
     - 0 (global route)
     - 0 router violations (base); ECO stopped
     - n/a
     - route-18.rst
   * - route-19
     - aa4ac26
     - repeat-1's placement, clock tree of afbb11e (two-row crossings repeated), global and detailed route; routed extraction: sinks 1.929 to 2.930 ns, skew 1.001 ns at slow, worse than route-18; taken out (90d040b)
     - not read
     - not read
     - not read
     - 0 (global route)
     - 0 router violations
     - n/a
     - route-19.rst
   * - route-20
     - 4533f7c
     - clean build from an empty build/ through the ECO of fc9e8de (two earlier starts stopped, one by the pass gate); sign-off FAIL on clocks only (one register at 163.98 ps at typical), 28 checks pass, 36.72 mW; project clock check 2.489 ns and 0.556 ns at slow
     - +0.096 (sign-off)
     - 0
     - +0.021 (fast)
     - 0 (global route)
     - 0 router violations
     - 0.840
     - route-20.rst
   * - route-21
     - 4533f7c
     - clean build from an empty build/ through the ECO of 5b38f74 (stray registers also moved to a leaf at least 100 um nearer); SIGNOFF PASS on dpe, 29 checks, 36.69 mW, clock slew at most 69.3 ps at typical; project checks pass, clock check 2.490 ns and 0.557 ns at slow
     - +0.082 (sign-off)
     - 0
     - +0.028 (fast)
     - 0 (global route)
     - 0 router violations; drc clean (main rules); lvs clean
     - 0.840
     - route-21.rst
   * - huf-10
     - 4533f7c with eco/dpe_huf_rtl.patch
     - the patch on route-21's final database with every clock net's wires kept (fourth start: fill 0's grant pins read from the stepping's synthesis, 6f2e10d), three repair passes, fill, GDS; SIGNOFF PASS on dpe_huf, 30 checks, 356 ECO cells, 37.69 mW; project checks and the clock-wire check pass
     - +0.054 (sign-off)
     - 0
     - +0.026 (fast)
     - n/a (ECO)
     - 0 router violations; drc clean (main rules); lvs clean
     - n/a
     - huf-10.rst
   * - route-10
     - aa4ac26
     - as route-10a with a timing-only last repair; detailed route, fill, GDS; whole sign-off, SIGNOFF OPEN
     - -0.200 (sign-off, extracted)
     - -0.727
     - -0.052 (sign-off, fast, shift)
     - 0 (global route, all layers)
     - 0 router violations after 12 passes; 192 antenna nets; drc clean (main rules)
     - 0.907
     - route-10.rst

ci-1 is the CI sequence on a clean clone of commit 44e5621, after the command buffer's spare
register was removed. It took 12 minutes on 15 cores and passed every step: unit benches,
``signoff --only lock,design,bench,coverage,mutants`` (27 of 30 mutants and 15 of 20 control
mutants caught), the flow through placement, ``signoff --early`` (lock, constrained, exceptions and
sdc in both modes), the floorplan check and its failing case, the four-state reset check, the scan
flush of all nine chains (eight of 689 or 690 flops on ``clk`` and 54 on ``fw_clk``) and the
layout rules (51.6% utilization at floorplan, 52.8% placed, nothing on TopMetal2).

ci-2 is the same sequence on a clean clone of commit 8e6f078, with the read return split per bank
channel, the new band heights and the bench's victim-order sweep. It took 10.5 minutes and passed
every step (28 of 30 and 16 of 20 mutants caught, coverage 99.8% of lines and 98.4% of
branches). Its placement equals the one that run route-2 took on, at -0.476 ns slow-corner setup
with ideal clocks, which the clock tree stage's repair brought to -0.137 ns.

ci-3 is the CI sequence on a clean clone of commit 08f8b9a, with the task SRAM in the directory's
placement group and a placement density of 0.48. It took 16 minutes beside a global route and
passed every step (28 of 30 and 16 of 20 mutants, coverage 99.8% of lines and 98.4% of branches,
51.7% utilization at floorplan and 52.9% placed, all nine chains flushed). Its placement equals
run route-4's.

ci-4 is the CI sequence on a clean clone of commit d325f19, with the global route's antenna
diodes and full reroute, the clock tree balanced on a global route and the checks recipes that
run every check of a target. It took 13 minutes beside run route-9's sign-off and ECO and passed
every step (the five sign-off groups of CI, the flow through placement, the early sign-off, the
floorplan check and its failing case, the four-state reset, the scan flush and the layout rules).

ci-5 is the CI sequence on a clean clone of commit 738ff20, with the fitted global-route
parasitics, the second antenna round, the timing-only last repair and the sign-off
configuration without the kit's extra DRC rules. It took 11 minutes beside a timing ECO trial
and passed every step (unit benches, the five sign-off groups of CI with 28 of 30 and 16 of 20
mutants caught, the flow through placement, the early sign-off, the floorplan check and its
failing case, the four-state reset, the scan flush and the layout rules: 51.7% at floorplan,
52.9% placed).

ci-6 is the CI sequence on a clean clone of commit 127600a, run as CI runs it (``env -i``, an
empty ``HOME``), with the stepping's checks beside the base's. It passed all eight steps: the
stepping's sources, the base synthesis that both steppings start from, the views' check on its
bad input, the unit benches, the base's and the stepping's five sign-off groups (28 of 30 and
17 of 20 mutants caught on the stepping), the flow through placement with its checks, and the
stepping's early sign-off on its synthesis. It took 42 minutes at low priority beside route-12's
detailed route, which held 12 of the 15 cores. CI runs without the stepping's steps took 11 to
12 minutes on an idle machine (ci-1, ci-5).

ci-7 is the same sequence on a clean clone of commit 6d78d5c, this release's scripts, run as CI
runs it on an otherwise idle machine. It passed all eight steps in 28 minutes, over the
20 minutes that CI aims at, since the base's and the stepping's sign-off groups (about 14
minutes each with mutants) now run beside the flow.

ci-8 is the same sequence on a clean clone of commit 07a8dc8, with the two-pass ECO scripts,
run as CI runs it (``env -i``, an empty ``HOME``) beside run huf-2's routing, which held 12 of
the 15 cores. It passed all eight steps in 35 minutes.

ci-9 is the same sequence on a clean clone of commit 67098f0, with the four-pass ECO and the
stepping's placed patch, run as CI runs it (``env -i``, an empty ``HOME``) beside route-16's
sign-off and run huf-5's repair pass. It passed all eight steps in 23 minutes (1,391 s).

ci-10 is the same sequence on a clean clone of commit 035908b, the release's scripts with the
stepping's frozen except list and both levels' rows in ``runs/signoff.csv``, run as CI runs it
beside the stricter antenna deck on route-16's GDS. It passed all eight steps in 15 minutes
(904 s).

ci-11 is the same sequence on a clean clone of commit c986ecd, with the stepping's arbitration
from two flops and its three repair passes, run as CI runs it (``env -i``, an empty ``HOME``) at
low priority beside route-17's sign-off, the stepping's layout of huf-6 and route-17's own
stepping half. It passed all eight steps in 39 minutes (2,316 s).

ci-12 is the same sequence on a clean clone of commit 6edaca8, with the stepping's ECO keeping
the base's clock wires and the ECO's skip of a pass with nothing to route, run as CI runs it
(``env -i``, an empty ``HOME``) on an otherwise idle machine. It passed all eight steps in
14 minutes (861 s).

CI itself on commit 4b4c7e8, the scripts of release-1, passed in 15 minutes (908 s).

ci-13 is the same sequence on a clean clone of commit 9bf0e3a, release 1.0's tree with its
records and the ``huf-paths`` target, run as CI runs it (``env -i``, an empty ``HOME``) on an
otherwise idle machine. It passed all eight steps in 14 minutes (850 s).

ci-14 is the same sequence on a clean clone of commit 8e3f0ec, with the fingerprint of each
stage, the tree to its budget and the ECO's pass gate, run as CI runs it (``env -i``, an empty
``HOME``) beside run route-18's detailed route (12 threads) and two clean clones' global routes.
It passed all eight steps in 29 minutes (1,717 s).

ci-16 is the same sequence on a clean clone of commit 8f02d6a, with the fill engine's word count
kept off stray beats, the locked bench's new ports step and the stepping's frozen clock wires,
run as CI runs it (``env -i``, an empty ``HOME``) beside run route-20's ECO (12 threads). It
passed all eight steps in 19 minutes (1,144 s).

ci-17 is the same sequence on a clean clone of commit f7e3a90, with the stepping's ECO keeping
new cells off the frozen clock wires and buffering before kept loads, run as CI runs it
(``env -i``, an empty ``HOME``) beside run huf-10's third sign-off (``signoff run -j 6``). It
passed all eight steps in 16 minutes (931 s).

ci-18 is the same sequence on a clean clone of commit a0d4814, with the stepping's patch reading
fill 0's grant pins from its synthesis and both steppings' sign-off records, run as CI runs it
(``env -i``, an empty ``HOME``) on an otherwise idle machine. It passed all eight steps in
10 minutes (598 s).
