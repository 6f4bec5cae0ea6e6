huf-3 and huf-4: the stepping's repair pass, and a patch placed by its pins
===========================================================================

Two runs of the stepping's ECO that were stopped before their layout was finished. They decided
the patch's placement (427d900) and the bound on the repair pass's setup work (f4a81c5), which
run huf-5 then used.

huf-3: the repair pass on huf-2's patch
---------------------------------------

Run huf-3 ran the repair pass of ``make huf`` (scripts of 39cc487, 6 threads) on huf-2's patched
layout, which huf-2 had finished without it. Its repairs alone passed the ECO limit::

   [INFO FLW-0997] ECO: 763 pins over the slew or capacitance limit.
   [INFO FLW-0995] ECO: 211 nets over the slew or capacitance limit on the extraction.
   [INFO RSZ-0037] Found 186 long wires.
   [INFO RSZ-0038] Inserted 410 buffers in 211 nets.
   [INFO RSZ-0040] Inserted 107 buffers.
   [INFO RSZ-0051] Resized 246 instances: 245 up, 1 up match, 0 down, 0 VT
   [INFO FLW-0982] slow: setup WNS -1.199 ns TNS -19.097 ns, hold WNS 0.262 ns TNS 0.000 ns
   [INFO FLW-0987] ECO: 1274 more nets cross the 717 new or changed cells.

717 cells new or changed, with the patch's 136, against a limit of 400. The run was stopped in
its first routing round. The cause lay in the patch's placement and connections, read on
huf-2's database:

- Each bank's nine address multiplexers went to the middle of their drivers, since the placement
  of a new cell left out macro pins, and the SRAM's address pins, their only loads, were not
  counted: bank 10's multiplexers sat at (1,132, 1,104) um and its SRAM's pins at y = 1,523 um.
- Their read address came from the root of its buffer tree, ``rd_addr[0..8]``, driven by an
  ``inv_1`` beside the host read engine, for all twelve banks.
- Each bank's ``host_first`` ran from the arbiter's spare ``nor2_1`` to a read-ahead gate that
  was placed by its loads at the far side of the die (``spare_bank10_4`` at (1,332, 1,501) um,
  ``huf_read_ahead_8`` at (618, 454) um).

Commit 427d900 places each new cell at the middle of its loads' pins, macro pins included, takes
each multiplexer's read address from the branch of the tree that already reaches its own bank's
logic, ORs the banks by SRAM column with the column gates between their arbiters and the grants,
and gives the gates that cross the die the stronger size of their kind. Applied to route-13's
final database (``scripts/huf_apply.tcl``), the half-perimeter of the patch's nets fell from
210,728 um over 267 nets to 79,952 um over 300, most of that the base's own read-address
branches; the longest ``host_first`` from 2,722 um to 634 um.

huf-4: the placed patch on route-14
-----------------------------------

Run huf-4 is ``make huf`` inside ``make signoff`` at 427d900 on route-14's final database (10
threads). The patch pass routed to no violation and no antenna net in six rounds, and its
extraction read half of huf-2's setup miss::

   [INFO FLW-0970] Hit-under-fill patch: 124 cells added, 12 spare flops renamed, 108 spare gates
     taken, 35 pins tied, 15 cells removed; 136 cells count against the ECO limit.
   [INFO FLW-0980] ECO: 860 nets to route again, 503 of them on new guides.
   [INFO FLW-0984] ECO round 6: 0 violations on 0 nets.
   [INFO FLW-0989] ECO round 6: 0 nets over the antenna rule.
   [INFO FLW-0982] slow: setup WNS -10.568 ns TNS -650.076 ns, hold WNS 0.262 ns TNS 0.000 ns
   [INFO FLW-0982] fast: setup WNS 1.341 ns TNS 0.000 ns, hold WNS 0.013 ns TNS 0.000 ns

The worst path now shows the patch's structure rather than its placement: the directory's
result reaches the host read engine, its request decode reaches a bank arbiter, the arbiter's
``host_first`` reaches the read-ahead OR of all twelve banks, and that OR reaches the host read
engine's grant logic, all in one cycle and twice across the die::

   u_directory/hr_res_entry[3]$_SDFF_PP1_/Q   3.372
   ... u_host_read, wire8259, wire8258, fanout8257, load_slew14838
   g_bank[8].u_bank/_313_/X (sg13g2_or2_1)    7.214
   spare_bank8_4/Y (sg13g2_nor2_1)             9.089   25 loads, 0.335 pF
   huf_read_ahead_2/Y (sg13g2_nor4_2)         14.138   0.426 pF, slew 5.539 ns
   huf_read_ahead/Y (sg13g2_nand3_1)          18.216
   huf_rd_gnt_0/X (sg13g2_or2_2)              18.964
   u_host_read/look_req$_DFF_PN0_/D           20.435   required 9.866

The repair pass on this extraction buffered 19 nets (65 repeaters), then repaired every failing
endpoint, and still read -1.49 ns::

   [INFO RSZ-0038] Inserted 57 buffers in 19 nets.
   [INFO RSZ-0040] Inserted 102 buffers.
   [INFO RSZ-0051] Resized 121 instances: 121 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0982] slow: setup WNS -1.492 ns TNS -34.288 ns, hold WNS 0.153 ns TNS 0.000 ns
   [INFO FLW-0987] ECO: 398 more nets cross the 256 new or changed cells.

About 170 cells added and 124 resized, with the patch's 136, is over the limit of 400, for a
miss that sizing does not mend. The run was stopped in the repair pass's first routing round,
since the base it stood on had by then given way to route-15. The stepping's repair pass now
works on the worst endpoint only (``HUF_REPAIR_TNS``, ``flow/flow.mk``), so that the repeaters of
the long nets and the hold repair stay within the limit, and the setup miss stays listed. A
setup fix needs the grant path cut by a register, which changes when a host read takes its turn
and so the stepping's specification; it was not attempted.

What was not done
-----------------

Neither run reached fill, GDS or sign-off.
