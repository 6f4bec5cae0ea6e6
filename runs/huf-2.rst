huf-2: the hit-under-fill ECO on route-13's final database
==========================================================

Run huf-2 is ``make huf`` inside route-13's ``make signoff``, started while ``dpe``'s sign-off
ran. It applied the stepping's gate patch (``flow/huf_edit.tcl``) to route-13's final
database in the flow variant ``huf`` and routed the patch's nets in rounds. The repair pass on
the patched layout's own extraction, which ``make huf`` runs next, was stopped at its start
for lack of time, and the layout was finished from the patch pass alone, as ``HUF_REPAIR=0``
does (extraction, fill, GDS). ``dpe_huf`` is therefore judged without the repairs that its
patch needs, and its timing fails by far.

The patch and its routing
-------------------------

::

   [INFO FLW-0970] Hit-under-fill patch: 124 cells added, 12 spare flops renamed, 108 spare
     gates taken, 35 pins tied, 15 cells removed; 136 cells count against the ECO limit.
   [INFO FLW-0987] ECO: 324 more nets cross the 136 new or changed cells.
   [INFO FLW-0984] ECO round 1: 18 violations on 21 nets.
   [INFO FLW-0984] ECO round 2: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 2: 34 nets over the antenna rule.
   [INFO FLW-0984] ECO round 3: 12 violations on 10 nets.
   [INFO FLW-0984] ECO round 4: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 4: 5 nets over the antenna rule.
   [INFO FLW-0984] ECO round 5: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 5: 1 nets over the antenna rule.
   [INFO FLW-0984] ECO round 6: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 6: 1 nets over the antenna rule.

Unlike huf-1, the base database now keeps its guides, so the patch's neighbours were routed
along their old routes and no round needed a new global route. Every round ended without a
router violation from round 4 on, but one net stayed over the antenna rule after the last
round's diodes.

Timing without the repair pass
------------------------------

The ECO's extraction of the finished layout read -23.5 ns of setup at slow. The patch maps
some of its new signals onto spare gates beside one bank, and they reach every bank. The worst
path runs through ``spare_bank10_4``, a ``sg13g2_nor2_1`` that now drives 15 loads and
1.073 pF, with a slew of 13.7 ns::

   15    1.073   13.723    8.880   16.787 ^ spare_bank10_4/Y (sg13g2_nor2_1)
    2    0.324    5.594   12.138   28.925 v huf_read_ahead_8/Y (sg13g2_nor4_1)
   ...
                                   -23.496   slack (VIOLATED)

These are exactly the nets that the repair pass exists for: its ``repair_design`` buffers them
and its setup repair sizes the gates, before the changed nets are routed again.

.. image:: huf-2.png
   :width: 800

The cells that the ECO added are marked in magenta (``flow/eco_cells.tcl`` against route-13's
final database, ``flow/layout_picture.py``).

Cells against the limit
-----------------------

Sign-off's frozen check counts 136 cells added, none moved or resized, 27 removed and 1,007
nets routed again, so the goal ``eco_cells`` (added, moved and resized together) reads 136
against 400. ``flow/eco_cells.tcl`` lists 213 added: the patch's 124 new cells (108 of them
``sg13g2_mux2_1``), the 12 spare flops under their new names, and 77 antenna diodes from the
rounds, which sign-off does not count. The 27 removed are the 15 cells that the patch takes
out and the spare flops' old names.

Sign-off
--------

Sign-off ran in two parts on the finished layout, with its own ``--out`` each: the layout,
timing and equivalence groups (``--only`` 23 groups, ``build/signoff/dpe_huf``), and DRC with
LVS beside them (``build/signoff/dpe_huf_drc``). The bench, coverage, mutants, gatesim and rtl
groups were not run here; CI runs bench, coverage and mutants on the patched RTL (run ci-8).

::

   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   1 of 19 items passed
           fail slew/func/slow_1p08V_125C: 708 pins over; worst huf_read_ahead_8/C 14.41 ns
   FAIL  slack        37 of 42 items passed
           fail setup/func/slow_1p08V_125C: -23.496 ns (at least 0), ...; 203 of 12289 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.002809 ns (at least 0), u_host_write/bank_data[54]
             to g_bank[6].u_sram/u_macro/A_DIN[54]; 2 of 12279 endpoints miss
   FAIL  frozen       6 of 7 items passed
           fail listed: 3 frozen.except names that match no change: ANTENNA_*, antenna_*, FILLER_*
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: g_bank[9].sram_addr[5] on Metal3 at
             g_bank[9].u_sram/u_macro/A_ADDR[5] (ratio 1739.18, at most 200.00)
   PASS  routing, grid, macros, power, clocks, corners, crossings, structure, sdc, constrained

DRC and LVS, in the run of their own, both passed::

   PASS  drc          3 of 3 items passed, 1681 s
   PASS  lvs          11 of 11 items passed, 2246 s

The patched netlist is proved equivalent to the stepping's synthesis, and the clock tree,
pins, ports, outline and placement outside the directory and the bank arbiters are unchanged.
``frozen`` failed only because the configuration excepted diodes and filler cells, which this
run left in place, and the check refuses a name that matches no change. Those names have gone
from ``signoff/dpe_huf.toml``, and ``signoff run --only frozen,goals`` with it then passed
(7 of 7 items, ``eco_cells=136``; the other goals read figures of groups that this run left
out). The timing and electrical misses are the unrepaired patch nets
described above. The antenna net is the one that the last round's diode did not mend, on an
SRAM address pin.

The project's checks on the finished layout, with sign-off's extraction of it, passed the scan
flush (nine chains in 1,388 shifts, the spare flops that became the banks' turn flags
included), the four-state reset (43 control outputs known on the final netlist; the
synthesized netlist that the check also read was the base's, not the stepping's) and the
layout rules (56.6% routed). The clock check failed::

   clock_tree: func slow: 5529 sinks of clk (0 stopped), insertion delay 2.976 ns at
     g_bank[9].u_bank/rtag[0]$_DFF_PN0_/CLK, skew 0.774 ns
   clock_tree: func slow: OVER: skew 0.774 ns over 0.7 ns

The clock tree's cells, places and sinks are unchanged (sign-off's frozen check), so the 89 ps
that the latest sink lost against route-13 come from wires: the rounds route again every net
in a router violation, and clock nets beside the patch, such as ``capture_root_8_net``, were
among them. This was not traced further.

What failed or went unchecked
-----------------------------

- The repair pass of ``make huf`` was not run, and the setup, slew, capacitance and fanout
  misses above are its work.
- One net stays over the antenna rule after the sixth and last round.
- Sign-off's bench, coverage, mutants, gatesim and rtl groups did not run on this layout.
- The stepping's views were not written.
