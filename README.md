# Dunstable-DPE

Dunstable-DPE is the command-queue data-path engine, with prefetch cache, of an A2-class microSD
controller. It takes queued-task descriptors for up to 32 tasks, prefetches the sectors of pending
read tasks from four flash dies into a 48 KB line buffer (24 lines of 2 KB in 12 single-port
512x64 SRAMs), stages write data until it is programmed, and streams sectors to and from the SD
interface at one word a cycle. It is built flat in IHP SG13G2 at 120 MHz with OpenROAD-flow-scripts
and the project's own Tcl hooks. The second stepping, `dpe_huf`, adds hit-under-fill (a sector
that has landed hits while the rest of its line fills) as a functional ECO on the routed base.

<img src="runs/route-17.png" alt="Routed layout of dpe, run route-17, with the cells of its ECO marked" width="480">

## Release 1.0

Release 1.0 is this commit's tree. **The base stepping `dpe` is signed off** from one
`make signoff` of a clean checkout: run route-17 rebuilt it from an empty `build/` through the
flow and the four-pass `make eco`, and sign-off's configuration `signoff/dpe.toml` ended in
SIGNOFF PASS with all 29 checks passing, the project's own checks passing after it.
`runs/signoff.csv` holds that run's figures (`--record`), and `signoff run --release` on the
same layout gave SIGNOFF PASS with 30 checks, its figures matching that file. **The second
stepping `dpe_huf` is signed off on route-16's database only** (run huf-6). Built by the same
ECO script on route-17's database, the `dpe` layout that this release hands off, it misses two
items by a hair (run huf-7), so the one `make signoff` of both levels that the release asks for
has not been made.

- `dpe` is run route-17 (`runs/route-17.rst`), `make signoff SIGNOFF_ARGS=--record` on a clean
  clone whose `dpe` targets read the same files at bfbcd30 and c986ecd: setup +0.125 ns at
  slow, hold +0.037 ns at fast, no pin over a slew or capacitance limit, no antenna net, DRC
  (the kit's main rules) and LVS clean, IR drop 0.18%, power 45.0 mW on the workload run. The
  project's clock check reads 2.800 ns of insertion delay and 0.644 ns of skew at slow, within
  3.0 and 0.7 ns. Of the files that `dpe`'s targets read, only `flow/eco_common.tcl` has
  changed since, by a skip of the detailed router in an ECO pass with no net to route again,
  which none of route-17's four passes is. A second clean clone (1ca0cb9, run huf-7's record) rebuilt the same
  synthesis, placement, clock tree, global and detailed routes and the ECO's first pass byte
  for byte before it was stopped.
- `dpe_huf` on route-16 is run huf-6 (`runs/huf-6.rst`): `make huf` at c986ecd, then
  `make signoff-huf SIGNOFF_ARGS=--record` at 147d094: SIGNOFF PASS with 30 checks (and
  `--release` on the same layout SIGNOFF PASS with 31, its figures matching
  `runs/signoff.csv`), frozen among them (323 cells added, moved or resized against 400), equiv,
  gatesim and mutants; setup +0.053 ns at slow, hold +0.028 ns at fast. The project's checks
  pass on it (clock insertion delay 2.938 ns and skew 0.657 ns at slow). Its frozen check held
  it to route-16, whose clock tree and placement outside the patch differ from route-17's.
- `dpe_huf` on route-17 is run huf-7 (`runs/huf-7.rst`): SIGNOFF FAIL, 28 checks passing
  (frozen with 307 ECO cells, equiv, gatesim, mutants, setup +0.083 ns at slow, hold +0.031 ns at
  fast) and two failing on one pin each: clock slew 150.05 ps at typical against 150 ps at
  `u_host_read/cur_valid`, whose 1 mm clock leaf (146.3 ps on route-17) gained coupling from a
  repair net routed along it, and 300.3 fF against 300 fF on the base buffer `fanout8758`, whose
  net the ECO routed again. Both stand in `signoff/pending`. On the way the stepping's ECO was
  made to keep the base's clock wires (an earlier build on route-17 read 180.5 ps on the same
  pin), its frozen table was set for route-17, and a repair pass with nothing to change no
  longer stops the router.

The hand-off views were written from route-17 and huf-6 and their sign-off extractions
(`make views-base` in route-17's folder, `make views-huf` in huf-6's): 303 clock-to-output arcs
at each corner, every one ordered slow > typical > fast in both.

`drc` runs the kit's main rules only (`decks.extra_rules = false`), since two of the extra
rules' parts had not ended after over two and a half hours on route-9's GDS; the kit's density
rules were not checked, and the block holds no metal fill.

## Targets

Figures of `dpe` are from run route-17 and those of `dpe_huf` from run huf-6 (sign-off's own
extraction, and the project's checks on the final database with that extraction). No target
is missed there. On route-17's database (run huf-7) the stepping misses sign-off's clock slew
limit on one pin and its capacitance limit on another, as the two rows below say.

| Target | Specification | `dpe` | `dpe_huf` |
|---|---|---|---|
| Core clock, slow corner (func) | 120 MHz, WNS >= 0 | +0.125 ns; +1.611 ns at typical, +2.378 ns at fast | +0.053 ns; +1.756 ns at typical, +2.486 ns at fast |
| Hold, every corner and mode | WNS >= 0 | +0.037 ns at fast, +0.094 ns at typical, +0.146 ns at slow | +0.028 ns at fast, +0.079 ns at typical, +0.174 ns at slow |
| Firmware clock | 60 MHz | +8.182 ns of setup at slow, +0.130 ns of hold at fast | +8.132 ns of setup at slow, +0.131 ns of hold at fast |
| Hit latency, host_cmd to first host_rd | at most 7 cycles | 7 (bench workload run) | 7 (patched bench) |
| Hit sector streaming | at most 128 cycles | 128 (bench workload run) | 128, also beside a fill into the same bank (patched bench) |
| Size | about 32,000 cells | 33,083 logic cells at synthesis (synth-1, LINES = 24); 31,969 logic cells in the final netlist (sign-off) | 32,057 logic cells in the stepping's design (sign-off) |
| ECO cells added, moved or resized | at most 400 | n/a | 323: 290 added, 13 moved, 20 resized (sign-off frozen check, huf-6); antenna diodes besides |
| Utilization at start | 52% | 51.7% at floorplan, 56.6% routed | 56.7% routed |
| Core-clock insertion delay | at most 3.0 ns | 2.800, 1.816 and 1.294 ns at slow, typical and fast | 2.938, 1.987 and 1.442 ns at slow, typical and fast |
| Clock skew | within 0.7 ns | 0.644 ns at slow; 0.423 and 0.321 ns at typical and fast; sign-off's port skew 0.284 ns | 0.657 ns at slow; 0.520 and 0.430 ns at typical and fast; sign-off's port skew 0.340 ns |
| Clock slew | Liberty limits; sign-off's 150 ps | 146.3 ps at typical, none over | 139.1 ps at typical, none over (sign-off `clocks`); on huf-7 150.05 ps at `u_host_read/cur_valid`, over |
| Global route overflow between SRAMs | none | none, and none anywhere | frozen from `dpe`; clock tree, pins and placement outside the patch unchanged (sign-off `frozen`) |
| Static IR drop | within 3% per rail | 0.18% (0.182%) | 0.19% (0.186%) |
| Detailed route | no violations | none | none |
| Slew, capacitance | Liberty limits | none over | none over; on huf-7 `fanout8758/X` 300.3 fF at slow, over 300 fF |
| DRC | clean | clean on the kit's main rules; extra and density rules not run | clean on the kit's main rules |
| LVS | clean | clean | clean |
| Antennas | clean | clean (0 nets) | clean (0 nets) |
| Extraction complete | every net | every net | every net |
| RTL coverage (lines, branches) | 90% | 99.8%, 98.4% | 99.8%, 98.5% |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 |
| Logic equivalence | proved | final netlist to the synthesized RTL (sign-off `equiv`) | final netlist to the stepping's synthesis (sign-off `equiv`); all 24 gate-level runs pass (sign-off `gatesim`) |
| Scan flush | every chain | nine chains in 1,388 shifts | nine chains in 1,388 shifts, the turn and refusal flags included |
| Four-state reset | no control output unknown | 43 outputs known, synthesized and final netlists | 43 outputs known on the final netlist |
| Power on the workload run | reported | 45.0 mW at typical | 46.2 mW at typical |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dpe` (the base stepping, frozen at aa4ac26) |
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
and run ci-12, on this tree's scripts (6edaca8), in 14 minutes on an otherwise idle machine.

## Make targets

| Target | What it does |
|---|---|
| `make synth floorplan place cts grt route` | flow stages into `build/dpe`, each from the last one's database; `grt` is the global route, two repair passes, two rounds of antenna diodes each followed by a full global route, and a last repair pass |
| `make eco` | the ECO on the routed database in the flow variant `eco`, which gives the final layout. Four passes, each on the extraction of its input: antenna diodes, registers far from their clock leaf moved to a nearer leaf (first pass only), early clock leaves delayed by a buffer (last two passes), repeaters on nets over the slew or capacitance limit, then slew, capacitance, setup (without pin swaps; a setup margin of 0.12 ns, 0.05 ns in the last pass) and hold repaired with every other cell locked, and the touched nets routed again in rounds (`flow/route_eco.tcl`, `flow/eco_reroute.tcl`) until no violation and no antenna net is left; then fill and GDS |
| `make huf-src huf-synth` | the stepping's patched sources in `build/huf/src`, and their synthesis (incremental: unchanged modules keep the base's netlist) |
| `make huf` | the stepping's layout in the flow variant `huf`: the gate patch on `dpe`'s final database with the ECO's routing (renamed spares and clock nets that only cross a new cell keep their wires), then three repair passes, each on the extraction of the one before (repeaters on nets over the limits, setup repaired on the worst endpoint in the first pass and on every endpoint in the others, hold), fill and GDS |
| `make signoff` | both levels from whatever is missing: `signoff run signoff/dpe.toml` and the project's checks (`checks`, `check-floorplan`, `check-floorplan-fails`, `check-cases`) while `make huf` runs beside them, then `signoff run signoff/dpe_huf.toml` and the checks on its layout; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views of both steppings into `build/dpe/views` and `build/dpe/views_huf`: GDS, LEF, Liberty at slow, typical and fast (a session each), netlists with and without supplies, SPEF at the three corners, SDC of each mode, and the pin list |
| `make checks` | scan flush, four-state reset, clock insertion delay, skew and slew on sign-off's extraction, utilization and top-metal rules on the final database |
| `make check-cases` | each project check on its bad input, where it must fail |
| `make antenna-strict` | the stricter antenna deck on the final GDS |
| `make model` | the Murphi protocol models |

## Open items

`dpe` is signed off (route-17, from one `make signoff` of a clean checkout). What its release
leaves open:

- The clock slew at typical is 146.3 ps on route-17 against sign-off's 150 ps, where route-16
  had 122.1 ps; the insertion delay keeps 200 ps of its 3.0 ns limit at slow (2.800 ns).
- `drc` runs the kit's main rules only and the density rules are not checked (see Release 1.0).
  The stricter antenna deck (`make antenna-strict`), which also counts a driver that only a
  higher metal joins, left 18 markers on route-17's GDS (2 on Metal3, 4 on each of Metal4 to
  TopMetal2) and 38 on route-16's, none beside an SRAM; sign-off's antenna check on the kit's
  deck finds no net on either.
- The SRAM clock shares its buffer with the capture registers two levels above the leaves, not
  one: at the kit's fanout of 8 one level serves 64 sinks, and a bank has 65.
- Mutants that survive the bench are each shown in the verification plan to be invisible at the
  ports (one of 30 and four of 20 control mutants on `dpe` in route-17's sign-off run).

`dpe_huf` is signed off on run huf-6 only. What its release leaves open:

- On route-17's database, the `dpe` layout handed off, the stepping fails sign-off on two pins
  (run huf-7, `signoff/pending`): clock slew 150.05 ps at typical against 150 ps at
  `u_host_read/cur_valid`, whose clock leaf runs 1 mm from its buffer (146.3 ps on route-17)
  and gains 8.8 fF of coupling from a repair net routed along it, and 300.3 fF against 300 fF
  at slow on the base buffer `fanout8758`, whose net the ECO routed again 6.7 um longer. The
  clock tree is frozen, so the leaf's buffer cannot grow. What is left to try: repair passes
  that keep their new wires off the clock nets and judge the limits with a margin against
  sign-off's extraction.
- So the release's one `make signoff` of both levels from a clean checkout has not been made:
  a clean clone started for it was stopped in `dpe`'s ECO, since it could not end before this
  release was cut and the stepping's half had been found to fail on route-17's database; its
  databases had matched route-17's byte for byte through the ECO's first pass.
- huf-6, the stepping that is signed off, stands on route-16: against route-17 the floorplan,
  pins and power grid are the same, but the clock tree and the placement outside the patch are
  route-16's, so each stepping's views must be taken whole (integration notes).
- The clock insertion delay keeps 62 ps of its 3.0 ns limit at slow on huf-6 (2.938 ns).
- The stricter antenna deck left 30 markers on huf-6's GDS and 18 on huf-7's, none beside an
  SRAM.
- The protocol model of one bank and the RTL's grant check assert that the host read asks
  again for the same bank after a refusal, which the grant copy relies on; the bench cannot
  see the difference at the ports (verification plan).
