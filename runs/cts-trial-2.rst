cts-trial-2: a clock tree to a budget, judged at the clock tree stage
=====================================================================

The clock tree stage (``make cts``, ``flow/cts_post.tcl``) run on one placement with successive
versions of the tree's completion, each judged on the stage's own global route of the whole
design (the layer parasitics of ``flow/rc.tcl``, slow corner) and, where stated, with OpenSTA's
power report at the typical corner with its default activity (every clock edge; data at 0.1).
The placement is that of run repeat-1's clean rebuild of 310cbed, whose placement database is
the same file as release 1.0's flow gives (run repeat-1). Thread count 4, as the stage pins it.
Budget (specification, Clock tree): 2.7 ns of insertion delay and 0.60 ns of skew at slow on
the final extraction, so a window of 0.55 ns at this stage.

.. list-table::
   :header-rows: 1

   * - Tree
     - What changed
     - Latest sink (ns)
     - Earliest (ns)
     - Skew (ns)
     - Clock cells
   * - 310cbed
     - release 1.0's completion (run repeat-1)
     - 2.840
     - 2.196
     - 0.644
     - 2,034 sg13g2_buf_16 in the tree, 62 padding buffers of size 16
   * - A
     - input buffers beside the pin and at the channel's mouth
     - 2.824
     - 2.119
     - 0.705
     - no gain at the root (root input 0.422 ns against 0.286 with a sharper edge); dropped
   * - B
     - every clock buffer sized by slew alone (0.11 ns at its loads)
     - 6.078
     - 4.620
     - 1.458
     - 1,741 sg13g2_buf_4; a small buffer on a long branch wire meets the slew and not the
       delay; stopped
   * - C
     - leaves and the level above sized by slew and delay (0.10 ns, 0.03 ns more), padding of
       leaves with delay cells, gated leaves counted
     - 3.044
     - 2.316
     - 0.728
     - 443 buf_4, 1,309 buf_8, 150 buf_16; padding 6 delay cells, 255 buf_4; latest sink moved
       by sizing from 2.890 to 3.044 ns
   * - D
     - builder's single-load padding out (51 buffers), then as C, padding top-down from the root
     - 2.704
     - 1.659
     - 1.045
     - builder padding out gave 2.474 / 1.555 ns; sizing two levels took the latest to 2.701;
       padding left two registers at 1.647 ns on a leaf whose other loads were clock gates
   * - E
     - leaves only sized (capture branches kept), padding with a 0.06 ns margin below the
       latest, early registers beside a node's children moved behind their own padding
     - 2.517
     - 1.897
     - 0.620
     - 225 buf_4, 992 buf_8, 685 buf_16 in the tree; padding 3 delay cells and 23 buffers;
       clock group 25.9 mW against 33.5 mW for 310cbed's tree; six registers of
       ``u_directory`` at 1.897 ns, short of the window after one round of padding
   * - F
     - E with the padding run again on the new arrivals (up to three rounds) and the builder's
       485 dummy loads removed: commit 8e3f0ec (680a4db stopped on a dummy load without an X
       pin)
     - 2.460
     - 1.897
     - 0.563
     - 263 buf_4, 956 buf_8, 683 buf_16 in the tree; padding 2 delay cells and 32 buffers (12
       of them the builder's multi-load buffers of size 16, kept); clock group 23.4 mW at
       typical against 33.5 mW for 310cbed's tree; the second round of padding found nothing
       it could pad: the six earliest registers (``u_fill1/word``, 1.890 ns) share a node with
       later ones

Tree D's analysis (the latest path on the global route): port to the first H-tree buffer
0.53 ns, a padding pair of 0.44 ns (estimated 0.40 ns) ahead of an H-tree buffer that also led
to the latest sink, then the long branch to bank 6's capture branch, whose middle and leaf
buffers had been sized down to sg13g2_buf_4 (0.26 and 0.25 ns). Hence E's changes: capture
branches keep their buffers, and padding keeps 0.06 ns below the latest sink.

The input buffers of tree A: the port's driver (sg13g2_buf_8 in the SDC) drives 1.4 mm to the
root with a slew of 0.39 ns at its input, the root then sharpens it; two buffers on the way
give the same arrival at the root's output, since the wire is the same.

Tree F, commit 8e3f0ec
----------------------

Stage log (``4_1_cts.log`` of run route-18, which continues from it)::

   [INFO FLW-0947] 485 dummy loads of the tree builder removed.
   [INFO FLW-0959] 51 padding buffers of the tree builder removed, latest sink at 2.438 ns, earliest at 1.512 ns.
   [INFO FLW-0944] Clock buffers sized by load (slew at most 0.100 ns at slow, 0.030 ns more delay):
                   {level 0 sg13g2_buf_8} 966 {level 0 sg13g2_buf_4} 266 {level 0 sg13g2_buf_16} 6.
   [INFO FLW-0957] Padding round 1: 6 early branches padded by 2 delay cells and 7 buffers, latest sink at 2.467 ns.
   [INFO FLW-0957] Padding round 2: 0 early branches padded by 0 delay cells and 0 buffers, latest sink at 2.460 ns.
   [INFO FLW-0962] Clock sinks on global-route parasitics: latest 2.460 ns, earliest 1.897 ns.
   [INFO FLW-0954] slow setup: WNS -0.009 ns, TNS -0.02 ns; hold: WNS 0.095 ns, TNS 0.00 ns
   [INFO FLW-0954] fast setup: WNS 1.207 ns, TNS 0.00 ns; hold: WNS 0.050 ns, TNS 0.00 ns

A separate global route of the stage's database with the typical corner loaded read sinks from
1.890 to 2.453 ns at slow and the clock group at 23.4 mW at typical (sequential 29.7 mW,
combinational 22.1 mW, macros 13.3 mW, all with OpenSTA's default activity, not the workload).
The skew at this stage (0.563 ns) is over the 0.55 ns window by 13 ps and leaves 37 ps of the
0.60 ns budget for the extraction; the insertion delay leaves 0.24 ns.
