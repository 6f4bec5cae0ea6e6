# Dunstable-DPE

Dunstable-DPE is the command-queue data-path engine, with prefetch cache, of an A2-class microSD
controller. It takes queued-task descriptors for up to 32 tasks, prefetches the sectors of pending
read tasks from four flash dies into a 48 KB line buffer (24 lines of 2 KB in 12 single-port
512x64 SRAMs), stages write data until it is programmed, and streams sectors to and from the SD
interface at one word a cycle. It is built flat in IHP SG13G2 at 120 MHz with OpenROAD-flow-scripts
and the project's own Tcl hooks. The second stepping, `dpe_huf`, adds hit-under-fill (a sector
that has landed hits while the rest of its line fills) as a functional ECO on the routed base.

<img src="runs/route-12.png" alt="Routed layout of dpe, run route-12" width="480">

## Release 1.0

@@RELEASE@@

## Targets

@@TARGETS@@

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
`signoff run --early` on the stepping's synthesized netlist. Run ci-6 passed all eight steps.

## Make targets

| Target | What it does |
|---|---|
| `make synth floorplan place cts grt route` | flow stages into `build/dpe`, each from the last one's database; `grt` is the global route, two repair passes, two rounds of antenna diodes each followed by a full global route, and a last repair pass |
| `make eco` | the ECO on the routed database in the flow variant `eco`, which gives the final layout: antenna diodes, slew, capacitance, setup and hold repaired on sign-off's extraction with every other cell locked, the touched nets routed again in rounds (`flow/route_eco.tcl`, `flow/eco_reroute.tcl`) until no violation and no antenna net is left, fill and GDS |
| `make huf-src huf-synth` | the stepping's patched sources in `build/huf/src`, and their synthesis (incremental: unchanged modules keep the base's netlist) |
| `make huf` | the stepping's layout in the flow variant `huf`: the gate patch on `dpe`'s final database with the ECO's routing, then a repair pass on its own extraction, fill and GDS |
| `make signoff` | both levels from whatever is missing: `signoff run signoff/dpe.toml` and the project's checks (`checks`, `check-floorplan`, `check-floorplan-fails`, `check-cases`), then `make huf`, `signoff run signoff/dpe_huf.toml` and the checks on its layout; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views of both steppings into `build/dpe/views` and `build/dpe/views_huf`: GDS, LEF, Liberty at slow, typical and fast (a session each), netlists with and without supplies, SPEF at the three corners, SDC of each mode, and the pin list |
| `make checks` | scan flush, four-state reset, clock insertion delay, skew and slew on sign-off's extraction, utilization and top-metal rules on the final database |
| `make check-cases` | each project check on its bad input, where it must fail |
| `make antenna-strict` | the stricter antenna deck on the final GDS |
| `make model` | the Murphi protocol models |

## Open items

@@OPEN@@
