# Dunstable-DPE

Dunstable-DPE is the command-queue data-path engine, with prefetch cache, of an A2-class microSD
controller. It takes queued-task descriptors for up to 32 tasks, prefetches the sectors of pending
read tasks from four flash dies into a 48 KB line buffer (24 lines of 2 KB in 12 single-port
512x64 SRAMs), stages write data until it is programmed, and streams sectors to and from the SD
interface at one word a cycle. It is built flat in IHP SG13G2 at 120 MHz with OpenROAD-flow-scripts
and the project's own Tcl hooks. The second stepping, `dpe_huf`, adds hit-under-fill (a sector
that has landed hits while the rest of its line fills) as a functional ECO on the routed base.

<img src="runs/route-17.png" alt="Routed layout of dpe, run route-17, with the cells of its ECO marked" width="480">

## Releases

**Release 1.0 does not rebuild from a clean checkout on another machine.** Its `make signoff`,
run unchanged on a clean clone of 310cbed with `build/` empty on a second machine of the same
kind, ended in SIGNOFF FAIL on both steppings (below), and its final databases differ from
release 1.0's. Release 1.0 is signed off only as the databases that run release-1 built on the
first machine. Release 1.1, which is to rebuild to SIGNOFF PASS twice from clean clones, is not
built yet; until it is, this README's figures are release 1.0's.

| Release | Commit | Verdicts | Main figures (`dpe` / `dpe_huf`) |
|---|---|---|---|
| 1.0 | 4b4c7e8 (tree); 310cbed with its records | run release-1: SIGNOFF PASS on `dpe` (29 checks) and `dpe_huf` (30), `signoff run --release` SIGNOFF PASS on both (30, 31); project checks pass | setup +0.125 / +0.067 ns at slow, hold +0.037 / +0.040 ns at fast, insertion delay 2.800 / 2.836 ns and skew 0.644 / 0.657 ns at slow, clock slew 146.3 / 146.8 ps at typical, power 44.96 / 45.97 mW, 306 ECO cells |
| 1.0, rebuilt | 310cbed, clean clone on a second machine | SIGNOFF FAIL on `dpe` (25 passed; routing and lvs: one Metal2 short left by the fourth ECO pass; slack: hold -0.366 ns at fast; electrical: 601.3 fF against 600 fF; record) and on `dpe_huf` (28 passed; frozen: three cells moved outside the exceptions; clocks: 168.9 ps at typical; record); project `clock_tree` check failed on both | insertion delay 3.846 / 3.768 ns and skew 1.379 / 1.295 ns at slow; power 62.61 / 63.86 mW, 45.33 mW of it in `dpe`'s clock group, 17.7 mW of that in 2,629 padding buffers of size 16 |
| 1.1 | not built | | |

Why the builds part, and what was changed, is in `runs/repeat-1.rst`: both rebuilds equal
release 1.0's synthesis and placement database by database, and part at the clock tree stage,
where the SRAM capture branches took their attachment nets from a list sorted by memory
address. That and the tree's fragile padding are fixed in 680a4db (specification, Clock tree),
each stage now prints a fingerprint of its database (`flow/fingerprint.py`,
`build/dpe/fingerprints.txt`), and the ECO stops on what it cannot fix.

### Main since release 1.0

The fill engine of release 1.0 wrote the first sector after a run of stray fill beats without
`fill_last` rotated by the length of that run, on both steppings (the locked bench's ports step
"a stray run without fill_last, then a requested sector on the same stream" fails on it). Main
repairs it in the RTL (4533f7c), so release 1.0's layouts do not carry the repair. Main's
stepping also keeps every clock net of the base with its wires through its patch and repair
passes, and `make check-clock-wires` fails a stepping layout in which any clock net's routing
differs from the base's (release 1.0's stepping routed 17 of 2,174 clock nets again).

Both steppings sign off on main's flow in one build on one machine, not yet as a release:

- `dpe`, run route-21 (`runs/route-21.rst`): `make eco` from an empty `build/` at 5b38f74, then
  `signoff run signoff/dpe.toml` ended in SIGNOFF PASS with all 29 checks passing: setup
  +0.082 ns at slow, hold +0.028 ns at fast, 36.69 mW on the workload run, clock slew at most
  69.3 ps at typical. The project's checks passed; the clock check reads insertion delay
  2.490 ns and skew 0.557 ns at slow.
- `dpe_huf`, run huf-10 (`runs/huf-10.rst`): `make huf` at 6f2e10d on route-21's final
  database, then `make signoff-huf` ended in SIGNOFF PASS with all 30 checks passing (frozen:
  356 ECO cells of 400; equiv, rtl and all 24 gate-level runs on the patched RTL): setup
  +0.054 ns, hold +0.026 ns, 37.69 mW, clock slew at most 69.3 ps. The project's checks and the
  clock-wire check passed (2,252 clock nets, every one with the base's wire); the clock check
  reads insertion delay 2.511 ns and skew 0.556 ns at slow.

`runs/signoff.csv` holds both runs' figures. Since those runs the files that `make signoff`
reads have not changed.

### Release 1.0

**Release 1.0 signs off both steppings, `dpe` and `dpe_huf`.** Its figures come from run
release-1 (`runs/release-1.rst`): one `make signoff SIGNOFF_ARGS=--record` of both levels on a
clean checkout with `build/` empty, started at the start of a session at 3ebcd64 and moved
forward to 4b4c7e8 while `dpe`'s ECO ran. The final databases of both levels have the same
SHA-1 sums as those that the tree of 4b4c7e8 builds (route-17's for `dpe`, huf-8's trial for
`dpe_huf`). Since 4b4c7e8 the files that `make signoff` reads have changed only by
`runs/signoff.csv`, which that run wrote, and by a new report target (`huf-paths`) in the
Makefile.

- `dpe`: sign-off's configuration `signoff/dpe.toml` ended in SIGNOFF PASS with all 29 checks
  passing, and `signoff run --release` on the same layout in SIGNOFF PASS with 30.
- `dpe_huf`, built by `make huf` from `dpe`'s final routed database: `signoff/dpe_huf.toml`
  ended in SIGNOFF PASS with all 30 checks passing (frozen among them: 306 cells added, moved
  or resized against 400; equiv, gatesim and mutants on the patched RTL), and `signoff run
  --release` in SIGNOFF PASS with 31.
- The project's own checks passed on both: scan flush of all nine chains, four-state reset,
  clock insertion delay, skew and slew, utilization and top-metal rules, the floorplan check
  and each check on its bad input.
- `runs/signoff.csv` holds both levels' figures from release-1; both release runs' `record`
  checks matched it.
- The hand-off views of both steppings come from `make views` in the same build (303
  clock-to-output arcs at each corner, ordered slow > typical > fast in both).

What is not signed off: `drc` runs the kit's main rules only (`decks.extra_rules = false`, as
sign-off's own `--release` does above 10,000 cells), since two of the extra rules' parts had
not ended after over two and a half hours on route-9's GDS; the kit's extra and density rules were not run on either GDS, and the block holds no
metal fill (see Open items).

## Targets

Figures of both steppings are from run release-1 (sign-off's own extraction, and the project's
checks on each final database with that extraction). Release 1.0 misses the power goal that the
locked limits now set (40 mW), and the clock tree's budget of the specification (Clock tree),
which is tighter than the requirements' limits so that a rebuild stays inside them; neither was
a target when release 1.0 was signed off. Both are listed in `signoff/pending` and Open items.

| Target | Specification | `dpe` | `dpe_huf` |
|---|---|---|---|
| Core clock, slow corner (func) | 120 MHz, WNS >= 0 | +0.125 ns; +1.611 ns at typical, +2.378 ns at fast | +0.067 ns; +1.568 ns at typical, +2.367 ns at fast |
| Hold, every corner and mode | WNS >= 0 | +0.037 ns at fast, +0.094 ns at typical, +0.146 ns at slow | +0.040 ns at fast, +0.076 ns at typical, +0.124 ns at slow |
| Firmware clock | 60 MHz | +8.182 ns of setup at slow, +0.130 ns of hold at fast | +8.181 ns of setup at slow, +0.129 ns of hold at fast |
| Hit latency, host_cmd to first host_rd | at most 7 cycles | 7 (bench workload run) | 7 (patched bench) |
| Hit sector streaming | at most 128 cycles | 128 (bench workload run) | 128, also beside a fill into the same bank (patched bench) |
| Size | about 32,000 cells | 33,083 logic cells at synthesis (synth-1, LINES = 24); 31,969 logic cells in the final netlist (sign-off) | 32,057 logic cells in the stepping's design (sign-off) |
| ECO cells added, moved or resized | at most 400 | n/a | 306: 272 added, 14 moved, 20 resized (sign-off frozen check); antenna diodes besides |
| Utilization at start | 52% | 51.7% at floorplan, 56.6% routed | 56.6% routed |
| Core-clock insertion delay | at most 3.0 ns; the tree's budget 2.7 ns at slow | 2.800, 1.816 and 1.294 ns at slow, typical and fast | 2.836, 1.846 and 1.303 ns at slow, typical and fast |
| Clock skew | within 0.7 ns; the tree's budget 0.60 ns at slow | 0.644 ns at slow; 0.423 and 0.321 ns at typical and fast; sign-off's port skew 0.284 ns | 0.657 ns at slow; 0.438 and 0.324 ns at typical and fast; sign-off's port skew 0.282 ns |
| Clock slew | Liberty limits; sign-off's 150 ps; the tree's budget 140 ps at every register at typical | 146.3 ps at typical, none over | 146.8 ps at typical, none over |
| Global route overflow between SRAMs | none | none, and none anywhere | frozen from `dpe`; clock tree, pins and placement outside the patch unchanged (sign-off `frozen`) |
| Static IR drop | within 3% per rail | 0.18% (0.182%) | 0.19% (0.191%) |
| Detailed route | no violations | none | none |
| Slew, capacitance | Liberty limits | none over | none over |
| DRC | clean | clean on the kit's main rules; extra and density rules not run | clean on the kit's main rules; extra and density rules not run |
| LVS | clean | clean | clean |
| Antennas | clean | clean (0 nets) | clean (0 nets) |
| Extraction complete | every net | every net | every net |
| RTL coverage (lines, branches) | 90% | 99.8%, 98.4% | 99.8%, 98.5% |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 |
| Logic equivalence | proved | final netlist to the synthesized RTL (sign-off `equiv`) | final netlist to the stepping's synthesis (sign-off `equiv`); all 24 gate-level runs pass (sign-off `gatesim`) |
| Scan flush | every chain | nine chains in 1,388 shifts | nine chains in 1,388 shifts, the turn and refusal flags included |
| Four-state reset | no control output unknown | 43 outputs known, synthesized and final netlists | 43 outputs known on the final netlist |
| Power on the workload run | at most 40 mW at typical (locked goal) | 44.96 mW: missed | 45.97 mW: missed |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dpe` (the base stepping, frozen at aa4ac26; the fill engine's word count repaired at 4533f7c) |
| `eco/` | the hit-under-fill stepping as patches to copies of `rtl/` and `tb/`, and their synthesis (`eco.mk`) |
| `tb/` | self-checking testbench, neighbour models and reference model |
| `tests/unit/` | unit testbenches; `tests/cases/` bad inputs for the project's own checks |
| `model/` | Murphi models of the line protocol and of the stepping's bank turns (`make model`) |
| `constraints/` | SDC by mode: `dpe_func.sdc`, `dpe_shift.sdc`, and the flow's |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: synthesis with clock gates, floorplan, pins, grid, scan, spares, placement, clock tree, routing, the ECO on the routed database, the stepping's gate patch (`huf_edit.tcl`), views |
| `scripts/` | the project's own checks, the CI sequence, the worst-path summary, the stepping's incremental synthesis (`huf_splice.py`) and `rc_fit.py`, which fits the routing layers' resistance and capacitance to a sign-off extraction and writes `flow/rc.tcl` (generated, from run route-9) |
| `signoff/` | sign-off configuration of both steppings, the locked limits, the feed points and the pending list |
| `doc/` | specification, interface, protocol models, verification plan, design review, integration notes |
| `runs/` | run records, the runs table, layout pictures and `signoff.csv` |

## Tools

The project needs the tools of this machine kind as installed: Verilator 5, Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Icarus Verilog, KLayout with its Python module,
GNU patch, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), and the sign-off command `signoff`, which
is the project's sign-off: only its SIGNOFF PASS counts. `make model` also needs rumur (Debian
package `rumur`), which is not used in CI. `scripts/rc_fit.py` needs Python 3 with numpy.

## Test command

    bash .ci/run

This runs `make ci` (`scripts/ci.sh`): the stepping's patched sources, the base synthesis, the
views' check on its bad input, the unit testbenches, `signoff run --only
lock,design,bench,coverage,mutants` on `signoff/dpe.toml` and on `signoff/dpe_huf.toml`, the flow
through global placement followed by `signoff run --early` on the placed database, the floorplan
check and its failing case, the four-state reset check, the scan flush and the layout rules, and
`signoff run --early` on the stepping's synthesized netlist. Run ci-10 passed all eight steps in 15
minutes on a nearly idle machine, within the 20 that CI aims at. Run ci-11 (c986ecd) passed all
eight in 39 minutes at low priority beside two layout runs and a sign-off that held the machine,
run ci-12 (6edaca8) in 14 minutes on an otherwise idle machine, CI itself on 4b4c7e8 in
15 minutes (908 s), run ci-13 on 9bf0e3a, release 1.0's tree with its records, in
14 minutes, and run ci-14 on 8e3f0ec, with stage fingerprints, in 29 minutes beside a detailed
route and two global routes that held the machine, run ci-16 on 8f02d6a, with the fill
engine's repair and the stepping's frozen clock wires, in 19 minutes beside an ECO run, run
ci-17 on f7e3a90 in 16 minutes beside a sign-off, and run ci-18 on a0d4814 in 10 minutes.

## Make targets

| Target | What it does |
|---|---|
| `make synth floorplan place cts grt route` | flow stages into `build/dpe`, each from the last one's database; `cts` builds the tree to its budget (specification, Clock tree); `grt` is the global route, two repair passes, two rounds of antenna diodes each followed by a full global route, and a last repair pass. Each stage, and each ECO pass, appends a fingerprint of its database (cells, routed length, hashes of placement and routing) to `build/dpe/fingerprints.txt` |
| `make eco` | the ECO on the routed database in the flow variant `eco`, which gives the final layout. Four passes, each on the extraction of its input: antenna diodes, registers far from their clock leaf moved to a nearer leaf (first pass only), early clock leaves that feed no gate or buffer delayed by delay cells beside them (every pass), repeaters on nets over the slew or capacitance limit, then slew, capacitance, setup (without pin swaps; a setup margin of 0.12 ns, 0.05 ns in the last pass) and hold repaired with every other cell locked, and the touched nets routed again in rounds (`flow/route_eco.tcl`, `flow/eco_reroute.tcl`) until no violation and no antenna net is left. A pass stops the stage, with no final database or GDS, where routing violations remain, where its result's insertion delay or skew at slow is over the tree's budget and worse than its input's, and after the last pass where the result is over that budget or holds a pin within 1% of a slew or capacitance limit (repairs use that 1% margin); then fill and GDS |
| `make huf-src huf-synth` | the stepping's patched sources in `build/huf/src`, and their synthesis (incremental: unchanged modules keep the base's netlist) |
| `make huf` | the stepping's layout in the flow variant `huf`: the gate patch on `dpe`'s final database with the ECO's routing (renamed spares keep their wires), then three repair passes, each on the extraction of the one before (repeaters on nets within 1% of a slew or capacitance limit, setup repaired on the worst endpoint in the first pass and on every endpoint in the others, hold), with new routes kept off clock leaves whose register pins reach 150 ps of slew at typical, and every base cell outside the frozen exceptions (the patched units and the spares) kept from the resizer; through the patch and every repair pass each clock net keeps the base's wires and each cell on a clock net its size, and the routed result must match the base's clock wires net by net (`scripts/clock_wires.py`, which sign-off's `frozen` check does not measure) before fill; the same pass gate as `make eco`; fill and GDS. New cells are legalized off the clock wires on Metal1 and Metal2, and a resizer call that would buffer before a kept cell runs again with that net's kept loads freed, stopping the pass if one of them changed size. `make huf-repair` restarts the repair passes from the kept patched database, and `make huf-finish` the clock-wire check, fill and GDS from the last pass's result |
| `make signoff` | both levels from whatever is missing: `signoff run signoff/dpe.toml` and the project's checks (`checks`, `check-floorplan`, `check-floorplan-fails`, `check-cases`) while `make huf` runs beside them, then `signoff run signoff/dpe_huf.toml` and the checks on its layout; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make huf-paths` | after `signoff-huf`: the worst setup paths at slow and hold paths at fast through the stepping's changed cells, on sign-off's layout and extraction (`scripts/huf_paths.tcl`; a report, not a check) |
| `make views` | hand-off views of both steppings into `build/dpe/views` and `build/dpe/views_huf`: GDS, LEF, Liberty at slow, typical and fast (a session each), netlists with and without supplies, SPEF at the three corners, SDC of each mode, and the pin list |
| `make checks` | scan flush, four-state reset, clock insertion delay, skew and slew on sign-off's extraction, utilization and top-metal rules on the final database |
| `make check-clock-wires` | every clock net of the stepping's final layout against the base's wire, element by element (also run by `make huf` before fill, and by `make signoff`) |
| `make check-cases` | each project check on its bad input, where it must fail |
| `make antenna-strict` | the stricter antenna deck on the final GDS |
| `make model` | the Murphi protocol models |

## Open items

Release 1.0 is signed off only as run release-1's databases; it does not rebuild elsewhere
(Releases). Open, each also in `signoff/pending` where sign-off judges it:

- Release 1.1 is not built: no clean `make signoff` of both steppings has run on main's flow
  from a clean clone. Runs route-21 and huf-10 built both steppings in one `build/` on one
  machine (the base from empty), and the second clean run that must match the first within
  sign-off's record tolerance has not run either.
- The stepping's repair passes free a kept base cell for a resizer call that would buffer
  before it (13 calls on huf-10, FLW-0908); the cell keeps its master and place, and the pass
  stops if the resizer gave it another, but the net on its input pin changes.
- In huf-10's patch pass and first repair pass, the legalization left three and two antenna
  diodes under clock wires after four tries (FLW-0906, a warning); the routing rounds after
  routed clean and the clock-wire check passed.
- Power: the locked goal is at most 40 mW on the workload run at typical on both steppings.
  Release 1.0 reads 44.96 and 45.97 mW; a rebuild of it 62.61 and 63.86 mW (`runs/power-1.rst`).
  Main's layouts read 36.69 mW on `dpe` (route-21) and 37.69 mW on `dpe_huf` (huf-10), clock
  groups 19.51 and 19.64 mW.
- Clock tree budget (specification, Clock tree): insertion delay 2.7 ns, skew 0.60 ns at slow,
  140 ps of register clock slew at typical. Release 1.0 is over it (2.800 ns, 0.644 ns,
  146.3 ps). Main's layouts meet it: 2.490 and 0.557 ns and 70 ps on `dpe` (route-21), 2.511
  and 0.556 ns and 70 ps on `dpe_huf` (huf-10). Route-21's routed base was over the skew
  budget (0.651 ns) before the ECO delayed early leaves.
- The ECO's pass gate reached a full build in route-20: it stopped the first start, whose first
  pass left the skew worse than its input and over the budget, and passed the final result.
  Route-18's DRT-0222 (no guide at the driver of a net from which a register was moved) did
  not recur: a net that loses a pin now takes new guides.
- `drc` has not run the kit's extra rules on any GDS (release 1.0 ran the main rules only, as
  sign-off's `--release` does above 10,000 cells); the block holds no metal fill.
- The stricter antenna deck (`make antenna-strict`), which also counts a driver that only a
  higher metal joins, left 18 markers on route-17's GDS (2 on Metal3, 4 on each of Metal4 to
  TopMetal2) and 26 on release-1's `dpe_huf` GDS, none beside an SRAM. Sign-off's antenna check
  on the kit's deck finds no net on either.
- The SRAM clock shares its buffer with the capture registers two levels above the leaves, not
  one: at the kit's fanout of 8 one level serves 64 sinks, and a bank has 65.
- Mutants that survive the bench are each shown in the verification plan to be invisible at the
  ports (one of 30 and four of 20 control mutants on each stepping in release-1's sign-off).
- The protocol model of one bank and the RTL's grant check assert that the host read asks
  again for the same bank after a refusal, which the grant copy relies on; the bench cannot
  see the difference at the ports (verification plan).
- The integration notes give release 1.0's insertion delay and skew, with main's (route-21
  and huf-10, not a release) beside them; the figures that the chip's tree must match come with
  release 1.1.
