huf-6: the host read ahead from flops, and three repair passes on route-16
==========================================================================

Run huf-6 is ``make huf`` at c986ecd on route-16's final database (the base layout that was
released when it started), with each arbiter keeping a refusal flop ``host_wait`` beside
``host_turn`` and the fills held by the AND of the two flops alone instead of by the host read's
request (6c616c2, 4b86747, d5f3aba). On run huf-5 the fill grants waited for that request, which
is decoded from the directory's lookup result in the same cycle, and the path crossed the die
twice (-3.574 ns at slow after repair). The gate patch (``flow/huf_edit.tcl``) selects each
fill's ``host_ahead`` flag by its bank number with 4:1 multiplexers, and grants the host read
from its request and the OR of the twelve flags.

A first layout of this rule (the patch of f8fe9fa, three repair passes, +0.089 ns at slow)
failed sign-off's equivalence check on 9 tag registers and 47 SRAM inputs of five banks. The
patch had gated the write decode's net with the ahead flag alone, and the base's drain grants,
enable and address logic share that net, so they differed wherever a bank was ahead without
the host read asking. The write enable now drops on ``host_first`` (the read asks and is ahead),
where none of them depends on the net, in the RTL patch and the gate patch alike (d5f3aba). With
that inverter every spare of an arbiter is taken, and the unused tie cells go with their nets
(c986ecd), since the detailed router refused a tie output alone on its net (DRT-0222).

.. image:: huf-6.png
   :width: 800

The cells that the stepping's ECO added, resized or moved against route-16's final database
are marked in magenta (``flow/eco_cells.tcl``, ``flow/layout_picture.py``): the arbiters beside
the SRAM channels, the directory in the middle band and the grant copy beside the fill engines.

The patch pass
--------------

::

   [INFO FLW-0970] Hit-under-fill patch: 141 cells added, 24 spare flops renamed, 120 spare gates
     taken, 35 pins tied, 27 cells removed; 165 cells count against the ECO limit.
   [INFO FLW-0980] ECO: 959 nets to route again, 560 of them on new guides.
   [INFO FLW-0984] ECO round 5: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 5: 0 nets over the antenna rule.
   [INFO FLW-0982] slow: setup WNS -10.311 ns TNS -434.577 ns, hold WNS 0.004 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 1.759 ns TNS 0.000 ns, hold WNS -0.114 ns TNS -2.002 ns

Before any repair, the worst path starts at a refusal flop and runs through its spare NAND2,
which drives 0.98 pF across the die to the grant copy at a slew of 9.2 ns::

   g_bank[9].u_bank/host_wait$_DFF_PN0_/Q                          3.384
   spare_bank9_2/Y (sg13g2_nand2_1, host_ahead_n, 5 loads, 0.982 pF)   9.284
   huf_read_ahead_0/Y (sg13g2_nand4_1, 0.203 pF)                  17.424
   huf_read_ahead/X, huf_rd_gnt_0/X, u_host_read/... look_req/D    20.180   required 9.869

The path now starts at a flop, so it is a matter of repeaters, not of logic depth. On huf-5 the
unrepaired patch's worst path began at the directory's result register.

The repair passes
-----------------

Each pass extracts the routes of the one before, repairs, and routes the nets it touched. The
first works on the worst endpoint only (``HUF_REPAIR_TNS = 0``), the other two on every
endpoint, all with a setup margin of 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Pass
     - Repairs
     - Estimate at slow
     - Routed, slow setup
     - Routed, fast hold
   * - 1
     - 98 buffers on 99 nets over the limits; 3 buffers and 5 sizes on the worst endpoint; 16
       hold buffers
     - +0.082 ns
     - -1.071 ns, 4.0 ns TNS
     - +0.029 ns
   * - 2
     - 6 buffers on 66 nets over the limits; 2 buffers and 4 sizes on 7 endpoints
     - +0.050 ns
     - -0.030 ns
     - +0.028 ns
   * - 3
     - 2 sizes on 2 endpoints, 11 nets routed again
     - +0.056 ns
     - +0.053 ns
     - +0.028 ns

Each pass's routes moved some nets away from its estimates, and each later pass had less to
mend: the first layout of the rule showed the same, with a reset branch and an ahead flag's
repeaters after the first pass and fill 1's bank number broadcast (which the patch's
multiplexers join) after the second. The ECO's extraction of the final layout::

   [INFO FLW-0982] slow: setup WNS 0.053 ns TNS 0.000 ns, hold WNS 0.174 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 2.510 ns TNS 0.000 ns, hold WNS 0.028 ns TNS 0.000 ns
   [INFO FLW-0970] ECO: sinks of clk from 2.264 to 2.917 ns, skew 0.653 ns.

``make huf`` at c986ecd ran the patch and the three repair passes in one go, in a build folder
holding a copy of route-16's.
Timing of the change
--------------------

Through the changed logic the slow corner meets 8.333 ns with the base's margins once the
flags' long nets carry repeaters. Sign-off's worst setup path of the stepping at slow
(``scripts/worst_paths.py``) is the host read's request into a refusal flop, +0.053 ns::

   u_directory/hr_res_entry[2]$_SDFF_PP1_/Q                 2.914
   u_host_read/_1395_/Y (bank number), rebuffer14541/X      6.541
   g_bank[7].u_bank decode, spare_bank7_4/Y (host_first)    8.163
   host_first_n, sram_write_n, sram_write (write decode)     8.978
   g_bank[7].u_bank/_329_/Y (base read grant), host_read_granted_n, host_read_granted
   spare_bank7_9/Y (O21AI, host_wait_next) -> host_wait/D    9.941

The base's read grant in the bank shares the write decode's net, which the patch gates with
``host_first``, so the refusal flop's next state waits for the gated decode. The fills' grants
from the ahead flags and the host read's grant from the flags' OR lie above it. The patched
synthesis alone was judged by ``signoff run --early`` (constraints, exceptions, SDC: passed),
which gives no slack, so the timing of the change was read on the routed layout only.

Sign-off
--------

``make signoff-huf SIGNOFF_ARGS=--record`` at 147d094 ran the whole sign-off of
``signoff/dpe_huf.toml`` on the final layout, with route-16's final database as the frozen
check's start, and renewed the stepping's rows of ``runs/signoff.csv``::

   SIGNOFF PASS dpe_huf: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_hit_latency_cycles=7 bench_sector_cycles=128 synth_cells=34201
     ... power_mw=46.241 period_ns=8.333 setup_slack_ns=0.053102 hold_slack_ns=0.028151
     timed_endpoints=28476 ... eco_cells=323

- ``frozen`` passed: 290 cells added, 13 moved and 20 resized (``eco_cells`` 323 of 400; 51
  removed and 1,468 nets routed again; antenna diodes and fill are not counted). Ports, pins,
  outline and clock tree are unchanged, and so is the placement outside the directory, the
  bank arbiters, the spares and four top-level buffers that legalization moved beside their
  old places (listed by name in ``signoff/dpe_huf.toml``).
- ``equiv`` proved the final netlist against the stepping's synthesis, and ``rtl`` the
  synthesis against the patched RTL.
- ``slack``: setup +0.053 ns at slow, +1.756 ns at typical and +2.486 ns at fast; hold +0.028 ns
  at fast, +0.079 ns at typical and +0.174 ns at slow. ``electrical``: no pin over a slew or
  capacitance limit.
- ``gatesim`` passed all 24 runs on both netlists, the ``ports`` run with power-up seed 3
  among them (the bench's stray-copy step now waits for its line to fill, b3a6274).
- ``bench`` passed its 16 items (``hit_latency_cycles`` 7, ``sector_cycles`` 128),
  ``coverage`` 99.8% of lines and 98.5% of branches, ``mutants`` 29 of 30 and 16 of 20 in
  control logic. The five survivors are the base's, each explained in the verification plan;
  the stepping's own survivor of huf-5 (the host write term of the grant copy's read-ahead) is
  gone with that term.
- ``drc`` (the kit's main rules), ``lvs``, ``antenna`` (no net), ``routing``, ``clocks`` (port
  skew 0.340 ns at slow, clock slew 139.1 ps at typical), ``ir`` (0.186% on ``VSS``, 0.143% on
  ``VDD``) and ``power`` (46.24 mW on the workload run at typical) passed.

The project's checks on the same layout with that run's extraction::

   reset_xcheck: PASS: 43 control outputs known at 121 clock edges from reset through 64 core
     cycles after it (the base's synthesized netlist and the stepping's final netlist)
   scan_flush: PASS: 9 chains of 689 690 689 690 689 690 689 690 54 flops (every flop of the
     final database, the 24 spare flops that became turn and refusal flags included) flush at
     exactly their database lengths in 1388 shifts
   clock_tree: func slow: 5529 sinks of clk (0 stopped), insertion delay 2.938 ns at
     g_bank[9].u_bank/rtag[0]$_DFF_PN0_/CLK, skew 0.657 ns
   clock_tree: func typ: ... insertion delay 1.987 ns ..., skew 0.520 ns
   clock_tree: func fast: ... insertion delay 1.442 ns ..., skew 0.430 ns
   clock_tree: PASS: func shift at slow, typ, fast within every limit
   layout_rules: PASS: routed utilization, TopMetal2 and wide top-metal spacing within every rule

``make views-huf`` then wrote the stepping's views from this layout and that extraction::

   slow: 303 arcs, clock to output 1.142 to 6.101 ns; clock tree clk 1.946 to 2.568 ns
   typ: 303 arcs, clock to output 0.724 to 3.992 ns; clock tree clk 1.290 to 1.781 ns
   fast: 303 arcs, clock to output 0.488 to 2.776 ns; clock tree clk 0.908 to 1.312 ns
   PASS: all 303 clock-to-output arcs are ordered slow > typ > fast

``signoff run signoff/dpe_huf.toml --release`` on the same layout, with its own ``--out``,
compared the figures with ``runs/signoff.csv`` as well::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpe_huf: 31 passed; not applicable: rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- Nothing failed on this layout. The first layout of the same rule failed ``equiv``, as
  described at the top, and was not kept.
- The stepping stands on route-16, not on route-17, which is the released ``dpe``: route-17's
  ``make signoff`` builds the stepping on its own database after ``dpe``'s half, and that half
  had not finished when this record was written.
- The stricter antenna deck was not run on this GDS, and the kit's extra and density DRC rules
  were not run, as for the base.
- The patched synthesis was not timed on its own (see Timing of the change).
