# Dunstable-DPE

Dunstable-DPE is the command-queue data-path engine, with prefetch cache, of an A2-class microSD
controller. It takes queued-task descriptors for up to 32 tasks, prefetches the sectors of pending
read tasks from four flash dies into a 48 KB line buffer (24 lines of 2 KB in 12 single-port
512x64 SRAMs), stages write data until it is programmed, and streams sectors to and from the SD
interface at one word a cycle. It is built flat in IHP SG13G2 at 120 MHz with OpenROAD-flow-scripts
and the project's own Tcl hooks.

![Placed layout](runs/route-4-placement.png)

**Status: not signed off.** The design has been taken through the clock tree, global routing
with no overflow, and a detailed route that reached no violations in 22 passes (run route-4).
Antenna repair after that route stopped in legalization and nothing was written, so there is no
routed database, GDS or whole `signoff run` yet. Run route-5 repeated the route pass for pass
and kept its result, and its antenna repair (598 violations, 2,422 diodes) started a second full
detailed route that the session's end stopped. While anything is pending or unrun, the design is
not signed off. The RTL of the base
revision is frozen at commit aa4ac26.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (func) | 120 MHz, WNS >= 0 | -0.05 ns after repair on global-route parasitics (TNS -0.05 ns) | route-4 |
| Hold, fast corner | WNS >= 0 | -0.07 ns after the same repair | route-4 |
| Firmware clock | 60 MHz | not reported apart from the core clock yet | |
| Hit latency, host_cmd to first host_rd | at most 7 cycles | 7 | ci-2, bench workload run |
| Hit sector streaming | at most 128 cycles | 128 | ci-2, bench workload run |
| Size | about 32,000 cells | 33,083 logic cells at synthesis (LINES = 24); 31,969 counted by sign-off | synth-1, route-4 |
| Utilization at start | 52% | 51.7% at floorplan, 52.9% placed | ci-3 |
| Core-clock insertion delay | at most 3.0 ns | **3.112 ns at slow: missed** (placement parasitics) | route-4 |
| Clock skew | within 0.7 ns | **0.814 ns at slow, 0.715 ns at typical: missed**; SRAM clock to its capture registers 0.042 ns (limit 0.2) | route-4 |
| Global route overflow between SRAMs | none | none, and none anywhere | route-4 |
| Static IR drop | within 3% per rail | not run (no routed database yet) | |
| Detailed route | no violations | none after 22 passes of the router; antenna repair then failed | route-4 |
| DRC, LVS, antennas | clean | not run; 598 antenna violations found before repair | route-4 |
| RTL coverage (lines, branches) | 90% | 99.8%, 98.4% | ci-3, signoff coverage |
| Mutants caught | 85% of all, 70% of control | 28 of 30, 16 of 20 | ci-3, signoff mutants |
| Logic equivalence to RTL | proved | passed on the global-route database | route-4 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dpe` |
| `tb/` | self-checking testbench, neighbour models and reference model |
| `tests/unit/` | unit testbenches; `tests/cases/` bad inputs for the project's own checks |
| `model/` | Murphi models of the line protocol (`make model`) |
| `constraints/` | SDC by mode: `dpe_func.sdc`, `dpe_shift.sdc`, and the flow's |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: synthesis with clock gates, floorplan, pins, grid, scan, spares, placement, clock tree, routing, views |
| `scripts/` | the project's own checks and the CI sequence |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the pending list |
| `doc/` | specification, interface, protocol models, verification plan, design review, integration notes |
| `runs/` | run records, the runs table, layout pictures and `signoff.csv` |

## Tools

The project needs the tools of this machine kind as installed: Verilator 5, Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Icarus Verilog, KLayout with its Python module,
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. `make model` also needs rumur (Debian package
`rumur`), which is not used in CI.

## Test command

    bash .ci/run

This runs `make ci`: the unit testbenches, `signoff run signoff/dpe.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement followed by
`signoff run --early` on the placed database, the floorplan check and its failing case, the
four-state reset check, the scan flush and the layout rules. It took 16 minutes on 15 cores beside
a single-threaded global route (run ci-3).

## Make targets

| Target | What it does |
|---|---|
| `make synth floorplan place cts grt route finish` | flow stages into `build/dpe`, each from the last one's database |
| `make eco` | timing ECO on the routed database in the flow variant `eco` (repair on extracted parasitics, reroute of the touched nets, fill, GDS); judged by `signoff run signoff/dpe.toml -D variant=eco`. Written, not yet run |
| `make route-resume` | the end of the routing stage (antenna check, net names, the stage's checks) from the router's kept result `5_2_route_drt.odb`, where a stop ended the stage after detailed routing. Written, not yet run |
| `make signoff` | everything up to GDS if missing, then `signoff run signoff/dpe.toml` and the project's checks (`checks`, `check-floorplan`, `check-floorplan-fails`, `check-cases`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views into `build/dpe/views`: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC of each mode |
| `make checks` | scan flush, four-state reset, clock insertion delay, skew and slew, utilization and top-metal rules on the latest database |
| `make check-cases` | each project check on its bad input, where it must fail |
| `make congestion` | global route trial and pictures of the placed design |
| `make model` | the Murphi protocol models |

## Open items

The design is not signed off. What stands between it and sign-off:

- No routed database, GDS or whole `signoff run signoff/dpe.toml` yet. Run route-4's detailed
  route reached no violations after 22 passes (2 hours 4 minutes at 12 threads), and the flow's
  antenna repair then stopped in legalization, since fill placed ahead of routing left no room
  for its diodes; nothing was written. `flow/route_post.tcl` now keeps the routed database and
  takes the fill out for the repair (commit 8bf4d37). In run route-5 that repair inserted 2,422
  diodes and the reroute after it started over from the guides (67,397 violations after its first
  pass); antenna repair on the global route, before detailed routing, is the next change. So IR
  drop, power, DRC, LVS, antennas, extracted timing, the clock figures on extracted parasitics
  and `runs/signoff.csv` have no figure yet, and `signoff/pending` lists only what has been
  judged. `make signoff` and `make views` are written and wait for the GDS.
- Half of the detailed route's time went on one 50 um square where the west vertical channel
  meets the middle band at bank 6 (host read data, host write beats and write buses entering the
  channel, with the host engines' cells up to its mouth). Keeping cells off the channel mouths is
  the next floorplan change.
- The clock tree misses its insertion delay (3.112 ns against 3.0 ns) and skew (0.814 ns
  against 0.7 ns) at the slow corner on placement parasitics, since spreading the units over
  their regions lengthened the leaves and the tree builder padded the register tree's root by
  0.72 ns. A trial that takes padding out of late subtrees and delays SRAM capture branches as a
  whole reached 0.667 ns of skew and 3.093 ns of insertion (run route-4); it is not committed.
- Setup misses by 0.05 ns and hold by 0.07 ns after repair on global-route parasitics, and six
  bank arbiter inputs on one broadcast net are at 3.61 ns of slew against 2.51 ns. The timing ECO
  on the routed database (`make eco`, `flow/route_eco.tcl`) is written and has not run.
- The SRAM clock shares its buffer with the capture registers two levels above the leaves, not
  one: at the kit's fanout of 8 one level serves 64 sinks, and a bank has 65 (its clock and 64
  capture registers).
- Six mutants survive the bench, each shown in the verification plan to be invisible at the ports:
  the SRAM read enables held during writes (two), the prefetcher's round-robin order, the host
  write engine's ready outside a sector, a directory write hit racing a completion on entry 9, and
  a skid buffer's spare flag that a long reset clears anyway.
- The locked limits set `cells = 64000`, twice the statement of work's planned 32,000, so the size
  check is looser than the plan (listed in `signoff/pending` as `lock-cells`).
- The hit-under-fill revision (`dpe_huf`) is not started.
