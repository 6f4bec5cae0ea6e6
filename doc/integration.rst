Dunstable-DPE integration notes
===============================

Dunstable-DPE is delivered as a hard block for the controller's chip, in two
steppings. The base revision ``dpe`` serves a hit only once its line has
filled. The second stepping ``dpe_huf`` adds hit-under-fill as a functional ECO
on the routed base database, with the macros, pins and clock tree frozen, so
both steppings have the same outline, pins, supply straps and SRAM places, and
the chip's floorplan does not change between them. The die is 2,740.32 x
1,844.64 um around a core of 2,690.40 x 1,791.72 um. The ports, formats and
registers are given in *Dunstable-DPE interface*, and the block's structure in
*Dunstable-DPE specification*. These notes give what the chip has to provide
and match.

Figures are from run route-17 of the base revision, which sign-off passed,
unless a row says otherwise; release 1.0's build (run release-1) rebuilt the
same final database byte for byte and gave the same figures. Layout figures of ``dpe_huf`` are given in its own
section below.

Pins
----

Every signal pin is a 0.2 x 0.72 um rectangle at the die edge (``clk`` is
0.2 x 1.0 um), on Metal2 along the north and south edges and on Metal3 along
the west edge. The east edge has no pins. Each port group is placed across
from the block that it connects to. The SD interface and command decoder are
across the die to the north, and the ECC and flash manager sit next to the
south edge. The table is read from the
final database by ``flow/views_netlist.tcl``, which writes every pin with its
edge, layer, centre and antenna areas to ``dpe_pins.csv`` among the views.
Positions are in um from the die's lower left corner, along the edge (x for
north and south, y for west).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - From
     - To
   * - north
     - ``host_rd_data``, ``host_rd_valid``, ``host_rd_last``, ``host_rd_ready``,
       ``host_wr_data``, ``host_wr_valid``, ``host_wr_last``
     - 69
     - 393.12
     - 825.12
   * - north
     - ``host_wr_ready``, ``host_cmd_task``, ``host_cmd_valid``,
       ``host_cmd_write``, ``host_cmd_ready``
     - 9
     - 844.32
     - 888.48
   * - north
     - ``desc_ready``, ``desc_valid``, ``desc_data``
     - 66
     - 902.88
     - 1,730.40
   * - north
     - ``ready_map``
     - 32
     - 929.76
     - 1,009.44
   * - south
     - ``fill0_data``, ``fill0_valid``, ``fill0_last``, ``fill0_ready``,
       ``fill1_data``, ``fill1_valid``, ``fill1_last``, ``fill1_ready``
     - 134
     - 44.64
     - 800.16
   * - south
     - ``drain0_line``, ``drain1_line``
     - 10
     - 437.28
     - 808.80
   * - south
     - ``clk``
     - 1
     - 893.76
     - 893.76
   * - south
     - ``fill1_line``, ``fill1_sector``
     - 7
     - 937.44
     - 985.44
   * - south
     - ``drain0_data``, ``drain1_data``, ``drain0_valid``, ``drain0_last``,
       ``drain0_ready``, ``drain1_valid``, ``drain1_last``, ``drain1_ready``,
       ``drain0_sector``, ``drain1_sector``
     - 138
     - 805.92
     - 2,297.76
   * - south
     - ``die_req_data``, ``die_req_valid``, ``die_req_ready``
     - 50
     - 1,240.80
     - 2,690.40
   * - south
     - ``fill0_line``, ``fill0_sector``
     - 7
     - 1,731.36
     - 1,762.08
   * - west
     - ``reg_``, ``fw_clk``, ``fw_rst_n``, ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``test_mode``
     - 99
     - 769.02
     - 1,112.58

That is 176 pins on the north edge, 347 on the south edge and 99 on the west
edge, within the middle band, 622 in all. The ranges overlap where groups
interleave. ``desc_data`` runs across ``ready_map``, and on the south edge the
drain buses run from 805.92 um past ``clk``, the fill tags and the die
requests.

The port budgets assume that each input is driven by ``sg13g2_buf_4`` (the
clocks by ``sg13g2_buf_8``) and that each output drives 20 fF. For hold the
block assumes that an input changes no earlier than 0.1 ns after the clock
edge at its registers, and that an output needs no hold time outside.

Clocks
------

``clk`` enters on the south edge at x = 893.76 um, at the foot of the west
vertical channel, and ``fw_clk`` on the west edge at y = 772.38 um. The
``clk`` tree starts at the centre of the middle band, so every ``clk`` sink
sees the same trunk from the pin. The chip must treat each clock pin as a sink
whose insertion delay is the block's own and balance its tree so that the
block's registers and those of its neighbours on ``clk`` see the same edge. The
port budgets count from the mean clock arrival at the block's registers, so the
mean is the figure to balance to.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk`` mean arrival at the registers (sign-off)
     - 2.285
     - 1.488
     - 1.035
   * - ``clk`` insertion delay (clock check)
     - 2.800
     - 1.816
     - 1.294
   * - ``clk`` skew (clock check)
     - 0.644
     - 0.423
     - 0.321
   * - ``clk`` clock tree arcs of the Liberty views, min to max
     - 1.846 to 2.449
     - 1.218 to 1.616
     - 0.867 to 1.171
   * - ``fw_clk`` mean arrival at the registers (sign-off)
     - 0.781
     - 0.498
     - 0.337
   * - ``fw_clk`` clock tree arcs of the Liberty views, min to max
     - 0.682 to 0.722
     - 0.439 to 0.467
     - 0.299 to 0.320

The mean arrivals are sign-off's figures on its own extraction. The insertion
delay and skew come from the project's clock check (``scripts/clock_tree.tcl``)
on the final database with the same extraction, and are the same in both
modes. The specification limits the ``clk`` insertion delay to 3.0 ns and the
skew to 0.7 ns, and both are within their limits at every corner and in both
modes on route-17. The latest sink at slow is ``u_fill0/landed_entry[1]`` at
2.800 ns, 200 ps inside the limit, and the earliest
``u_host_read/line_index[14]``. The ECO delayed five early leaves by one buffer
each, and its extraction put the skew at 0.714 ns before that pass and
0.633 ns after the last one. The ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs are what the
chip's timing reads from the Liberty views. Their maximum at slow (2.543 ns)
lies below the clock check's latest arrival (2.800 ns); the difference was not
traced, so the chip should balance to the clock check's figures and take the
arcs for timing only. ``fw_clk`` has no insertion-delay target. In scan shift both clocks run at 25 MHz.

The figures above are release 1.0's. Main's tree is built to a budget (specification, Clock
tree): insertion delay at most 2.7 ns and skew at most 0.60 ns at slow. On main's layouts, which
are not a release, the clock check reads:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk`` insertion delay, ``dpe`` (run route-21)
     - 2.490
     - 1.615
     - 1.110
   * - ``clk`` skew, ``dpe`` (run route-21)
     - 0.557
     - 0.372
     - 0.253
   * - ``clk`` insertion delay, ``dpe_huf`` (run huf-10)
     - 2.511
     - 1.631
     - 1.131
   * - ``clk`` skew, ``dpe_huf`` (run huf-10)
     - 0.556
     - 0.371
     - 0.260

A chip tree balanced to release 1.0's ``clk`` pin must expect a block insertion delay about
0.3 ns shorter with release 1.1. Release 1.1's figures, from sign-off's extraction, replace the
table above with that release; until then, no chip tree should be balanced to main's tree.

Timing views
------------

``make views`` writes one Liberty model of the block for each corner, from the
final database, sign-off's extraction of that corner and the flow's functional
constraints with ``scan_en`` left free, so the scan ports have arcs too. Every
corner is written in an OpenROAD session of its own. With several corners
loaded in one session, the fast model would carry the slow corner's
clock-to-output delays and hide hold misses at the chip, so
``scripts/views_clock_to_output.py`` checks that every clock-to-output arc reads
slow > typical > fast and ``make views`` fails otherwise. The clock ports'
driving cells are left out of the models, because the chip's own tree drives
them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and SRAMs
   * - ``dpe_slow.lib``
     - ``slow_1p08V_125C``
   * - ``dpe_typ.lib``
     - ``typ_1p20V_25C``
   * - ``dpe_fast.lib``
     - ``fast_1p32V_m40C``, SRAMs ``fast_1p32V_m55C``

On route-17 the models hold 303 clock-to-output arcs each, from 1.142 to
5.940 ns at slow, 0.724 to 3.752 ns at typical and 0.489 to 2.513 ns at fast,
and every arc reads slow > typical > fast. The arcs count from the clock pin
and include the tree, so they are compared with the chip's own tree at the
neighbours, not with the port budgets alone.

For setup the chip's timing reads ``dpe_slow.lib`` with the slow corner of its
own cells, and for hold ``dpe_fast.lib`` with the fast corner. Each model
belongs to its corner alone. A multi-corner session must give each model to
its own corner (``define_corners`` and ``read_liberty -corner``). Setup and hold
inside the block are the block's own sign-off and are not in the models, which
only hold the boundary paths.

For flat timing the chip can read the final netlist ``dpe.v`` instead, link it
as an instance, and read ``dpe_slow.spef``, ``dpe_typ.spef`` or
``dpe_fast.spef`` for that corner with ``read_spef -path INSTANCE``. The SPEF
files are sign-off's own extraction of each corner. ``dpe_func.sdc`` and
``dpe_shift.sdc`` are the block's constraints of each mode with the port
delays resolved on the final layout, each input and output delay counting from
the clock pin of the register nearest the mean arrival at typical
(``-reference_pin``). They serve timing the block alone from those files.

Register port timing
--------------------

The register port is synchronous to ``fw_clk``, with no synchronizer at the
pins, so the firmware CPU must be clocked by the same ``fw_clk``. Of the
16.667 ns period, the chip may use 6.7 ns outside the block on each input and
output, and the block uses the remaining 9.97 ns less the 0.25 ns setup
uncertainty. ``reg_ack``, ``reg_err`` and ``reg_rdata`` leave from registers.
The figures refer to ``fw_clk`` at the block's registers. The chip's timing
has to add any difference between the CPU's clock and that point, because the
block's ``fw_clk`` insertion delay is not matched to anything.

The CPU must hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` from the rise of
``reg_req`` until ``reg_ack`` rises, as the four-phase handshake asks.

Resets and the neighbours
-------------------------

``rst_n`` must be the controller's core reset, the same net that resets the
command decoder, the SD interface, the ECC and the flash interface manager. A
core reset clears every task and line in the block, and it relies on its
neighbours on ``clk`` being reset at the same time, so that no core transfer
survives on either side. Nothing in the block cancels a die read that the flash
manager still holds, or a fill or drain in flight, so driving ``rst_n`` on its
own would let old fill data reach a reused entry. ``fw_rst_n`` can be the
firmware CPU's own reset. A firmware reset alone leaves the core's
configuration and traffic as they are. Both clocks must run while either reset
is asserted, and the minimum lengths in *Dunstable-DPE interface*, Clocks and
resets, apply.

Power
-----

The supply pins are ``VDD`` and ``VSS``. Each is brought out on TopMetal1 as
36 north-south straps of 2.2 um and the two vertical sides of the ring, 38
shapes in the LEF, and nothing is drawn on TopMetal2, which is left to the
chip. The grid is built from these layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - Metal1
     - Rails along the placement rows
     - 0.44
     - 3.78
   * - Metal5
     - East-west straps over the core, ``VDD`` and ``VSS`` 2.58 um apart
     - 1.2
     - 90.72 for each net
   * - Metal5
     - East-west straps over every macro, on its Metal4 supply pins
     - 2.2
     - 40.0
   * - TopMetal1
     - North-south straps, ``VDD`` and ``VSS`` 5 um apart
     - 2.2
     - 75.6 for each net
   * - Metal5 and TopMetal1
     - Ring between the core and the die edge, 4.5 um out from the core, its
       two nets 5 um apart
     - 5.0
     - n/a

The block is fed where its TopMetal1 straps cross the chip's TopMetal2 straps,
which must run east-west over it, and the chip must place a TopVia2 array at
every such crossing. Sign-off's IR-drop check feeds the grid at these points,
listed in ``signoff/dpe_power_sources.toml`` (generated by
``scripts/power_sources.tcl``). They assume chip straps of each net every
75.6 um, centred at y = 47.26 um for ``VDD`` and y = 40.06 um for ``VSS`` plus
multiples of 75.6 um, which gives 24 crossings on each of the 36 straps, 864
feed points for each net. A chip grid with coarser TopMetal2 straps feeds the
block at fewer points than the IR-drop figure assumes.

In a hierarchy the IR-drop limit is shared between the levels, because their
drops add. This level takes 3% of the supply per rail, measured from the feed
points to any cell or macro pin in the block, and sign-off measured 0.182%
(2.18 mV, on ``VSS``) on the workload run of route-17, with 0.14% on
``VDD``. The chip's own drop from its pads to the feed points comes on top of
that and has to fit in the chip's share.

Where the chip's TopMetal2 straps are wider than 5 um and run side by side for
more than 50 um, the kit's TM2.bR rule asks for 5 um between them. That
spacing is the chip's to keep, since the block has no TopMetal2. The
project's layout check (``scripts/layout_rules.tcl``) found no shape on
TopMetal2 or TopVia2 in the final database of route-17, and it holds the
block's own TopMetal1 to the same rule: of its 152 supply shapes on TopMetal1,
none is wider than 5 um, so no side-by-side run needs the wider spacing.

Antennas at the pins
--------------------

The block's LEF gives every input pin the gate area behind it
(``ANTENNAGATEAREA``) and every output the diffusion area of its driver
(``ANTENNADIFFAREA``), summed over the cells on the port's net from the kit's
cell LEF, since OpenROAD's abstract has none. Most inputs reach one buffer or
delay cell, with 0.109 to 0.213 um2 of gate, ``scan_en`` among them.
``host_wr_valid`` has 0.73 um2 and ``test_mode`` 1.92 um2, and ``clk`` and
``fw_clk`` reach two ``sg13g2_buf_16`` (2.90 um2). The unread inputs
(``reg_addr[1:0]``, ``reg_wdata[31:4]``) reach no gate. ``scan_in[7:0]`` and
``host_rd_ready`` each have an antenna diode on their net (2.02 um2 of
diffusion). Outputs have 0.30 to 2.83 um2 of diffusion.
The chip's router sees these areas and must keep the ratio of its own wire on
each pin within the kit's rules.

The LEF does not carry the block's own wire between pin and gate, which counts
towards the same ratio. Sign-off's antenna check on route-17 finds no net over
the rule. ``host_rd_ready``, the one port net over it in route-10, has a
diode beside its input buffer. The chip's antenna check must still run on the
merged GDS, block included. A stricter copy of the kit's antenna deck, which
also counts a driver that only a higher metal joins (``make antenna-strict``),
marked four gate areas inside the block on route-12 and left 38 markers (6 on
Metal3, 8 on each of Metal4 to TopMetal2) on route-16 and 18 (2 on Metal3, 4
on each of Metal4 to TopMetal2) on route-17, none within 5 um of an SRAM; on
the stepping it left 26 on release 1.0's build (run release-1; 2 on Metal3, 6
on each of Metal4 to TopMetal2), none within 5 um of an SRAM.

Metal fill and density
----------------------

The block holds no metal fill on any layer. Its rows are closed with filler
cells, which carry no fill shapes. Sign-off's DRC ran the kit's main rules on
the block, and the density rules were not checked. The chip's fill must
therefore cover the whole block area on Metal1 to Metal5, TopMetal1 and
TopMetal2, and the chip's density check must be run over the block with that
fill in place. Fill adds capacitance that the SPEF views do not hold, so the
chip's timing of the boundary paths should allow for it.

Scan
----

The block has full scan with nine chains. ``scan_in[8:0]`` and
``scan_out[8:0]`` are chains 0 to 8, with chains 0 to 7 on ``clk`` and chain 8,
a short one, on ``fw_clk``. No chain ends on the first stage of a
synchronizer. ``scan_en`` switches the scan flops and opens every clock gate,
and ``test_mode`` bypasses the reset synchronizers so that ``rst_n`` and
``fw_rst_n`` act directly. Both must be 0 in functional operation. Shift runs at
25 MHz, and every port has 40% of the 40 ns period outside the block in shift.

The macros' BIST ports are tied off inside the block, so the buffer and task
SRAMs cannot be tested through them from the chip.

Second stepping
---------------

``dpe_huf`` is built from the base revision's routed database. Its outline,
pins, macros and clock tree are those of ``dpe``, and its sign-off
configuration ``signoff/dpe_huf.toml`` checks that they are unchanged
(``[frozen]``, which compares the tree's cells, places and sinks) and that the
ECO adds, moves or resizes at most 400 cells. The tree's wires are compared
net by net by the project's own check (``make check-clock-wires``). The
chip can therefore swap the views of one stepping for the other without
changing its floorplan, power grid or clock tree, but it must take every view
of the stepping it builds, since the netlist, Liberty, SPEF and GDS differ.
The layout figures above are the base's. Those of ``dpe_huf`` (release 1.0's
build, run release-1, built on route-17's database; the same layout as run
huf-8) differ where the chip reads them:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpe`` (route-17)
     - ``dpe_huf`` (release-1)
   * - ``clk`` insertion delay, slow / typical / fast (ns)
     - 2.800 / 1.816 / 1.294
     - 2.836 / 1.846 / 1.303
   * - ``clk`` skew, slow / typical / fast (ns)
     - 0.644 / 0.423 / 0.321
     - 0.657 / 0.438 / 0.324
   * - ``clk`` mean arrival at the registers, slow (ns)
     - 2.285
     - 2.309
   * - ``clk`` clock tree arcs of the Liberty view at slow (ns)
     - 1.846 to 2.449
     - 1.852 to 2.477
   * - Clock-to-output arcs at slow (ns)
     - 1.142 to 5.940
     - 1.142 to 5.907
   * - Worst clock slew at typical (sign-off, at most 150 ps)
     - 146.3 ps
     - 146.8 ps
   * - IR drop, ``VSS`` / ``VDD``
     - 0.182% / 0.137%
     - 0.191% / 0.138%
   * - Power on the workload run, typical
     - 44.96 mW
     - 45.97 mW

Both steppings are signed off in release 1.0, the second built by the ECO
script on the base layout that the release hands off. Its pins, clock tree
cells and placement outside the patch are the base's (sign-off's frozen
check). Its new flops are spare flops of the base, which are on the clock tree
from the start, so the clock load does not change. Release 1.0's stepping did
route 17 of the base's 2,174 clock nets again (run huf-8), and those wires and
the coupling of its new signal wires moved its insertion delay and skew by the
amounts in the table, within the same limits. Main's stepping keeps every clock
net's wires, and ``make check-clock-wires`` fails a layout in which any clock
net differs from the base's: on run huf-10 all 2,252 clock nets keep route-21's
wires and no clock pin is added, so its later arrivals (2.511 against
2.490 ns at slow) come from its new signal wires beside the clock wires (not
traced net by net). The chip's own clock tree targets the
limits of the specification, which both meet. Earlier builds of the stepping
(runs huf-6 on route-16 and huf-7 on route-17) are not handed off.

The ports, budgets, formats, register map and reset lengths are those of the
base. Firmware and the neighbours see these differences, given in full in
*Dunstable-DPE interface*, Hit-under-fill stepping.

.. list-table::
   :header-rows: 1

   * - Seen by
     - ``dpe``
     - ``dpe_huf``
   * - Firmware, ``ID``
     - 0x44504531
     - 0x44504532
   * - Firmware, ``HIT_COUNT`` and ``MISS_COUNT``
     - A lookup of a FILLING line misses and is retried.
     - A lookup of a sector that has landed in a FILLING line hits, so the
       same traffic reads more hits and fewer misses.
   * - SD interface, ``ready_map``
     - A read task becomes ready once the line holding its first sector is
       filled.
     - It becomes ready once its first sector has landed.
   * - SD interface, ``host_rd``
     - A read from a filling line waits for the whole line.
     - A landed sector streams at once, and the first beat can come 8 cycles
       after the command instead of 7 when a fill writes into the same bank.
   * - Flash manager, ``fill0_ready``
     - High whenever the block is out of reset.
     - Can fall for a cycle after ``fill0`` loses its bank to a host read.

Firmware tells the steppings apart by ``ID`` alone. The flash manager must
honour ``fill0_ready`` as it already does ``fill1_ready``, since a flash
manager that took ``fill0_ready`` as always high would work with ``dpe`` and lose
beats with ``dpe_huf``.

Hand-off views
--------------

``make views`` builds the views of the base revision into ``build/dpe/views``
and those of ``dpe_huf`` into ``build/dpe/views_huf``. Each is taken from the
stepping's final database and from the extraction of its own sign-off run
(``build/signoff/dpe`` and ``build/signoff/dpe_huf``), so the stepping's
sign-off must have run on the same database first. A SPEF that is older than
the database, or that leaves a loaded net without parasitics, stops the build.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``dpe.gds``
     - Layout for the chip's assembly, DRC and LVS.
   * - ``dpe.lef``
     - Abstract with pins, their antenna areas, obstructions and the
       TopMetal1 supply straps.
   * - ``dpe_pins.csv``
     - Every pin with its edge, layer, centre and antenna areas.
   * - ``dpe_slow.lib``, ``dpe_typ.lib``, ``dpe_fast.lib``
     - Timing models of the ports at each corner, with the clock insertion
       delays inside their arcs.
   * - ``dpe.v``, ``dpe_pg.v``
     - The final netlist with scan stitched, without and with supplies (the
       second keeps filler and tap cells, for LVS).
   * - ``dpe_slow.spef``, ``dpe_typ.spef``, ``dpe_fast.spef``
     - Sign-off's extraction of the final layout at each corner.
   * - ``dpe_func.sdc``, ``dpe_shift.sdc``
     - The block's constraints of each mode.
