power-1: where release 1.0's power goes
========================================

The locked limits bound ``power_mw`` at 40 mW on both steppings: sign-off's power of the final
netlist with its extraction, on the bench's workload run at the typical corner, from 1,000 ns
(``[power]`` in ``signoff/dpe.toml``, unchanged since release 1.0). Release 1.0 read 44.96 mW on
``dpe`` and 45.97 mW on ``dpe_huf`` (run release-1). Release-1's build is gone, so the breakdown
below is that of the clean rebuild of 310cbed on a second machine (its sign-off report and
``power/instances.tsv``), whose layout is release 1.0's flow on a different clock tree (see run
repeat-1). Nothing in this record was run on release-1's own layout.

Sign-off, workload run at typical
---------------------------------

``dpe``, clean rebuild of 310cbed: 62.61 mW over 466,255 instances (fill and taps included).

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Clock
     - 45.33
   * - Sequential
     - 12.06
   * - Combinational
     - 4.39
   * - Macros
     - 0.84
   * - Total
     - 62.61

The per-instance file summed by instance-name family and cell, the largest families (the rebuild's
file lists 433):

.. list-table::
   :header-rows: 1

   * - Family
     - Cell
     - Count
     - mW
   * - ``eco_trim`` (ECO padding)
     - sg13g2_buf_16
     - 1,044
     - 11.37
   * - ``clkbuf_leaf_#_clk_regs`` (leaves)
     - sg13g2_buf_16
     - 333
     - 7.59
   * - ``trim`` (clock tree stage padding)
     - sg13g2_buf_16
     - 1,585
     - 6.29
   * - ``clkbuf_leaf#_#_clk_regs`` (leaves)
     - sg13g2_buf_16
     - 147
     - 3.71
   * - ``rdata[#]`` (SRAM capture registers)
     - sg13g2_sdfrbpq_1
     - 697
     - 3.15
   * - ``clkbuf_#_#__f_clk_regs`` (H-tree)
     - sg13g2_buf_16
     - 64
     - 3.12
   * - ``capture_leaf``
     - sg13g2_buf_16
     - 115
     - 2.81
   * - ``delaybuf_#_clk`` (tree builder's padding)
     - sg13g2_buf_16
     - 70
     - 1.95
   * - ``wire`` (ECO repeaters)
     - sg13g2_buf_8
     - 1,232
     - 1.64
   * - ``clkbuf_#_#_#_clk_regs`` (H-tree)
     - sg13g2_buf_16
     - 30
     - 1.52
   * - ``capture_middle``
     - sg13g2_buf_16
     - 25
     - 1.06
   * - ``clkload`` (tree builder's dummy loads)
     - sg13g2_buf_16
     - 56
     - 0.96
   * - ``u_macro`` (SRAMs)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 12
     - 0.84

Reading: 2,629 padding buffers of size 16 (``trim`` and ``eco_trim``) take 17.7 mW, the leaves
(all size 16) 11.3 mW, the builder's padding and dummy loads 2.9 mW. Every clock buffer was
``sg13g2_buf_16``, whose input pin alone is 17 fF against 3.7 fF for ``sg13g2_buf_4``. The
rebuild's padding came from a tree that set its latest sink 0.36 ns later than the same commit's
tree in run repeat-1 (62 ``trim`` buffers there, not 1,585), and its ECO padded again; release
1.0's own total was 17.65 mW lower. How release 1.0's 44.96 mW divides between the groups was
not read (its build is gone). The data path's own repeaters (``wire``, 1.6 mW) and the
registers' internal power (sequential, 12.1 mW) follow the clock.

Cuts, in order
--------------

1. The tree (specification, Clock tree; commit 680a4db): no padding buffers of size 16, the
   builder's padding and dummy loads taken out, leaves sized by load, padding only on early
   branches with delay cells. Judged first at the clock tree stage on global-route parasitics
   with OpenSTA at the typical corner and its default activity (every clock edge, data at 0.1),
   which is not the workload run, so the figures compare trees and not sign-off's total:

   .. list-table::
      :header-rows: 1

      * - Tree (same placement, 310cbed's)
        - Clock group (mW)
        - Latest sink (ns, slow)
        - Skew (ns, slow)
      * - 310cbed (run repeat-1's rebuild)
        - 33.5
        - 2.819
        - 0.625
      * - leaves sized, 0.10 ns slew and 0.03 ns delay allowance (trial on that tree)
        - 23.9
        - 2.774
        - 0.785 (before padding)
      * - leaves and the level above sized (trial on that tree)
        - 19.9
        - 2.704
        - 0.825 (before padding)
      * - every level sized, 0.12 ns and 0.05 ns (trial on that tree)
        - 14.8
        - 2.900
        - 1.198 (before padding)
      * - cts-trial-2 tree E: builder padding out, leaves sized, top-down padding
        - 25.9
        - 2.517
        - 0.620
      * - cts-trial-2 tree F (commit 8e3f0ec): as E, dummy loads out, padding repeated
        - 23.4
        - 2.453
        - 0.563

   The sized trees' skew before padding is what the padding then takes up. Sizing the level
   above the leaves saves another 4 mW but added 0.23 ns at the latest sink of tree D
   (run cts-trial-2), and every level sized broke the insertion budget, so only
   the leaves are sized.

2. Data-path buffers and sizes that slack does not need, and idle toggling: not started. The
   sign-off figures of a final layout with the new tree decide whether they are needed.

What is open
------------

- No final layout with the new tree has been through sign-off's power check yet (run route-18's
  ECO stopped); the 40 mW goal is judged only there, on both steppings.
- Sign-off's power check on run route-18's routed base without the ECO (``-D variant=base``,
  ``--only``, not a sign-off): 36.41 mW at typical on the workload run: clock 19.14 mW (45.33 on
  the clean rebuild of release 1.0), sequential 12.03, combinational 4.40, macros 0.84. The cut
  of the tree alone takes the base under the goal, before the ECO's additions.
- The before-and-after at sign-off for the tree cut, and the later cuts, are to be added to this
  record from those runs.
