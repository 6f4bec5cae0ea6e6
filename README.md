# Dunstable-DPE

Dunstable-DPE is the command-queue data-path engine, with prefetch cache, of an A2-class microSD
controller. It takes queued-task descriptors for up to 32 tasks, prefetches the sectors of pending
read tasks from four flash dies into a 48 KB line buffer (24 lines of 2 KB in 12 single-port
512x64 SRAMs), stages write data until it is programmed, and streams sectors to and from the SD
interface at one word a cycle. It is built flat in IHP SG13G2 at 120 MHz with OpenROAD-flow-scripts
and the project's own Tcl hooks.

![Routed layout, run route-10](runs/route-10.png)

**Status: not signed off.** A whole `make signoff SIGNOFF_ARGS=--record` on the GDS of run
route-10 ended with **SIGNOFF OPEN**: 25 checks pass (drc, lvs, equiv, ir, power, routing,
gatesim, coverage, mutants and the rest) and four are open, each in `signoff/pending` with its
figure and cause: `slack` (setup -0.200 ns at slow on 6 endpoints, hold -0.052 ns at fast),
`electrical` (42 pins over slew and 28 over capacitance at slow), `antenna` (192 nets) and
`clocks` (slew on 2 of 5,570 clock pins at typical). `runs/signoff.csv` is that run's record.
The `drc` check runs the kit's main rules only: `decks.extra_rules = false` in
`signoff/dpe.toml` leaves the extra rules out, as sign-off's release does for a design of over
10,000 cells, since two of their parts had not ended after over two and a half hours on this
core (see Open items); the kit's density rules were not checked. While anything is open, the
design is not signed off. The RTL of the base revision is frozen at commit aa4ac26.

## Targets

Figures from run route-10 (the sign-off checks that judged its GDS with their own extraction,
and the project's checks on its final database) unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (func) | 120 MHz, WNS >= 0 | **-0.200 ns: missed** (6 of 12,277 endpoints, 0.727 ns in all; route-9: -1.614 ns); recovery and output paths met; +1.618 ns at typical, +2.409 ns at fast | route-10 |
| Hold, every corner | WNS >= 0 | **-0.037 ns at fast in func (1 endpoint) and -0.052 ns at fast in shift (40 endpoints, the host command port into `cmd_task`): missed**; +0.229 ns at slow, +0.022 ns at typical | route-10 |
| Firmware clock | 60 MHz | +8.163 ns of setup at slow, hold +0.062 ns at fast | route-10 |
| Hit latency, host_cmd to first host_rd | at most 7 cycles | 7 | ci-2, bench workload run |
| Hit sector streaming | at most 128 cycles | 128 | ci-2, bench workload run |
| Size | about 32,000 cells | 33,083 logic cells at synthesis (LINES = 24); 31,969 counted by sign-off | synth-1, route-9 |
| Utilization at start | 52% | 51.7% at floorplan, 57.2% routed | route-10 |
| Core-clock insertion delay | at most 3.0 ns | 2.845, 2.014 and 1.536 ns at slow, typical and fast (final database, flow extraction) | route-10 |
| Clock skew | within 0.7 ns | 0.643, 0.534 and 0.473 ns at slow, typical and fast (final database, flow extraction); 0.759 ns at slow on the clock-tree database's placement estimate, which `check-clock` also judges and fails; SRAM clock to its capture registers 0.072 ns (limit 0.2) | route-10 |
| Clock slew | Liberty limits; sign-off's clock slew limit | project check: least margin 0.028 ns at fast against Liberty, nothing over; sign-off `clocks`: **200 ps against 150 ps on 2 of 5,570 pins at typical: missed** | route-10 |
| Global route overflow between SRAMs | none | none, and none anywhere | route-10 |
| Static IR drop | within 3% per rail | 0.16% (sign-off `ir`) | route-10 |
| Detailed route | no violations | none after 12 passes | route-10 |
| Slew, capacitance | Liberty limits | **42 pins over slew and 28 over capacitance at slow, 3 and 11 at typical, 7 over capacitance at fast: missed** (route-9: 1,522 and 481 at slow) | route-10 |
| DRC | clean | clean on the kit's main rules (sign-off `drc`); extra rules not run by sign-off (see Open items); density not checked | route-10 |
| LVS | clean | clean (sign-off `lvs`) | route-10 |
| Antennas | clean | **192 nets over (worst ratio 1,567.11 against 200): missed** (route-9: 316) | route-10 |
| RTL coverage (lines, branches) | 90% | 99.8%, 98.4% | ci-3, signoff coverage |
| Mutants caught | 85% of all, 70% of control | 28 of 30, 16 of 20 | ci-3, signoff mutants |
| Logic equivalence to RTL | proved | passed on the final netlist (sign-off `equiv`) | route-10 |
| Scan flush | every chain | nine chains flush on the final netlist in 1,388 shifts | route-10 |
| Four-state reset | no control output unknown | 43 outputs known, synthesized and final netlists | route-10 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dpe` |
| `tb/` | self-checking testbench, neighbour models and reference model |
| `tests/unit/` | unit testbenches; `tests/cases/` bad inputs for the project's own checks |
| `model/` | Murphi models of the line protocol (`make model`) |
| `constraints/` | SDC by mode: `dpe_func.sdc`, `dpe_shift.sdc`, and the flow's |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: synthesis with clock gates, floorplan, pins, grid, scan, spares, placement, clock tree, routing, views |
| `scripts/` | the project's own checks, the CI sequence, the worst-path summary and `rc_fit.py`, which fits the routing layers' resistance and capacitance to a sign-off extraction and writes `flow/rc.tcl` (generated, from run route-9) |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the pending list |
| `doc/` | specification, interface, protocol models, verification plan, design review, integration notes |
| `runs/` | run records, the runs table, layout pictures and `signoff.csv` |

## Tools

The project needs the tools of this machine kind as installed: Verilator 5, Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Icarus Verilog, KLayout with its Python module,
the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. `make model` also needs rumur (Debian package
`rumur`), which is not used in CI. `scripts/rc_fit.py` needs Python 3 with numpy.

## Test command

    bash .ci/run

This runs `make ci`: the unit testbenches, `signoff run signoff/dpe.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement followed by
`signoff run --early` on the placed database, the floorplan check and its failing case, the
four-state reset check, the scan flush and the layout rules. It took 11 minutes on 15 cores beside
a timing ECO trial (run ci-5).

## Make targets

| Target | What it does |
|---|---|
| `make synth floorplan place cts grt route finish` | flow stages into `build/dpe`, each from the last one's database; `grt` is the global route, two repair passes, two rounds of antenna diodes each followed by a full global route, and a last repair pass |
| `make eco` | timing ECO on the routed database in the flow variant `eco` (repair on extracted parasitics, unchanged cells locked, reroute at 12 threads of the touched nets and of the nets on SRAM pins and ports, fill, GDS); judged by `signoff run signoff/dpe.toml -D variant=eco`. Not yet seen to end (see Open items) |
| `make route-resume` | the end of the routing stage (antenna check, net names, the stage's checks) from the router's kept result `5_2_route_drt.odb`, where a stop ended the stage after detailed routing. Written, not yet run |
| `make signoff` | everything up to GDS if missing, then `signoff run signoff/dpe.toml` and the project's checks (`checks`, `check-floorplan`, `check-floorplan-fails`, `check-cases`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views into `build/dpe/views`: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC of each mode |
| `make checks` | scan flush, four-state reset, clock insertion delay, skew and slew, utilization and top-metal rules on the latest database |
| `make check-cases` | each project check on its bad input, where it must fail |
| `make rc-fit RC_RUN=NAME` | `flow/rc.tcl` again from the final DEF and the last sign-off run's extraction (`scripts/rc_fit.py`); run on route-10 into a scratch file, it gave each layer's figures within 2% of route-9's |
| `make congestion` | global route trial and pictures of the placed design |
| `make model` | the Murphi protocol models |

## Open items

The design is not signed off. What stands between it and sign-off:

- Setup at the slow corner misses by 0.200 ns on 6 endpoints (u_host_write/fsm[2] to
  u_directory/res_write), and hold at the fast corner by 0.037 ns in func (cmd_valid into the
  scan input of cmd_task[3]) and 0.052 ns in shift (40 endpoints, the host command port into
  cmd_task, whose registers' clock arrives 0.38 ns after the arrival that the port's input delay
  counts from), on sign-off's extraction (run route-10). The repairs end on global-route parasitics
  fitted to that extraction (`flow/rc.tcl`, from `scripts/rc_fit.py`), which read -0.01 ns of
  setup and +0.05 ns of hold there. The timing ECO on the routed database (`make eco`) has not
  produced a layout. On route-9 its reroute from the guides stood at 5,914 violations after nine
  passes. On route-10, eight trials: with sign-off's per-corner parasitics read in,
  `repair_timing` stopped with RSZ-0074 or EST-0104, or crashed; with the flow's own extraction
  it mended 71 hold endpoints with 48 buffers, but keeping the untouched nets' wires, the
  detailed router's first pass climbed past 900,000 violations (run route-10). The committed
  `flow/route_eco.tcl` (keep the untouched wires, remove those on SRAM pins and ports) is
  therefore not a working ECO yet.
- 42 pins are over the slew limit and 28 over the capacitance limit at slow (3 and 11 at typical,
  7 over capacitance at fast): the bank arbiters' broadcast inputs and the bank read-data
  registers that drive the read-return selects across rows (run route-10; route-9: 1,522 and
  481). The last repair pass after the antenna rounds repairs timing only, since repair_design
  counts each antenna diode as a load: on run route-10a its 1,145 fanout buffers left the
  detailed router at 11,343 violations after six passes, most in the vertical channels.
- 192 nets break the antenna rule (worst ratio 1,567.11 against 200; route-9: 316). The diodes go
  in on the global route in two rounds, each followed by the full global route that a
  converging detailed route needs, and each full route moves wires off the routes that the
  diodes were sized for (345 nets over after the first round, 190 after the second). An antenna
  ECO with every other cell locked is the next step; a repair with the flow's own command after
  detailed routing restarts the router (run route-5).
- Sign-off's `clocks` finds 200 ps of slew at typical on 2 of 5,570 clock pins
  (u_die_queue/u_die_req_skid/spare_valid and its neighbour), against 150 ps. That register
  hangs on a branch net of the tree, not on a leaf: `clkbuf_6_32__f_clk_regs` at (1471, 406) um
  drives four leaf buffers and the register at (1377, 96) um, over 0.30 pF of wire across the
  bank row. The project's `check-clock` passes on the final database
  (skew 0.643 ns at slow) but fails on the clock-tree database, where the placement estimate
  reads 0.759 ns of skew at slow; `make signoff` therefore ends in error.
- `drc` runs the kit's main rules only (`decks.extra_rules = false`). On route-9's GDS, run apart
  with the extra rules, their wells-and-active part ended after 3 hours 6 minutes with no
  violation, the other four short parts wrote none, and the latch-up part had not ended after
  4 hours 9 minutes when this was written. The kit's density rules were not checked (the
  `decks.density` key is not set), and no metal fill is drawn.
- The vertical channels between bank columns set the detailed router's time: most of its
  violations lie along the SRAM edges there (1,003 of 1,166 on route-9 and 1,136 of 1,385 on
  route-10 after the fourth pass, 10,998 of the 12,193 listed on route-10a after the fifth),
  and every cell that repair adds in a channel costs passes.
- The SRAM clock shares its buffer with the capture registers two levels above the leaves, not
  one: at the kit's fanout of 8 one level serves 64 sinks, and a bank has 65 (its clock and 64
  capture registers).
- Six mutants survive the bench, each shown in the verification plan to be invisible at the ports:
  the SRAM read enables held during writes (two), the prefetcher's round-robin order, the host
  write engine's ready outside a sector, a directory write hit racing a completion on entry 9, and
  a skid buffer's spare flag that a long reset clears anyway.
- The hit-under-fill revision (`dpe_huf`) is not started.
