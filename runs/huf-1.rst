huf-1: the hit-under-fill ECO on route-12's final database
===========================================================

Run huf-1 applied the stepping's gate patch (``flow/huf_edit.tcl``) to ``dpe``'s final
database of run route-12 with ``make huf`` in the flow variant ``huf``, the synthesis of the
patched RTL made incrementally (``scripts/huf_splice.py``, the register file's netlist equal
to the base's). It did not reach a layout before this release: the patch went in within the
frozen limits, but the routing of its nets did not converge in the time left, so ``dpe_huf``
has no GDS and has not been judged by sign-off.

The patch
---------

::

   [INFO FLW-0983] ECO: 0 nets over the antenna rule before the changes.
   [INFO FLW-0970] Hit-under-fill patch: 124 cells added, 12 spare flops renamed, 108 spare
     gates taken, 35 pins tied, 15 cells removed; 136 cells count against the ECO limit.

136 cells added (124 new cells and the 12 spare flops that became the banks' turn flags under
their synthesized names) stand against the limit of 400; the 108 spare gates that were taken
keep their places and sizes. No macro, pin or clock-tree cell is touched, and the turn flags
were clock sinks on existing leaves and links of the existing scan chains from the start. The
same script on the placed base proved equivalent to the stepping's synthesis in run
huf-patch-1.

Routing the patch
-----------------

The first attempt stopped in the finish step::

   [INFO FLW-0980] ECO: 581 touched nets, 581 of them on new guides.
   [INFO FLW-0981] ECO round 1: 899 nets routed again, 49017 keep their wires.
   Error: eco_finish.tcl, 32 ECO: the design has unrouted nets.

712 nets had neither wires nor guides. The base's final database keeps guides only on the nets
of its last routing round, and the ECO destroyed the touched nets' wires after the global
route, which had given guides to few of them. The ECO now destroys those wires before the
global route and stops if a touched net is left without guides (e0e8c5d), and the base's ECO
puts the saved guides back at its finish (bdface2).

The second attempt routed the 899 nets from new guides (the base's final database had none to
keep)::

   [INFO FLW-0980] ECO: 899 nets to route again, 899 of them on new guides.
   [INFO DRT-0199]   Number of violations = 32953.     (round 1, first pass)
   [INFO FLW-0984] ECO round 1: 23 violations on 28 nets.
   [INFO FLW-0984] ECO round 2: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 2: 57 nets over the antenna rule.
   [INFO FLW-0984] ECO round 3: 30 violations on 27 nets.
   [INFO FLW-0988] ECO round 4: 211 nets without saved guides take a new global route.
   [INFO DRT-0199]   Number of violations = 21837.     (round 4, first pass)

Round 2 had destroyed the wires of 75 nets that passed through a violation but had no saved
guides, so they were left unrouted; the rounds now give such nets a new global route (3732a8b),
which round 4 did for 211 nets. That global route ran without the SRAM keep-outs of the ECO's
first session, and its first pass came to 21,837 violations. The run was stopped there, in
round 4 of 6, since the time for its sign-off had run out. The repair pass on the patched
layout's own extraction was switched off for this run (``HUF_REPAIR=0``) to save time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - huf-1
   * - Cells added, moved or resized
     - 400
     - 136 added by the patch (routing did not end, so no repair was made)
   * - Nets routed again
     - n/a
     - 899 in round 1, up to 211 more in round 4
   * - Router violations
     - 0
     - 23, 0, 30 at the ends of rounds 1 to 3
   * - Antenna nets
     - 0
     - 57 after round 2

What failed or went unchecked
-----------------------------

No GDS, so neither sign-off, the frozen check, the views of the stepping, nor the timing of the
changed paths on its extraction was run. The next attempt should start from a base database
that holds its guides (the finish step now keeps them), so that the neighbours of the patch
are routed along their old routes, and give the later rounds' global route the SRAM keep-outs
of the first session.
