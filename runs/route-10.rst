route-10: global-route parasitics fitted to sign-off's extraction
=================================================================

Route-4's placement (unchanged: a new ``make place`` of commit dd6ad43 wrote a byte-identical
``3_place.odb``), taken through the clock tree, the global route and its repairs, detailed
routing, fill and GDS with the flow of commit ee10b6e. What changed from run route-9: the
parasitics that the clock tree's balancing and the global route's repairs see, two rounds of
antenna diodes, and a last repair pass.

Why: correlation on route-9
---------------------------

On route-9's routed database, the global route's estimate with the platform's layer figures
read -0.19 ns of setup at slow (TNS -1.45 ns), and sign-off's extraction -1.61 ns (TNS
-260 ns). Net by net (36,000 nets over 2 fF), the extracted wire load at slow was 1.36 times the
estimate in sum, 0.70 times for nets under 10 fF and 1.5 times for nets over 0.1 pF, the ones
that set slew and the long paths. A fit of the extraction to the routed length on each layer
(``scripts/rc_fit.py``, 9,723 nets over 50 um) gave, at typical, 0.177, 0.179, 0.212 and
0.199 fF/um on Metal2 to Metal5 against the platform's 0.169, 0.183, 0.166 and 0.086, and about
0.44 ohm/um on each layer against the platform's 2.54, 1.54, 0.63 and 0.68; vias 20 ohm
against 2. Sign-off's slow extraction is the typical one times 1.12 and the fast one times 0.88
(the SPEF capacitance units). With these figures (``flow/rc.tcl``) the same database reads
-2.02 ns at the global route (TNS -476 ns): the nets over 0.3 pF are then within 0.1% of the
extraction in sum (nine in ten within -12% and +11%), those of 0.1 to 0.3 pF within 1%, and the
short nets are overestimated (0.59 times in sum), which leans to the safe side for setup.

``make rc-fit`` on route-10's own DEF and extraction (10,511 nets, into a scratch file; the flow
keeps route-9's fit) gave capacitances within 2% and resistances within 0.3% of route-9's fit on
every layer.

Clock tree
----------

Balanced on the fitted global-route parasitics: latest sink 3.076 ns, earliest 2.420 ns at slow
(route-9's tree on the platform's figures: 2.882 and skew 0.765 ns on placement parasitics).
After the tree's timing repair (placement parasitics): setup -0.039 ns at slow, hold +0.049 ns
at fast. Stage time 4 minutes 29 seconds.

Global route and repairs
------------------------

All on the fitted parasitics at slow (setup) and fast (hold):

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Antenna nets
   * - global route
     - no overflow, 3 min 12 s
     - -3.44 / -1,050.81
     - -0.14
     - not checked
   * - repair 1
     - 510 slew, 435 capacitance, 4 fanout misses: 745 buffers in 717 nets, 396 resized;
       timing: 143 buffers, 404 resized, 22 removed; 318 hold buffers (SRAM data inputs)
     - -0.27 / -4.61
     - -0.08
     -
   * - repair 2
     - 17 slew and 4 capacitance misses: 4 buffers; 14 hold buffers
     - -0.13 / -0.20
     - -0.03
     -
   * - antenna round 1
     - 2,635 diodes in three iterations; 16 nets left on the repair's routes
     - -0.21 / -0.72
     - -0.03
     - 16
   * - full global route
     - no overflow, 3 min 49 s
     - -0.52 / -20.33
     - +0.02
     - 345 (462 pins)
   * - antenna round 2
     - 1,412 diodes; 2 nets left on the repair's routes
     - -0.53 / -20.84
     - -0.03
     - 2
   * - full global route
     - no overflow (Metal2 32.0%, Metal3 48.9%, Metal4 18.1%, Metal5 36.9%), 3 min 56 s
     - -0.25 / -2.69
     - -0.02
     - 190 (251 pins)
   * - repair 3 (route-10a)
     - 47 slew, 73 capacitance and 314 fanout misses (the diodes count as loads): 1,145
       buffers in 428 nets, 10 resized; timing: 17 buffers, 68 resized; 5 hold buffers
     - -0.02 / -0.04
     - +0.05
     - not checked

A trial (not in the flow) took repair 3's database through one more full global route: setup
then read -1.42 ns (TNS -49.11 ns), hold -0.37 ns and 262 antenna nets. The full route moves
the repaired nets' wires far enough to undo the repair, so the last repair's incremental route
is kept.

Detailed route of route-10a (stopped)
-------------------------------------

On repair 3's database the detailed router (12 threads) stood at 79,688 violations after its
first pass, then 48,214, 40,127, 19,369, 14,333 and 12,554, about ten minutes a pass, and was
stopped at 11,343 during the seventh (route-9: 22,117 after the first and none after eleven).
Nearly all were shorts and spacing on Metal2 to Metal5, most of them along the SRAM edges in the
two vertical channels (after the fifth pass, 7,586 in the west channel and 3,412 in the east one of the
12,193 listed; route-9 after its fourth, 1,003 of 1,166). The channels held 1,689 buffers against
route-9's 1,005. Repair 3's repair_design had counted each diode as a load and split 314 nets
that sign-off does not judge over the fanout limit, since it leaves diodes out. The last
repair pass therefore repairs timing only (``DPE_GRT_REPAIR_DESIGN = 0``), and run route-10
took that pass on the second antenna round's routes again.

Route-10: last pass on timing only
----------------------------------

The second antenna round and its full global route, repeated on route-10a's first-round
database, gave the same figures (1,412 diodes; 190 nets over; setup -0.25 ns, TNS -2.69 ns).
The last pass then repaired timing only: 27 endpoints, 5 buffers, 11 cells resized, 17 pin
swaps and 5 hold buffers; setup -0.01 ns (TNS -0.01 ns) and hold +0.05 ns on the fitted
parasitics, and 189 nets over the antenna rule. Left for sign-off to judge: a few dozen slew
and 13 capacitance misses on the fitted parasitics (worst 0.44 pF on flip-flop outputs limited
to 0.30 pF), and fanout counts of up to 65 that are diodes.

Detailed route: no violations after 12 passes, in 55 minutes at 12 threads beside a sign-off
run (violations after each pass: 33,332, 15,680, 14,184, 1,385, 406, 112, 70, 17, 15, 15, 15,
0). ``check_antennas`` after routing: 192 nets (242 pins), against route-9's 316. 1,290 nets
that shared a name with an instance were renamed. The flow's own final report, on its
extraction: setup +0.26 ns worst slack (route-9: -1.02 ns), clk at 8.07 ns minimum period.
Layout: ``route-10.png``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` with commit 7e46c60's configuration
(the kit's extra DRC rules left out, as sign-off's release does above 10,000 cells): **SIGNOFF
OPEN**, 25 checks passed, among them drc (main rules, no marker), lvs, equiv, ir (0.16%), power
(48.3 mW), routing, gatesim, coverage and mutants; open, each in ``signoff/pending``:

- slack: setup -0.200 ns at slow in func, 6 of 12,277 endpoints and 0.727 ns in all (worst
  ``u_host_write/fsm[2]`` to ``u_directory/res_write``; route-9: -1.614 ns, 414 endpoints);
  recovery +0.413 ns and the path group +3.552 ns at slow (route-9: -0.558 and -0.550 ns); hold
  -0.037 ns at fast in func (``cmd_valid`` to the scan input of ``cmd_task[3]``) and -0.052 ns
  at fast in shift (40 endpoints, 1.401 ns in all, ``host_cmd_task[4]`` to ``cmd_task[4]``).
- electrical: 42 pins over slew and 28 over capacitance at slow (worst 3.317 ns against 2.507 on
  ``g_bank[4].u_bank/_588_/B``, 504.3 fF against 300 on ``g_bank[3].u_bank/rdata[51]``), 3 and
  11 at typical, 7 over capacitance at fast (route-9: 1,522 and 481 at slow).
- antenna: 192 nets (worst ratio 1,567.11 on Metal3, net13317).
- clocks: slew 200 ps against 150 ps at typical on 2 of 5,570 pins
  (``u_die_queue/u_die_req_skid/spare_valid`` and its neighbour); clock skew 0.637 ns.

Worst path of each group at each mode and corner: ``route-10-paths.txt``. The record is
``runs/signoff.csv``. The whole target took 20 minutes; its longest check, drc, 16.

The project's checks in the same ``make signoff``:

- ``reset_xcheck``: 43 control outputs known, synthesized and final netlists. Pass.
- ``scan_flush``: nine chains flush at their database lengths in 1,388 shifts on the final
  netlist. Pass.
- ``clock_tree`` on ``6_final.odb`` with the flow's extraction: insertion 2.845, 2.014 and
  1.536 ns, skew 0.643, 0.534 and 0.473 ns at slow, typical and fast, SRAM clock to capture
  registers 0.072 ns at most, least clock slew margin 0.028 ns. Pass. On ``4_cts.odb`` with
  placement estimates: skew 0.759 ns at slow, **over 0.7 ns**, so ``check-clock`` and the
  target fail.
- ``layout_rules``: 51.7% utilization at floorplan, 57.2% routed (55,688 cells of 907,022 um2).
  Pass.
- ``check_floorplan`` and its failing case, ``check-cases``: pass.

Timing ECO trials
-----------------

Eight trials of ``make eco`` on route-10, none of which reached a layout; each edit was undone
afterwards, so the committed ``route_eco.tcl`` is commit 9898cc1's:

- With sign-off's slow and fast parasitics read per corner (``read_spef -corner``) and
  ``repair_timing`` only, the repair read -0.20 ns of setup (TNS -0.73 ns) and -0.04 ns of hold,
  as sign-off did, and then stopped: with RSZ-0074 ("found route to 1 pins, expected 3", on an
  unchanged net) with the global route started incrementally on the routed database, also with
  the routing stage's layers set and with buffering left out of the move sequence; with a crash
  without that global route; with EST-0104 ("inconsistent parasitics state") over placement or
  global-route estimates.
- With the flow's own extraction (typical capacitance at every corner) the repair went through:
  no setup miss on those parasitics, 71 hold endpoints mended with 48 buffers, 96 nets touched.
  With the wires of the touched nets and of every net on an SRAM pin or a port removed (5,040
  nets), the detailed router stopped with DRT-1010 on SRAM clock nets (``capture_leaf_*``),
  which the committed script leaves out as clock nets. With those removed too (5,055 nets), the
  router's first pass climbed past 900,000 violations at 80% and the trial was stopped.

The kit's extra DRC rules on route-9
------------------------------------

While routing, run route-9's GDS went through sign-off's drc with the kit's extra rules (run
apart, ``--only drc``): the main rules and four extra parts wrote no marker, the wells-and-active
part ended after 3 hours 6 minutes with none, and the latch-up part had not ended after 4 hours
9 minutes when this was recorded. The whole ``make signoff SIGNOFF_ARGS=--record`` on route-9
without the extra rules ended with SIGNOFF OPEN (25 passed; antenna, slack, clocks and
electrical open); route-10's run replaced its record.
