route-4: placement spread over the regions, through detailed routing
=====================================================================

The frozen RTL (commit aa4ac26) with the flow of commit 08f8b9a: the task SRAM in the directory's
placement group and a placement density of 0.48 (run route-3). Synthesis was taken over from run
route-2, since neither the RTL nor the synthesis script changed. Thread counts as committed: 3 for
placement (whose result does not depend on them), 4 for the clock tree, 12 for detailed routing.

Placement
---------

.. image:: route-4-placement.png

Colours as in run route-2. Each unit now covers its region: the directory reaches the east edge
of the middle band, and the south band holds the fill and drain engines from the west edge to
x 2,150 um. The densest 60 um bin of the placed design is 62% full (99% in run route-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-4
   * - Placement setup WNS / TNS, slow corner, ideal clocks
     - -0.476 / -3.06 ns
     - -0.047 / -0.21 ns
   * - Utilization, placed (cells and macros over the core)
     - 52.8%
     - 52.9%
   * - After the clock tree's repair: setup WNS, slow
     - -0.137 ns
     - 0.000 ns
   * - After the clock tree's repair: hold WNS, fast
     - +0.048 ns
     - +0.050 ns
   * - Hold buffers
     - 539
     - 637

Clock tree
----------

``make check-clock`` on the clock-tree database, parasitics estimated from placement, fails:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - slow
     - typical
     - fast
   * - Insertion delay
     - 3.0 ns
     - 3.112 ns
     - 2.340 ns
     - 1.901 ns
   * - Skew over all 5,529 sinks
     - 0.7 ns
     - 0.814 ns
     - 0.715 ns
     - 0.655 ns
   * - SRAM clock to its capture registers
     - 0.2 ns
     - 0.042 ns
     - 0.034 ns
     - 0.035 ns

With the units spread, the register tree's leaves carry longer wires, the tree builder padded the
register tree's root with five delay buffers (0.72 ns at slow) to match the gated branches, and
333 early leaves needed 401 trim buffers (20 and 22 in run route-2). The latest sink,
``u_directory/tag[538]``, sits below a clock gate whose branch carries seven of the tree builder's
delay buffers; the earliest, ``u_host_read/flight1_last``, is on a leaf of the sixth level of the
register tree, which the trim step could delay by two buffers only.

A trial on the same placement (clock tree stage only, not committed, no global route kept) took
padding buffers out of late subtrees, let the trim step add up to four buffers, and delayed each
SRAM's capture branch as a whole ahead of its root. Skew came to 0.667 ns at slow, and insertion
to 3.093 ns. Only 28 of the 5,529 sinks arrived after 2.95 ns there, on a few leaves of the
directory and task table: the latest three (``u_directory/res_line``) hang from a second-level
leaf buffer that sits about 630 um from its driver and 400 um from its loads, and the register
tree's root carries the 0.72 ns of padding that matches it to the gated branches. Those few
leaves, not the whole tree, set the insertion delay. The clock tree is open.

``scripts/scan_flush`` on the clock-tree database flushes all nine chains (eight of 689 or 690
flops on ``clk``, 54 on ``fw_clk``) at their database lengths in 1,388 shifts. It first failed to
compile there, since the netlist it wrote kept the clock tree's net names, which equal their
buffers' names; it now renames them in its own session, as the flow does after routing.

Global route
------------

The global route converged without overflow on any layer in 4 minutes 45 seconds (12 minutes 38
seconds and 33 tiles over in run route-2)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          741158        234254           31.61%             0 /  0 /  0
    Metal3          601390        293851           48.86%             0 /  0 /  0
    Metal4          874984        158676           18.13%             0 /  0 /  0
    Metal5          803245        291909           36.34%             0 /  0 /  0

.. image:: route-4-congestion.png

The picture is ``make congestion``'s ten-round trial route on the placed database (26 tiles over
after ten rounds, none between the SRAMs); the stage's own route ends with none at all. Two repair
passes on global-route parasitics took setup from -1.05 ns to -0.05 ns (TNS -0.05 ns) and hold to
-0.07 ns; 116 buffers went into 73 nets for slew and capacitance in the first pass. Seven misses
remained: six bank arbiter inputs on one broadcast net (``net10223``, a ``sg13g2_buf_2`` in the
south band driving six arbiters in rows C and D) at up to 3.61 ns of slew against 2.51 ns, and one
fanout buffer at 0.67 pF against 0.60 pF.

Detailed routing
----------------

At 12 threads, with fill placed ahead of it, the router's first pass took 10 minutes and ended at
52,726 violations (155,487 after 48 minutes in run route-3). It reached none after 22 passes:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations at the end of each
   * - 0 to 5
     - 52,726; 25,528; 22,688; 5,542; 2,517; 1,705
   * - 6 to 11
     - 1,151; 966; 873; 628; 398; 191
   * - 12 to 17
     - 141; 94; 46; 24; 24; 24
   * - 18 to 21
     - 13; 11; 11; 0

From the tenth pass on, nearly all that was left lay in one 50 um square where the west vertical
channel meets the south-east corner of bank 6 (x 800 to 850 um, y 1,100 to 1,150 um; 81 of 87
shorts after pass 13, from the router's report of that pass). The nets there are host read data
ports, host write beats and write buses that enter the channel from the middle band, where the
host engines' region reaches into the channel's mouth (it ends at x 849 um, the channel spans
x 809 to 977 um). Those passes ran on one thread, 2 to 4 minutes each, and took most of the
2 hours 4 minutes. Keeping cells off the channel mouths is the change this points to.

The flow's antenna repair then found 598 violations, inserted diodes, and stopped in legalization
(DPL-0036): fill had been placed ahead of routing, so the rows held no room for the diodes.
Nothing was written, and the routed result was lost. Commit 8bf4d37 writes the routed database
first and takes the fill out for antenna repair (``flow/route_post.tcl``); the detailed route is
to be repeated with it.

Not done in this run: antenna repair, GDS, the sign-off run, power and IR drop, and the clock
figures on extracted parasitics.

Sign-off checks before routing
------------------------------

On the repaired global-route database (nets renamed as ``route_post.tcl`` does), a scratch
configuration equal to ``signoff/dpe.toml`` but for its files ran the checks that need no routed
wires: ``size`` (31,969 logic cells, buffers and ties aside, against 96,000 at most), ``placement``, ``structure`` (7 of 7),
``grid`` (7 of 7), ``crossings`` (9 of 9), ``equiv`` (6 of 6), ``macros`` (11 of 11),
``gatesim`` (24 of 24) and ``rtl`` (7 of 7; 76 of 20,642 compare points rest on 20,000 random
cycles) all passed, in 5 minutes at 6 threads.
