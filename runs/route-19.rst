route-19: repeaters on two-row clock crossings, routed
======================================================

Run route-19 is run route-18 with one change at the clock tree stage (commit afbb11e): a clock
wire whose loads lie two bands from its driver gets a sg13g2_buf_16 in each band between, at
the channel nearest its loads (FLW-0948). Same placement database (run repeat-1's), same thread
counts, ``make cts grt route`` at low priority; no ECO.

At the clock tree stage it repeated five wires (``clknet_3_1_0_clk``, ``clknet_3_2_0_clk``,
``clknet_6_2__leaf_clk_regs``, ``delaynet_38_clk``, ``delaynet_54_clk``, all through the west
channel) and read sinks from 1.907 to 2.483 ns at slow on the global route (tree F: 1.897 to
2.460 ns). The detailed route ended with no violation (7,134,557 um routed).

The routed database was extracted with the kit's OpenRCX rules, the slow corner's capacitance
scaled by 1.12 as the ECO's extraction does (a script outside the flow, on this run's folder),
and its clock arrivals at slow read against route-18's from the ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - Routed extraction, slow
     - route-18 (tree F)
     - route-19 (crossings repeated)
   * - Earliest sink
     - 1.863 ns (``u_fill1/word[2]``)
     - 1.929 ns (``g_bank[0].u_bank/issued_tag[2]``)
   * - Latest sink
     - 2.638 ns (``u_host_wr_skid/spare_data[2]``)
     - 2.930 ns (``u_desc_intake/u_skid/spare_data[3]``)
   * - Skew
     - 0.775 ns
     - 1.001 ns
   * - 99th percentile
     - 2.578 ns
     - 2.915 ns
   * - Worst register clock slew
     - 0.134 ns
     - 0.120 ns

The repeaters took the late gated branch's wire apart, but the tree as a whole came later: one
per cent of the sinks now arrive after 2.9 ns, behind ``u_desc_intake``'s skid branch, and the
change broke the insertion-delay budget of 2.7 ns. Why that branch moved by about 0.3 ns was not
traced. Commit 90d040b takes the repeaters out again; the two-row crossing of route-18 stays
open.
