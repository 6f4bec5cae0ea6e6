# Dunstable-DPE

Dunstable-DPE is the command-queue data-path engine, with prefetch cache, of an A2-class microSD
controller. It takes queued-task descriptors for up to 32 tasks, prefetches the sectors of pending
read tasks from four flash dies into a 48 KB line buffer (24 lines of 2 KB in 12 single-port
512x64 SRAMs), stages write data until it is programmed, and streams sectors to and from the SD
interface at one word a cycle. It is built flat in IHP SG13G2 at 120 MHz with OpenROAD-flow-scripts
and the project's own Tcl hooks.

![Routed layout, run route-9](runs/route-9.png)

**Status: not signed off.** The design is routed to GDS (run route-9): global route with no
overflow, detailed route with no violations after 11 passes, fill and GDS. A whole
`signoff run signoff/dpe.toml --record` was started on that GDS and has judged every check but
`drc` in `func` and `shift` at the slow, typical and fast corners; two parts of the kit's DRC
deck (wells and active, latch-up) had run for two hours when this was written, so the run has no
verdict and `runs/signoff.csv` is not recorded yet. It misses setup at the slow corner, the slew
and capacitance limits, clock slew on two pins at typical, the antenna rule and the clock skew at
slow, each listed in `signoff/pending` or below with its figure and cause. While anything is
pending or unjudged, the design is not signed off. The RTL of the base revision is frozen at
commit aa4ac26.

## Targets

Figures from run route-9 (the sign-off checks that have judged its GDS with their own extraction,
and the project's checks on its final database) unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (func) | 120 MHz, WNS >= 0 | **-1.614 ns: missed** (414 of 12,277 endpoints; reset recovery -0.558 ns, output setup -0.550 ns); +1.561 ns at typical, +2.385 ns at fast | route-9 |
| Hold, every corner | WNS >= 0 | +0.014 ns at fast, +0.044 ns at slow | route-9 |
| Firmware clock | 60 MHz | +8.160 ns of setup at slow, hold +0.061 ns at fast | route-9 |
| Hit latency, host_cmd to first host_rd | at most 7 cycles | 7 | ci-2, bench workload run |
| Hit sector streaming | at most 128 cycles | 128 | ci-2, bench workload run |
| Size | about 32,000 cells | 33,083 logic cells at synthesis (LINES = 24); 31,969 counted by sign-off | synth-1, route-9 |
| Utilization at start | 52% | 51.7% at floorplan, 56.2% routed | route-9 |
| Core-clock insertion delay | at most 3.0 ns | 2.792, 1.854 and 1.361 ns at slow, typical and fast (extracted) | route-9 |
| Clock skew | within 0.7 ns | **0.827 ns at slow: missed**; 0.502 and 0.353 ns at typical and fast; SRAM clock to its capture registers 0.039 ns (limit 0.2) | route-9 |
| Clock slew | Liberty limits; sign-off's clock slew limit | project check: least margin 0.027 ns at fast against Liberty, nothing over; sign-off `clocks`: **235.22 ps against 150 ps on 2 of 5,570 pins at typical: missed** | route-9 |
| Global route overflow between SRAMs | none | none, and none anywhere | route-9 |
| Static IR drop | within 3% per rail | 0.17% and 0.19% (sign-off `ir`) | route-9 |
| Detailed route | no violations | none after 11 passes | route-9 |
| Slew, capacitance | Liberty limits | **1,522 pins over slew, 481 over capacitance at slow: missed** | route-9 |
| DRC | clean | **no verdict yet**: the kit deck's wells-and-active and latch-up parts were still running after two hours; the seven parts that ended (front end, back end, wells, and four of the extra parts) wrote no violation to their report databases | route-9 |
| LVS | clean | clean (sign-off `lvs`) | route-9 |
| Antennas | clean | **316 nets over (worst ratio 370.55 against 200): missed** | route-9 |
| RTL coverage (lines, branches) | 90% | 99.8%, 98.4% | ci-3, signoff coverage |
| Mutants caught | 85% of all, 70% of control | 28 of 30, 16 of 20 | ci-3, signoff mutants |
| Logic equivalence to RTL | proved | passed on the final netlist (sign-off `equiv`) | route-9 |
| Scan flush | every chain | nine chains flush on the final netlist | route-9 |
| Four-state reset | no control output unknown | 43 outputs known, synthesized and final netlists | route-9 |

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
four-state reset check, the scan flush and the layout rules. It took 13 minutes on 15 cores beside
a sign-off run and a routing ECO (run ci-4).

## Make targets

| Target | What it does |
|---|---|
| `make synth floorplan place cts grt route finish` | flow stages into `build/dpe`, each from the last one's database; `grt` is the global route, two repair passes, two rounds of antenna diodes each followed by a full global route, and a last repair pass |
| `make eco` | timing ECO on the routed database in the flow variant `eco` (repair on extracted parasitics, unchanged cells locked, reroute of the touched nets at 8 threads, fill, GDS); judged by `signoff run signoff/dpe.toml -D variant=eco` |
| `make route-resume` | the end of the routing stage (antenna check, net names, the stage's checks) from the router's kept result `5_2_route_drt.odb`, where a stop ended the stage after detailed routing. Written, not yet run |
| `make signoff` | everything up to GDS if missing, then `signoff run signoff/dpe.toml` and the project's checks (`checks`, `check-floorplan`, `check-floorplan-fails`, `check-cases`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views into `build/dpe/views`: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC of each mode |
| `make checks` | scan flush, four-state reset, clock insertion delay, skew and slew, utilization and top-metal rules on the latest database |
| `make check-cases` | each project check on its bad input, where it must fail |
| `make congestion` | global route trial and pictures of the placed design |
| `make model` | the Murphi protocol models |

## Open items

The design is not signed off. What stands between it and sign-off:

- The whole sign-off run on route-9's GDS had no verdict when this was written: every check
  but `drc` had judged it, and two parts of the kit's DRC deck had run for two hours. So
  `runs/signoff.csv` is not recorded, and `make signoff` has not yet been seen to end on this
  design.
- Setup at the slow corner misses by 1.614 ns on the signed-off parasitics, reset recovery by
  0.558 ns and output setup by 0.550 ns, and 1,522 pins are over the slew limit and 481 over
  the capacitance limit (run route-9). The repairs were made on global-route estimates (setup
  -0.19 ns there), which the routed wires and the 3,259 antenna diodes' load did not keep: the
  bank arbiters' broadcast inputs (one buffer feeding six arbiters across rows, through the
  vertical channels) reach 4.381 ns of slew, and the reset fanout tree is built of buf_1 cells
  driving up to 0.33 pF. The timing ECO on the routed database (`make eco`: repair on extracted
  parasitics, unchanged cells locked) stopped in its reroute on route-9, since the detailed
  router could not read back its own pin-access jogs at the SRAM pin edges (DRT-1010); it now
  removes every wire and routes again from the guides, and that reroute stood at 5,914
  violations after nine passes when this was written (run route-9).
- 316 nets break the antenna rule. The diodes went in on the global route, and the full
  global route that a converging detailed route needs then moved wires off the routes that the
  diodes were sized for. An antenna ECO on the routed database, with every other cell locked,
  is the next step; a repair with the flow's own command after detailed routing restarts the
  router (run route-5).
- Clock skew at the slow corner is 0.827 ns on extracted parasitics against 0.7 ns (0.502 and
  0.353 ns at typical and fast). The tree is balanced on a global route (commit 6ad7d46), which
  read 0.714 ns; the detailed routes' parasitics spread it further.
- The SRAM clock shares its buffer with the capture registers two levels above the leaves, not
  one: at the kit's fanout of 8 one level serves 64 sinks, and a bank has 65 (its clock and 64
  capture registers).
- Six mutants survive the bench, each shown in the verification plan to be invisible at the ports:
  the SRAM read enables held during writes (two), the prefetcher's round-robin order, the host
  write engine's ready outside a sector, a directory write hit racing a completion on entry 9, and
  a skid buffer's spare flag that a long reset clears anyway.
- The locked limits set `cells = 64000`, twice the statement of work's planned 32,000, so the size
  check is looser than the plan (listed in `signoff/pending` as `lock-cells`).
- `make signoff` started on route-9 ran the checks recipes of commit 0407152, which stopped
  `check-clock` after the clock-tree database missed skew, so the final database's clock check
  ran apart from it with the recipe now committed (run route-9).
- The hit-under-fill revision (`dpe_huf`) is not started.
