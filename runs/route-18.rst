route-18: the new clock tree through routing and the ECO
========================================================

Run route-18 takes the placement database of run repeat-1's clean build of 310cbed (the same
file that a clean build of 8e3f0ec gives, by fingerprint) and runs ``make cts grt route eco``
of commit 8e3f0ec (the tree of run cts-trial-2, tree F), with the ECO of 34bb122 (its pass gate,
1% limit margin and delay-cell padding). ``NUM_CORES`` 8; the clock tree stage at 4 threads,
the detailed router and the ECO's router at 12. It is a trial of the tree to its budget, not a
release build: it did not start from an empty ``build/``.

Layout of the routed base before the ECO (``runs/route-18.png``, from ``make finish``'s GDS by
``flow/layout_picture.py``, no cells marked).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree (global-route parasitics, slow)
     - sinks 1.897 to 2.460 ns (skew 0.563 ns); 263 buf_4, 956 buf_8, 683 buf_16 in the tree;
       padding 2 delay cells and 32 buffers; setup -0.009 ns after the stage's repair
   * - Global route and its repairs
     - setup -0.03 ns at slow on the last repair's estimate, hold +0.10 ns; 185 antenna nets
       before the detailed route
   * - Detailed route
     - 0 violations, 7,127,490 um of wire, 384,354 vias (30 minutes); fingerprint ``5_route``:
       7,151,954 um routed (with the fill stage's wires), routing hash 3a33d8a3a20642b3
   * - Routed base, ECO's extraction (slow)
     - setup -0.156 ns (TNS -0.569 ns), hold +0.019 ns at fast; sinks 1.863 to 2.638 ns, skew
       0.775 ns; 35 nets with a pin within 1% of a slew or capacitance limit

The tree on the routed extraction
---------------------------------

Against the clock tree stage's global route, the routed extraction moved the 5,529 sinks by
+16 ps on average. One gated branch moved by +0.29 to +0.32 ns and set the latest sink:
``u_host_wr_skid``'s registers behind the gate ``u_host_wr_skid/_101_``, whose leaf
``clkbuf_leaf_6_clk`` stands in the north band and is fed from ``delaybuf_38_clk`` in the middle
band, across two bank rows through the west channel: 0.70 ns of wire at slow (1.327 to
2.023 ns). The six earliest registers (``u_fill1/word``, 1.863 ns) were already early at the
clock tree stage, where they share a node with later sinks and the padding cannot reach them.
Commit afbb11e then put a repeater in each band that such a wire crosses (FLW-0948); on the
same placement it made the routed tree worse (run route-19), and 90d040b took it out again.

ECO
---

The ECO's first pass (``make eco`` at 34bb122) repaired on the routed base's extraction: 35 nets
over the limits with the 1% margin got repeaters, setup and hold repaired to +0.085 ns and
+0.023 ns on its estimates, 772 cells new or changed, 1,432 nets to route again (251 on new
guides). Its detailed route then stopped at once::

   [ERROR DRT-0222] Pin clkbuf_6_41__f_clk_regs/X is not visited by any guide

``clknet_6_41__leaf_clk_regs`` is an H-tree branch net from which the pass had moved the
register ``u_drain1/done_valid`` to a leaf 99 um away (496 um from the branch buffer before). A
net whose pins changed keeps its old guides where they cover each pin's centre on Metal1 or
Metal2 (``dpe_pins_covered``); why the detailed router found no guide at the branch buffer's
output was not traced. The stage stopped with no routed database, as it should on a failure,
and the ECO has not been run again: no final database, GDS or sign-off of this tree exists.

Afterwards ``make finish`` wrote the routed base's own final database (no ECO), and sign-off
ran on it in part (``signoff run signoff/dpe.toml -D variant=base --only
power,clocks,slack,electrical,goals,parasitics``, 6 cores)::

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        41 of 42 items passed  (setup -0.156 ns at slow, 8 endpoints)
   OPEN  electrical   11 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   OPEN  goals        1 of 4 items passed    (the others need figures of checks not run)
   figures: power_mw=36.412 ... clock_power_mw=19.141 sequential_power_mw=12.031
            combinational_power_mw=4.399 macro_power_mw=0.841 clock_slew_ps=101.723
            clock_skew_ns=0.738 port_skew_ns=0.372

This is not a sign-off of a final layout: the ECO's repairs (repeaters, sizes, hold buffers and
padding) are missing, and setup and the limits are open. But it is sign-off's own workload power
of the new tree on a routed layout: 36.41 mW, under the goal of 40 mW, with the clock group at
19.14 mW against 45.33 mW on the clean rebuild of release 1.0 (sequential, combinational and
macro power within 0.1 mW of that rebuild's). The clock slew at typical is 101.7 ps (budget
140 ps).

What this run shows
-------------------

- Through the global route the build is the same as two clean clones' (fingerprints, run
  repeat-1).
- The routed extraction reads an insertion delay of 2.638 ns (budget 2.7 ns) and a skew of
  0.775 ns (budget 0.60 ns) at slow before the ECO: the tree misses its skew budget on routing
  by one gated branch behind a two-row crossing; repeating such crossings made it worse (run
  route-19).
- The ECO's DRT-0222 on a branch net whose register moved is open.
- Power: 36.41 mW on the routed base without the ECO (sign-off's power check), under 40 mW.
