huf-synth-1: synthesis and logic timing of the hit-under-fill stepping
======================================================================

``make huf-synth`` applied ``eco/dpe_huf_rtl.patch`` to a copy of the frozen RTL (commit
aa4ac26) and synthesized it with the flow's own configuration into the flow variant ``huf``.
For the comparison the base RTL was synthesized again with the same tools, and its
``1_2_yosys.v`` came out byte for byte equal to the one in the base flow variant. Both took
under a minute.

OpenSTA then timed both netlists at the slow corner, with the kit's
``sg13g2_stdcell_slow_1p08V_125C`` Liberty, the two SRAMs' ``slow_1p08V_125C`` views and
``constraints/dpe_flow.sdc``, so with the base's 0.25 ns setup uncertainty and 5% derate.
A synthesized netlist has no wires and ideal clocks, so these figures give the logic depth
of the changed paths, not their routed timing. The paths were picked like this::

    report_checks -path_delay max -to [get_pins {u_directory/ev_hit$_DFF_PN0_/D u_directory/pf_res_ready$_DFF_PN0_/D}]
    report_checks -path_delay max -to [get_pins {g_bank*/u_macro/A_WEN g_bank*/u_macro/A_REN g_bank*/u_macro/A_MEN g_bank*/u_macro/A_ADDR*}]
    report_checks -path_delay max -through [get_nets {wr_gnt[0]}]
    report_checks -path_delay max -from [get_pins -hierarchical *host_turn*/CLK]

Timing
------

Every changed path meets 8.333 ns with more than 4 ns to spare before wires. The hit itself
got slightly shorter, since the state flags dropped out of the qualification.

.. list-table::
   :header-rows: 1

   * - Paths (worst of the group)
     - Base arrival (ns)
     - Base slack (ns)
     - ``huf`` arrival (ns)
     - ``huf`` slack (ns)
   * - Directory hit (``ev_hit``, ``pf_res_ready``)
     - 2.874
     - 4.994
     - 2.837
     - 5.028
   * - Other lookup decisions (``res_*``, ``hr_res_entry``)
     - 2.861
     - 5.005
     - 2.875
     - 5.006
   * - Bank SRAM address and enables
     - 2.956
     - 4.392
     - 2.887
     - 4.458
   * - Bank SRAM write data
     - 2.203
     - 6.686
     - 1.939
     - 6.885
   * - Through the fill 0 grant of the grant copy
     - 2.855
     - 5.034
     - 3.453
     - 4.420
   * - Through the fill 1 grant
     - 2.224
     - 5.650
     - 3.457
     - 4.416
   * - Through the host read grant
     - 3.547
     - 4.320
     - 3.666
     - 4.202
   * - From the ``host_turn`` flops
     - n/a
     - n/a
     - 1.969
     - 5.898
   * - Into the ``host_turn`` flops
     - n/a
     - n/a
     - 2.740
     - 5.138
   * - Whole ``clk`` group (SRAM read into its capture register)
     - 6.739
     - 1.139
     - 6.739
     - 1.139

The decision still starts at the lookup address registers and ends at the result flops::

   Startpoint: u_host_read/look_req$_DFF_PN0_
   Endpoint: u_directory/pf_res_ready$_DFF_PN0_
   ...
      0.154    1.636 v u_directory/_14614_/X (sg13g2_xor2_1)
      0.236    1.873 ^ u_directory/_14620_/Y (sg13g2_nor4_1)
   ...
      0.093    2.837 ^ u_directory/_16548_/Y (sg13g2_a21oi_1)
               5.028   slack (MET)

The only path that grew is the fill grant. In the base the grant copy answers a fill from the
fill requests alone, and in ``huf`` it also waits for the host read's request::

   Startpoint: u_host_read/cur_valid$_DFF_PN0_
   Endpoint: u_fill0/u_skid/spare_valid$_DFF_PN0_
      0.970    1.645 ^ u_host_read/_1401_/Y (sg13g2_o21ai_1)
      0.386    2.031 ^ _198_/X (sg13g2_buf_16)
   ...
      0.094    3.453 ^ u_fill0/u_skid/spare_valid$_DFF_PN0_/D (sg13g2_dfrbpq_1)
               4.420   slack (MET)

A first version of the patch selected the bank write data by the grants, so the host read's
turn reached the 64-bit select too. That raised the write data path from 2.203 to 3.311 ns and
changed most cells of every bank. The write data now follow the writers' own order, which a
granted read leaves unused, and the path is back at 1.939 ns.

The whole design reads ``wns max -28.517`` (base) and ``-28.788`` (``huf``), in both on the
reset release from ``u_rst_sync`` across its unbuffered net of several thousand loads
(``19.385 ... u_rst_sync/_7_/Y (sg13g2_nand2_2)``). That net is buffered in placement, as in
every base run, and the change does not touch it.

Cells
-----

Counted with ``stat -liberty`` of Yosys on both netlists, each unit instance on its own cells.
"By type" adds up the change of every cell type's count, so a cell swapped for another type
counts twice. Units whose count of every type is equal are left out (31 of them).

.. list-table::
   :header-rows: 1

   * - Unit instance
     - Base cells
     - ``huf`` cells
     - Net change
     - Change by type
     - New flops
   * - ``dpe`` (grant copy and glue)
     - 193
     - 211
     - +18
     - 60
     - 0
   * - ``g_bank[0..11].u_bank``, each
     - 438 to 447
     - 427 to 442
     - -17 to +4
     - 70 to 149
     - 1
   * - ``u_directory``
     - 12,431
     - 12,005
     - -426
     - 1,530
     - 0
   * - ``u_regs``
     - 1,924
     - 1,949
     - +25
     - 215
     - 0
   * - ``u_fill0``, ``u_fill1``, each
     - 419
     - 385
     - -34
     - 170
     - 0
   * - ``u_read_return.u_select1``, ``u_select2``, each
     - 2,269
     - 2,460
     - +191
     - 607
     - 0
   * - ``u_drain0``, ``u_drain1``, ``u_host_read``, ``u_prefetch``, ``u_task_table``
     - 5,541
     - 5,530
     - -11
     - 257
     - 0
   * - Whole design
     - 34,131
     - 33,988
     - -143
     - 4,889
     - 12

The twelve new flops are the banks' ``host_turn``, one beside each arbiter, where two spare
flops stand. The directory gets none. The fill engines, the read return and the other units
in the last rows have no change in their RTL, yet they map to other cells. We take this to be
the mapper's dependence on the order of the cells it is given, which the new cells shift, and
not a change of function, but that was not checked. So resynthesis is no measure of the ECO,
which changes the routed netlist by hand. Counted from the patch instead, each arbiter needs
about ten cells (its flop, the turn's next state and five or six grant gates), the grant copy
about 25 (the 12-way select of the turn flags, the host write's bank compare and the changed
grants), the directory at most one change per entry (24) and ``u_regs`` a few for the two ID
bits. That is about 170 cells before timing repair, against the limit of 400.

Testbenches
-----------

``tests/unit/run.sh`` on the patched copy passes every bench except two, both only on the
``ID`` value, which is 0x44504532 in this stepping: ``tb_dpe_regs`` (62 checks of ``ID``
fail, 6,729 pass) and ``tb_dpe_smoke`` (its ``ID register`` check). ``tb_dpe_bank`` passes
unchanged, because each of its contested cases has the host write asking too, which keeps the
base order. No unit bench case contests a fill and a host read alone.

The stepping's own bench (``make huf-src`` with ``eco/dpe_huf_tb.patch`` of commit 9df93a4,
built with Verilator as the verification plan gives) passes all twelve runs of
``design_huf.json`` on this patch, 0 checks failed in each. The workload run prints
``FIGURE hit_latency_cycles 7`` and ``FIGURE sector_cycles 128``, and the run of the
stepping's tests (``collide+fill_stream+landed_hit+unlanded_read+alternation+fill_reset``,
85,718 checks) prints ``FIGURE sector_cycles 128`` over the sectors that streamed beside a
fill into their bank. The base bench, unpatched, fails on the patched RTL as it should: its
ID check, its rule that ``fill0_ready`` never falls and its rule that a read task is ready
only once its whole line has landed.

Not checked
-----------

Nothing here has wires. Two new dependencies cross the floorplan and will cost wire delay on
the routed database: the fill grants now wait for the host read's request from the middle
band, and the twelve ``host_turn`` flags travel from the bank channels to the grant copy. The
paths above leave over 4 ns for that. The hold side, the fast corner and the shift mode were
not timed.
