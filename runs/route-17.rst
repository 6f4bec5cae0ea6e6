route-17: dpe from a clean checkout with one make signoff
=========================================================

Run route-17 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main with an empty
``build/``, at 6 threads for sign-off and at the committed counts for the flow (8) and the ECO's
router (12). The clone was made at bfbcd30 and moved to c986ecd during the ECO's first pass,
before any target of the stepping had started. The commits between them change the stepping's
patches, its layout recipe and sign-off configuration, and documents, and no file that a target
of ``dpe`` reads, so ``dpe``'s half of the run is what a clean checkout of c986ecd gives. It is
the first rebuild of ``dpe`` through the four-pass ``make eco`` (4149467), and its layout is the
one that the release hands off.

.. image:: route-17.png
   :width: 800

The cells that the ECO added, resized or moved against the routed database (``5_route.odb``)
are marked in magenta (``flow/eco_cells.tcl``, ``flow/layout_picture.py``): 617 added, 46
resized and 231 moved, antenna diodes included.

The flow
--------

Synthesis gave a netlist identical to route-13's. The flow ran from 19:53 to 21:38 and reached detailed routing with no violation. The
routed database read -0.194 ns of setup at slow on the ECO's first extraction, against route-13's
-0.223 ns, so the placement and routes differ from route-13's in detail.

The ECO
-------

Four passes, each on the extraction of the one before, ran from 21:38 to 23:42.

.. list-table::
   :header-rows: 1

   * - Pass
     - Routed input, slow setup
     - Clock skew at slow
     - Repairs
     - Estimate at slow
   * - 1 (registers moved to nearer leaves)
     - -0.194 ns
     - 0.702 ns
     - 74 buffers on 112 nets over the limits, 2 buffers and 18 sizes for setup
     - +0.131 ns
   * - 2
     - -0.590 ns
     - 0.713 ns
     - 31 buffers on 63 nets, 3 buffers and 7 sizes
     - +0.124 ns
   * - 3 (early leaves delayed)
     - -0.124 ns
     - 0.714 ns
     - five leaves delayed by a buffer, 2 buffers on one net, 3 buffers and 13 sizes
     - +0.124 ns
   * - 4 (early leaves, margin 0.05 ns)
     - +0.023 ns
     - 0.633 ns
     - 1 size
     - +0.063 ns

The first pass routed 1,426 nets again, and its routes read -0.590 ns against its estimate of
+0.131 ns. The later passes brought setup back with fewer changes each, as the passes of route-13
to route-16 did; the paths behind each pass's figures were not read for this record. The ECO's
extraction of the final layout::

   [INFO FLW-0982] slow: setup WNS 0.063 ns TNS 0.000 ns, hold WNS 0.146 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.417 ns TNS 0.000 ns, hold WNS 0.037 ns TNS 0.000 ns
   [INFO FLW-0970] ECO: sinks of clk from 2.142 to 2.775 ns, skew 0.633 ns.

Sign-off
--------

``signoff run signoff/dpe.toml --record`` judged the final layout, and ``runs/signoff.csv``'s
rows for ``dpe`` are renewed from it::

   SIGNOFF PASS dpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_hit_latency_cycles=7 bench_sector_cycles=128 synth_cells=34131
     die_area_um2=5.0549e+06 core_area_um2=4.8204e+06 cell_area_um2=8.744e+05
     wire_length_um=7.1507e+06 power_mw=44.964 period_ns=8.333 setup_slack_ns=0.12461
     hold_slack_ns=0.037045 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16
     - route-17
   * - Setup at slow (func)
     - +0.099 ns
     - +0.125 ns
   * - Setup at typical, fast
     - +1.743, +2.489 ns
     - +1.611, +2.378 ns
   * - Hold at fast
     - +0.026 ns
     - +0.037 ns
   * - Slew and capacitance pins over the limit
     - none
     - none
   * - Antenna nets, router violations, DRC (main rules), LVS
     - 0, 0, clean, clean
     - 0, 0, clean, clean
   * - Static IR drop
     - 0.177%
     - 0.182%
   * - Power on the workload run, typical
     - 45.22 mW
     - 44.96 mW
   * - Mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Lines, branches covered
     - 99.8%, 98.4%
     - 99.8%, 98.4%
   * - Placed cells, utilization
     - 56.6%
     - 55,496 cells, 56.6%

Worst path of each group at slow and fast (``scripts/worst_paths.py`` on the sign-off reports)::

   func  slow  setup clk   0.125  u_host_read/look_req$_DFF_PN0_ -> u_directory/pf_res_ready$_DFF_PN0_
   func  slow  setup async 0.384  u_rst_sync/released$_DFF_PN0_ -> u_directory/age[257]$_DFFE_PN1P_
   func  fast  hold  clk   0.037  u_prefetch/set_ready_task[0]$_DFFE_PP_ -> u_task_table/u_sram/u_macro
   func  fast  hold  async 0.212  u_fw_rst_sync/released$_DFF_PN0_ -> u_reg_port/u_sync/q[1]$_DFF_PN0_
   shift fast  hold  clk   0.037  u_prefetch/set_ready_task[0]$_DFFE_PP_ -> u_task_table/u_sram/u_macro

The mutant check's survivors are the five that the verification plan explains: the two SRAM
wrappers' read enables, the host write engine's word ready, ``write_here[9]`` in the directory's
dirty update and the ``fill1`` edge buffer's spare flag.

The project's checks
--------------------

On the same final database with sign-off's extraction, ``make signoff`` then ran the project's
checks::

   reset_xcheck: PASS: 43 control outputs known at 121 clock edges from reset through 64 core
     cycles after it (synthesized and final netlists)
   scan_flush: PASS: 9 chains of 689 690 689 690 689 690 689 690 54 flops (every flop of the
     final database) flush at exactly their database lengths in 1388 shifts
   clock_tree: func slow: 5529 sinks of clk (0 stopped), insertion delay 2.800 ns at
     u_fill0/landed_entry[1]$_DFFE_PP_/CLK, skew 0.644 ns
   clock_tree: func typ: ... insertion delay 1.816 ns ..., skew 0.423 ns
   clock_tree: func fast: ... insertion delay 1.294 ns ..., skew 0.321 ns
   clock_tree: PASS: func shift at slow, typ, fast within every limit
   layout_rules: PASS: routed utilization, TopMetal2 and wide top-metal spacing within every rule
     (utilization 56.6%)
   check_floorplan: all checks passed
   check-cases: PASS: every check fails on its case for the expected reason

Sign-off's ``clocks`` check reads a port skew of 0.284 ns at slow (at most 0.5 ns) and a clock
slew of 146.3 ps at typical on ``u_host_read/cur_valid``'s clock pin, within its 150 ps but with
less margin than route-16's 122.1 ps.

The hand-off views of ``dpe`` were then written from this layout and that extraction
(``make views-base`` in the run's folder)::

   slow: 303 arcs, clock to output 1.142 to 5.940 ns; clock tree clk 1.846 to 2.449 ns
   typ: 303 arcs, clock to output 0.724 to 3.752 ns; clock tree clk 1.218 to 1.616 ns
   fast: 303 arcs, clock to output 0.489 to 2.513 ns; clock tree clk 0.867 to 1.171 ns
   PASS: all 303 clock-to-output arcs are ordered slow > typ > fast

``signoff run signoff/dpe.toml --release`` on the same layout, in the run's folder with its own
``--out``, compared the figures with ``runs/signoff.csv`` as well::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

Nothing failed. The kit's extra DRC rules and its density rules were not run, as for every
layout of ``dpe`` (README, Release 1.0). The stricter antenna deck was not run on this GDS, only
on route-16's. The stepping's half of the same ``make signoff`` was still running when this
record was written (run huf-6 in another folder is the stepping's record).
