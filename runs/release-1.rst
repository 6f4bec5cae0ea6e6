release-1: one make signoff of both levels from a clean checkout
==================================================================

Run release-1 is release 1.0's build: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
this repository with ``build/`` empty, started at 07:04 UTC at the start of a session and ended
at 13:03 (358 minutes on 15 cores, ``NUM_CORES`` 8, ``ECO_CORES`` 12, ``SIGNOFF_CORES`` 6). It
built ``dpe`` through the flow and the four-pass ``make eco``, ran sign-off and the project's
checks on it while ``make huf`` built the stepping on its final database beside them, then ran
sign-off and the project's checks on ``dpe_huf``, and wrote ``runs/signoff.csv``.

Commits
-------

The clone was made at 3ebcd64 and moved forward twice while it ran (``git pull --ff-only``):

- at 09:42, during ``dpe``'s second ECO pass, to f76cbf1, which brought 8785bc7 (the stepping's
  repair passes keep new routes off slow clock leaves and judge the limits with a 1% margin) and
  the stepping's frozen table with ``fanout9034``;
- at 10:15, during ``dpe``'s third ECO pass, to 4b4c7e8, which emptied ``signoff/pending``.

From 3ebcd64 to 4b4c7e8 only ``flow/eco_common.tcl``, ``flow/route_eco.tcl``, ``flow/flow.mk``,
``signoff/dpe_huf.toml`` and ``signoff/pending`` changed. The new ECO code runs only where the
stepping's repair passes set ``HUF_CLOCK_GUARD`` and ``HUF_LIMIT_MARGIN``; ``dpe``'s passes keep
the old behaviour. That is borne out by the databases: ``dpe``'s global route, detailed route
and first ECO pass had the same SHA-1 as route-17's, and so has its final database
(``eco/6_final.odb``, 4b60cc8b), made by route-17 at bfbcd30 and c986ecd. The stepping's half
began at 10:36, after the last pull, and its final database (``huf/6_final.odb``, 501ecc10) has
the same SHA-1 as the one of run huf-8's trial at 8785bc7. The figures of this release are
therefore those that the tree of 4b4c7e8 builds. Since 4b4c7e8 the files that ``make signoff``
reads have changed only by ``runs/signoff.csv``, which the run itself wrote, and by a new report
target in the Makefile (``huf-paths``, run on this build in run huf-8's record).

Sign-off
--------

::

   SIGNOFF PASS dpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_hit_latency_cycles=7 bench_sector_cycles=128 synth_cells=34131 ...
     cell_area_um2=8.744e+05 wire_length_um=7.1507e+06 power_mw=44.964 period_ns=8.333
     setup_slack_ns=0.12461 hold_slack_ns=0.037045 timed_endpoints=28380 ...

   SIGNOFF PASS dpe_huf: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_hit_latency_cycles=7 bench_sector_cycles=128 synth_cells=34201 ...
     cell_area_um2=8.7882e+05 wire_length_um=7.2314e+06 power_mw=45.969 period_ns=8.333
     setup_slack_ns=0.067228 hold_slack_ns=0.039995 timed_endpoints=28476 ... eco_cells=306

The project's checks passed on both levels: ``reset_xcheck`` (43 control outputs known, the
base's synthesized netlist and each level's final netlist), ``scan_flush`` (nine chains of 689,
690 and 54 flops in 1,388 shifts on each), ``clock_tree`` (both modes, three corners, sign-off's
extraction), ``layout_rules`` (floorplan and routed), ``check_floorplan`` with its three planted
mistakes found, and ``check-cases`` (each check fails on its bad input for the expected reason).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpe``
     - ``dpe_huf``
   * - Setup at slow, typical, fast (func)
     - +0.125, +1.611, +2.378 ns
     - +0.067, +1.568, +2.367 ns
   * - Hold at fast, typical, slow (func)
     - +0.037, +0.094, +0.146 ns
     - +0.040, +0.076, +0.124 ns
   * - Firmware clock, setup at slow / hold at fast
     - +8.182 / +0.130 ns
     - +8.181 / +0.129 ns
   * - Clock slew at typical (sign-off, at most 150 ps)
     - 146.34 ps
     - 146.81 ps
   * - Port skew at slow (func, clk; at most 0.5 ns)
     - 0.284 ns
     - 0.282 ns
   * - Insertion delay, skew at slow (project check)
     - 2.800 ns, 0.644 ns
     - 2.836 ns, 0.657 ns
   * - Insertion delay, skew at typical / fast
     - 1.816, 0.423 / 1.294, 0.321 ns
     - 1.846, 0.438 / 1.303, 0.324 ns
   * - IR drop (worst rail)
     - 0.182%
     - 0.191%
   * - Power on the workload run (typical)
     - 44.96 mW
     - 45.97 mW
   * - Logic cells (sign-off ``size``)
     - 31,969
     - 32,057
   * - Routed utilization
     - 56.6%
     - 56.6%
   * - ECO cells (sign-off ``frozen``)
     - n/a
     - 306 of 400: 272 added, 14 moved, 20 resized
   * - Coverage, lines and branches
     - 99.8%, 98.4%
     - 99.8%, 98.5%
   * - Mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The firmware-clock figures come from ``scripts/worst_paths.py`` on each level's sign-off reports.

Release runs
------------

With every check passing at both levels, ``signoff run --release`` ran on each of the same
layouts, each with its own ``--out`` (23 and 26 minutes, side by side)::

   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpe_huf: 31 passed; not applicable: rebuilt, levels, faults

Both ``record`` checks passed (17 and 18 items): the release runs' figures match
``runs/signoff.csv`` as this run wrote it.

Views
-----

``make views -j 3`` in the same folder wrote both steppings' hand-off views from the final
databases and sign-off's extractions of this run (each Liberty corner in an OpenROAD session of
its own), 2 minutes::

   dpe      slow: 303 arcs, clock to output 1.142 to 5.940 ns; clock tree clk 1.846 to 2.449 ns
            typ:  303 arcs, clock to output 0.724 to 3.752 ns; clock tree clk 1.218 to 1.616 ns
            fast: 303 arcs, clock to output 0.489 to 2.513 ns; clock tree clk 0.867 to 1.171 ns
   dpe_huf  slow: 303 arcs, clock to output 1.142 to 5.907 ns; clock tree clk 1.852 to 2.477 ns
            typ:  303 arcs, clock to output 0.724 to 3.748 ns; clock tree clk 1.234 to 1.637 ns
            fast: 303 arcs, clock to output 0.489 to 2.523 ns; clock tree clk 0.876 to 1.180 ns
   PASS: all 303 clock-to-output arcs are ordered slow > typ > fast (each stepping)

What went unchecked
-------------------

- ``drc`` ran the kit's main rules only (``decks.extra_rules = false``); the kit's extra and
  density rules were not run on either GDS, and the block holds no metal fill.
- The clone did not stay at one commit for the whole run (above); its results equal those of
  the tree of 4b4c7e8 by the SHA-1 sums of the final databases, not by a second run at that
  commit.
- The stricter antenna deck (``make antenna-strict``) left 26 markers on this ``dpe_huf`` GDS
  (2 on Metal3, 6 on each of Metal4 to TopMetal2), none beside an SRAM; it was not run on this
  ``dpe`` GDS, whose database route-17's equals (18 markers there). Sign-off's antenna check on
  the kit's deck finds no net on either.
