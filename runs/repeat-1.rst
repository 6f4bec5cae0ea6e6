repeat-1: where two builds of release 1.0 part, and why
=======================================================

Release 1.0 (run release-1) was built twice on one machine with the same final databases
(route-17 and release-1, equal SHA-1). A clean ``make signoff`` of 310cbed, release 1.0's tree
with its records, on a second machine of the same kind (15 cores, 47 GB) did not rebuild it:
SIGNOFF FAIL on both steppings, insertion delay 3.846 ns and skew 1.379 ns at slow, 62.61 mW.
Release-1's own logs are gone with its build folder, so a third clean build of 310cbed was made
in this run, through the clock tree stage, in a clean clone with ``build/`` empty (``make cts``,
``NUM_CORES`` 8, the clock tree stage at its pinned 4 threads), and its logs were compared with
the second machine's, stage by stage.

Stage by stage
--------------

The flow's logs end with the SHA-1 of the stage's database (``genElapsedTime.py``). With paths
and times taken out, every log through placement is the same text, and every database the same
file:

.. list-table::
   :header-rows: 1

   * - Stage
     - This build (SHA-1, first 20)
     - Second machine
   * - 1_2_yosys (log)
     - same text
     - same text
   * - 2_1_floorplan
     - ff70d42141a3ae154582
     - ff70d42141a3ae154582
   * - 2_2_floorplan_macro
     - 814e75ddffe670848a90
     - 814e75ddffe670848a90
   * - 2_3_floorplan_tapcell
     - d9c2a4f8510da92abbe7
     - d9c2a4f8510da92abbe7
   * - 2_4_floorplan_pdn
     - 05a5b5f40f4e69d8048e
     - 05a5b5f40f4e69d8048e
   * - 3_1_place_gp_skip_io
     - ec271cb4be8761e27a2a
     - ec271cb4be8761e27a2a
   * - 3_2_place_iop
     - ab098f1a9ec2c5a0553c
     - ab098f1a9ec2c5a0553c
   * - 3_3_place_gp
     - 9fe45ac1d2701b78746d
     - 9fe45ac1d2701b78746d
   * - 3_4_place_resized
     - be13606ad2f5d8603f7a
     - be13606ad2f5d8603f7a
   * - 3_5_place_dp
     - bf2ecec45f21a569e761
     - bf2ecec45f21a569e761
   * - 3_place_timing (log)
     - same text
     - same text
   * - 4_1_cts
     - 08a208adc2ff129b9bfb
     - f357655c694ba71af620

The first stage that differs is the clock tree stage, and its log's first differing line is the
first of the SRAM capture branches (FLW-0952): bank 0's branch hangs from
``clknet_4_2_0_clk_regs`` here and from ``clknet_4_0_0_clk_regs`` on the second machine, and
seven of the thirteen branches differ the same way. From there the trees part:

.. list-table::
   :header-rows: 1

   * - At the clock tree stage (global route, slow)
     - This build
     - Second machine
   * - Latest sink before the early leaves were padded
     - 2.825 ns
     - 3.200 ns
   * - Early leaves padded, buffers
     - 57, 62
     - 839, 1,585
   * - Sinks after padding
     - 2.196 to 2.840 ns
     - 2.310 to 3.201 ns

Cause
-----

The stage picks each capture branch's attachment net as the leaf that holds most of the SRAM's
capture registers, and orders the branch's pins along the SRAM's edge; both depend on the order
of the register list, and ties are common (64 registers over nine leaves). That list came from
``lsort -unique`` over database object handles (``flow/cts_post.tcl``), which sorts the handles'
strings, that is, the objects' memory addresses. Those differ from one run and one machine to the
next. Nothing else in the comparison differs: the thread counts are pinned, the inputs are the
same files, and placement gave the same database on both machines.

The tree then made the difference large. Its early-leaf padding counted only a leaf's own
registers: a leaf that also fed a clock gate was padded for its registers, and the gate's whole
subtree, already the latest, came later still. On this build the latest sink sat behind three
such padding buffers and five of the tree builder's own (``u_regs/_3254_``'s branch); on the
second machine 1,585 size-16 buffers followed, and the ECO added 1,044 more.

Fixes (commit 680a4db)
----------------------

- Objects are sorted by name, ties broken by name, in the clock tree stage and in the
  stepping's patch search (``flow/huf_edit.tcl``, the same pattern).
- The tree is built to a budget (specification, Clock tree; run cts-trial-2): the builder's
  padding goes, leaves are sized by load, and padding goes top-down, never on the latest path;
  the ECO pads only leaves that feed no gate or buffer, with delay cells, beside the leaf.
- Each stage target and each ECO pass prints a fingerprint of its database into its log and
  ``build/dpe/fingerprints.txt`` (``flow/fingerprint.py``): instances, standard cells, nets,
  routed wire length, and hashes of the placement and routing that do not depend on the order of
  the database's objects or on the file's bytes.

Two builds of 8e3f0ec
---------------------

Two clean clones of 8e3f0ec (680a4db with the clock tree stage's fix for dummy loads) in
different folders, each with ``build/`` empty, ran ``make cts`` side by side (``NUM_CORES`` 8,
the stage at 4 threads). Their fingerprints (``build/dpe/fingerprints.txt``) are equal at every
stage, and equal to those of run route-18, which took this build's placement database and ran
the clock tree stage of the same commit:

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Nets
     - Placement hash
     - Both clones
   * - 1_synth
     - 34,144
     - 35,276
     - 1b4a02b9c16d86a9
     - equal
   * - 2_floorplan
     - 38,791
     - 39,733
     - f119ac75bad0d6f9
     - equal
   * - 3_place
     - 44,535
     - 45,509
     - a89bcc82b88161ea
     - equal (and equal to this run's build of 310cbed)
   * - 4_cts
     - 47,208
     - 48,182
     - 48c0d9969d40913c
     - equal; the databases' SHA-1 too (0c68c4159a25607d7309), also route-18's

Not shown yet: two builds on different machines after the fix, and builds past the clock tree
stage. The global route, the detailed router and the ECO's router run at pinned thread counts
(4, 12 and 12), and release 1.0's two builds on one machine gave equal databases through the
ECO; the fingerprints of a later release build will show whether that holds on another
machine.
