huf-2: the hit-under-fill ECO on route-13's final database
==========================================================

Run huf-2 is ``make huf`` inside route-13's ``make signoff``, started while ``dpe``'s sign-off
ran. It applies the stepping's gate patch (``flow/huf_edit.tcl``) to route-13's final
database in the flow variant ``huf``, routes the patch's nets in rounds, and then runs one
repair pass on the patched layout's own extraction with a setup margin of 0.05 ns.

The patch
---------

::

   [INFO FLW-0970] Hit-under-fill patch: 124 cells added, 12 spare flops renamed, 108 spare
     gates taken, 35 pins tied, 15 cells removed; 136 cells count against the ECO limit.
   [INFO FLW-0987] ECO: 324 more nets cross the 136 new or changed cells.
   [INFO FLW-0984] ECO round 1: 18 violations on 21 nets.
   [INFO FLW-0984] ECO round 2: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 2: 34 nets over the antenna rule.
   [INFO FLW-0990] ECO round 3: antenna diodes on 34 nets, routed again.

Unlike huf-1, the base database now keeps its guides, so the patch's neighbours were routed
along their old routes, and the first two rounds ended without a violation.
