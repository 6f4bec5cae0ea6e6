Dunstable-DPE specification
===========================

Dunstable-DPE is the data-path engine of the command queue in an A2-class
microSD controller. It takes queued-task descriptors from the command decoder,
reads the sectors of pending read tasks ahead from four flash dies into a 48 KB
line buffer, holds the sectors of write tasks until the flash manager has
programmed them, and streams sector data to and from the SD interface. It is
built flat in IHP SG13G2 at 120 MHz from about 32,000 cells and 13 SRAM macros.

What can be seen at the ports and registers is given in *Dunstable-DPE
interface*, which this document does not repeat. Sizes here are for ``LINES`` =
24 (24 buffer entries in 12 banks) unless said otherwise. The block is one
sign-off level, ``dpe``. Its late-change revision, ``dpe_huf``, is built on the
routed ``dpe`` database.

Normal operation
----------------

A read task
~~~~~~~~~~~

Take task 5 with ``start`` = 0x1002 and ``count`` = 6. Its blocks fall in two
lines, sectors 2 and 3 of line 0x400 and all four sectors of line 0x401.

The descriptor arrives on ``desc_`` and is checked by ``dpe_desc_intake`` in
the north band. The task table writes it into word 10 (word ``2t``) of the task
SRAM and sets the task's ``queued`` flop. Its progress record counts as zero
until the prefetcher first writes it.

The prefetcher soon visits task 5. Its next line is ``L0 + lines_fetched``,
here 0x400, so it asks the directory for that line with a pin. The line is not
present, so the directory allocates a victim entry, marks it FILLING with all
four sectors wanted and pushes a line read for die 0 (line address 0x400 modulo
4) into the die request queue. The prefetcher writes ``lines_fetched`` = 1
back. With the reset depth of 2 a queued task fetches up to ``depth`` + 1
lines, so line 0x401 follows on die 1 in a later visit.

The flash manager returns the sectors on ``fill0_`` and ``fill1_``, tagged with
the entry. Each beat is written into the entry's bank, and a sector becomes
valid when its last beat is in the SRAM. Once all four have landed the entry is
CLEAN. The prefetcher checks task 5 again, finds sector 2 of line 0x400 valid
and sets bit 5 of ``ready_map``.

When the SD interface sends ``host_cmd`` for task 5, the task table reads the
descriptor from the task SRAM with strict priority. The captured word is the
sector address for the first lookup, and the first beat reaches ``host_rd`` 7
cycles after the command (see Pipelines). The host read engine streams each
sector as 128 beats and looks up the next sector while the current one
streams, so sectors follow each other without a gap. When it leaves line 0x400
it unpins that entry. Before it reads line ``k`` of the task it waits until the
prefetcher has pinned that line for it, which the prefetcher does while keeping
``depth`` lines ahead of the host. The task completes on the handshake of its
last beat, its ``queued`` flop clears and ``host_cmd_ready`` rises again.

A write task
~~~~~~~~~~~~

Take task 9 with ``start`` = 0x2000, ``count`` = 4, ``write`` = 1. A write task
is ready as soon as its descriptor is written. After its ``host_cmd``, the host
write engine looks up line 0x800 for sector 0. The line is absent, so a victim
entry takes its tag and becomes STAGED with no valid sector, and
``write_busy`` and ``write_hold`` are set. The engine packs 128 host beats into
64 words, writes them on its bank write port, and at the last word it reports
the sector done, which sets the sector's valid and dirty bits and clears
``write_busy``. Sectors 1 to 3 go the same way, each with its own lookup. The
task's last sector in this line also clears ``write_hold``, and the task
completes at the bank write of its last word.

Only now may the line drain, since ``write_hold`` kept it back while the task
was writing into it. As soon as a drain engine is idle and the die request
queue has room, the directory pushes a program command with the dirty mask
1111, marks the line DRAINING and hands the entry to the drain engine. The
engine waits until the program command has been accepted on ``die_req_``, reads
the four sectors in ascending order and sends them on its drain stream, tagged
with the entry. When the last beat has been accepted the line is CLEAN. A task
that writes several lines releases each line when it moves on to the next, so
the earlier lines drain while it writes the later ones.

Clocks and resets
-----------------

Every register is on ``clk`` except the register port's half of the crossing,
``dpe_reg_port``, which is on ``fw_clk``. The register file and the counters
are on ``clk``, so firmware reaches everything through one four-phase
request/acknowledge crossing. Each reset is asserted asynchronously and
released through a two-stage ``dpe_reset_sync`` on its own clock. In
``test_mode`` the synchronizers are bypassed so that the tester drives the
resets.

Clock gates are ``sg13g2_slgcp_1`` behind ``dpe_clock_gate``, inserted by
synthesis on every register group with an enable, with their scan enable on
``scan_en``. The SRAM capture registers have no enable and no gate, and an SRAM
is idled by ``A_MEN``, never by a gated clock.

Clock tree
~~~~~~~~~~

Budget
  The tree is designed to a budget inside the requirements' limits (3.0 ns of insertion delay,
  0.7 ns of skew), so that a rebuild's scatter stays within them. On the final database, with
  sign-off's extraction, in both modes and at every corner: insertion delay at most 2.7 ns and
  skew at most 0.60 ns (the slow corner binds), and a clock slew of at most 140 ps at every
  register clock pin at the typical corner (sign-off's limit is 150 ps). The clock tree stage
  balances on a global route of the whole design with a skew window of 0.55 ns, leaving 0.05 ns
  for the difference between those parasitics and the extraction. The project's clock check
  holds the final database to this budget, and each pass of the routed-database ECO stops where
  its result spends a budget that its input kept.

Root and trunk
  ``clk`` enters on the south edge at the foot of the west vertical channel and its tree's root
  buffer stands at the centre of the middle band, the middle of the sinks, so that the four bank
  rows and the far corners are equally far from it. The tree builder makes an H-tree of
  ``sg13g2_buf_16`` with a buffer every 400 um at most, after grouping the sinks by location in
  two levels, and the global router gives its wires their layers: no trunk of its own on Metal5
  with wider wires is built. The wire from the pin to the root (about 1.4 mm through the west
  channel) takes about 0.58 ns at slow; buffers along it gave no gain on a rebuild of release 1.0
  (0.5 ns of the same wire with two more stages), so it stays one net. The far bank corners set
  the insertion delay; nothing is added on their paths (Padding).

Levels and fanout
  Every clock net drives at most eight loads, the Liberty fanout limit. Leaves drive at most eight
  registers; a register that the builder hangs on a branch net moves onto the nearest leaf of the
  same clock gate with room.

Clock gates
  Clock gates are ``sg13g2_slgcp_1`` behind ``dpe_clock_gate``, inserted by synthesis on every
  register group with an enable. Each gate stands among its registers and drives a small tree of
  its own. Where a gated group is spread thin along a band (the fill engines' and the edge
  buffers' registers), the flow rebuilds that tree with the same depth and groups of at most
  eight, cut at the widest gaps between registers.

SRAM clocks
  The SRAM clocks are taken off ``clk`` while the tree is built, because the builder would
  otherwise put them on a tree of their own that meets the registers' tree only at the root.
  Afterwards each bank's ``A_CLK`` and its 64 capture registers get a branch of their own from the
  point that served the registers: one buffer, one or two middle buffers and up to nine leaves
  along the pin edge, with ``A_CLK`` on one of the leaves. The task SRAM and its 48 capture
  registers share one middle buffer.

Sizes by load
  The leaves, and the buffers that drive only leaves, take ``sg13g2_buf_4`` or ``sg13g2_buf_8``
  where every load still sees a slew of at most 0.10 ns at slow on global-route parasitics and the
  latest load arrives at most 0.03 ns later than with ``sg13g2_buf_16``; the levels above keep
  ``sg13g2_buf_16``, since their wires are long and a smaller buffer there meets the slew and not
  the delay.

Padding
  The tree builder's own padding (single-load chains of ``sg13g2_buf_16``) is taken out. Early
  branches are then delayed where they leave the tree: from the root down, a buffer, clock gate
  or capture root whose sinks all lie early enough gets delay cells ahead of its input, in its
  own place, until its earliest sink is within the window of the tree's latest sink and its
  latest sink is no later than that; a node whose sinks spread wider passes to its children. The
  latest branches get no padding. The padding cells are ``sg13g2_dlygate4sd1_1`` (about 0.3 ns at
  slow, 1.5 fF of input) and ``sg13g2_buf_4`` for the rest in steps of 0.1 ns, never
  ``sg13g2_buf_16``. The routed-database ECO pads only single leaves that feed no clock gate or
  buffer, with the same cells, and each padding cell must stand within 30 um of the cell that it
  drives.

Before the padding the flow moves a buffer on a long wire of a late path to the middle of that
wire, and after it repairs timing with the constraints read again for the built tree. The tree's figures of each
run (insertion delay, skew, padding cells and the clock group's power) are in the run's record.

``fw_clk`` has 54 sinks at the west end of the middle band, and its root stands
beside the register port there.

The crossing
~~~~~~~~~~~~

Only the handshake control of the crossing is reset. Every other crossing
signal is held in flops without reset that are loaded only while the other side
cannot be sampling them, so a reset of either side never changes data that the
other side is using.

.. list-table::
   :header-rows: 1

   * - Signal
     - Launched on
     - Reset
     - Loaded
   * - ``x_req``
     - ``fw_clk``
     - ``fw_rst_n``
     - Raised for an access, lowered once ``x_ack`` is seen. Synchronized into
       ``clk`` by ``dpe_sync``.
   * - ``x_write``, ``x_addr``, ``x_wdata``
     - ``fw_clk``
     - none
     - Only while the firmware half is idle and its synchronized ``x_ack`` is
       low.
   * - ``x_ack``
     - ``clk``
     - ``rst_n``
     - Raised after the access is performed, lowered once ``x_req`` is seen
       low. Synchronized into ``fw_clk``.
   * - ``x_rdata``, ``x_err``
     - ``clk``
     - none
     - When the access is performed, before ``x_ack`` rises.
   * - core reset
     - ``clk``
     - n/a
     - The synchronized core reset, synchronized into ``fw_clk``.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears every ``clk`` register at once. Tasks, the ready map,
the directory, the configuration and the counters return to their reset values,
and every core port holds its valid and ready low. ``rst_n`` is shared with the
command decoder, the SD interface and the flash manager, so no core transfer
is left half done on either side. The firmware half keeps running. Once it sees
the synchronized core reset it completes a pending access with ``reg_err``
and answers every new access the same way until the core is out of reset. An
access whose acknowledge was already on its way back when the reset began can
still complete normally. The firmware half sees the core leave reset up to two
``clk`` periods and three ``fw_clk`` periods after ``rst_n`` rises, about
67 ns, and an access that starts before then still completes with
``reg_err``.

A firmware reset alone clears only ``dpe_reg_port``. ``x_req`` falls at once.
If the core had already seen the request, it performs the access (a write takes
effect) and lowers ``x_ack`` when it sees ``x_req`` low. The core's
configuration, counters and traffic are untouched, because none of them lives
on ``fw_clk``. Once its reset synchronizer has released, the firmware half
waits two more edges before it takes an access, because its synchronizers of
``x_ack`` and the core reset hold nothing valid until then, and a zero there
would fail the access as if the core were in reset.

Both resets together clear both halves, and they can be released in either
order.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum lengths are given in *Dunstable-DPE interface*, Clocks and resets.
They follow from the crossing alone, since every control register on either
clock is cleared asynchronously and no pipeline needs a clock to empty.

For ``rst_n``, the firmware half needs up to three ``fw_clk`` periods to see the
core reset through its synchronizer and one more to lower ``x_req`` and answer
with ``reg_err``. ``x_req`` must be low before the core's own synchronizers
release, or the core would perform a request that firmware has already been
told failed. That is four ``fw_clk`` periods, and the interface asks for twice
that.

For ``fw_rst_n``, the core must see ``x_req`` fall and lower ``x_ack`` before
the firmware half leaves reset. The core's synchronizer takes up to three ``clk``
periods, and finishing an access it had already started and lowering ``x_ack``
take two more, about 42 ns in all. Four ``fw_clk`` periods (66.7 ns) cover
this. Without that margin the firmware half, whose ``x_ack`` synchronizer
restarts at zero, could raise a new request while the old acknowledge is still
high and take the old read data for the new access.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Band
     - Job
   * - ``dpe_desc_intake`` (``u_desc_intake``)
     - north
     - Accepts descriptors, rejects a task number already in use or a zero
       count, and hands good ones to the task table.
   * - ``dpe_task_table`` (``u_task_table``)
     - middle
     - Owns the 64x64 task SRAM, the per-task flops (``queued``,
       ``is_write``, ``ready``, ``progress_valid``) with ``executing`` and
       ``exec_task``, and the registered ready map. Accepts or rejects host
       commands.
   * - ``dpe_prefetch`` (``u_prefetch``)
     - middle
     - Turns pending read tasks into directory lookups with pins and keeps
       each task's ``lines_fetched``.
   * - ``dpe_directory`` (``u_directory``)
     - middle, beside the task SRAM
     - Holds the line state of every entry, makes the one-cycle lookup, picks
       victims and starts drains.
   * - ``dpe_die_queue`` (``u_die_queue``)
     - south
     - A four-entry queue of line reads and program commands onto
       ``die_req_``, in issue order.
   * - ``dpe_bank`` (``g_bank[b].u_bank``)
     - bank channels
     - One bank's arbiter, address and write-data select, read capture
       register and reader tag, under its macro's pins.
   * - ``dpe_read_return`` (``u_read_return``)
     - bank channels, south and middle bands
     - Selects bank read data for the three readers, a six-bank AND-OR in each
       bank channel (``u_select2`` for banks 0 to 5, ``u_select1`` for banks 6
       to 11) and a 2:1 OR beside each reader (``u_merge_drain`` in the south
       band, ``u_merge_host`` beside the host read engine). It holds no
       register.
   * - ``dpe_host_read`` (``u_host_read``)
     - middle, output stage north
     - Executes read tasks sector by sector onto ``host_rd_``.
   * - ``dpe_host_write`` (``u_host_write``)
     - middle, word packing north
     - Executes write tasks from ``host_wr_`` into the buffer.
   * - ``dpe_fill`` (``u_fill0``, ``u_fill1``)
     - south
     - Writes fill beats into the banks and reports landed sectors. Drops and
       counts stray beats.
   * - ``dpe_drain`` (``u_drain0``, ``u_drain1``)
     - south
     - Reads a draining line's dirty sectors and sends them on a drain stream
       once its program command has left.
   * - ``dpe_regs`` (``u_regs``)
     - middle, west end
     - The core half of the crossing, the register file and the counters.
   * - ``dpe_reg_port`` (``u_reg_port``)
     - middle, west end
     - The firmware half of the crossing, on ``fw_clk``.

The wrappers ``dpe_sram_512x64``, ``dpe_sram_64x64``, ``dpe_clock_gate``,
``dpe_sync`` and ``dpe_reset_sync`` hold the macros, clock gates and
synchronizers. Every valid/ready port has a two-entry ``dpe_skid`` at its edge,
whose valid and ready outputs come from flops.

Buffer organisation
-------------------

A line is 2 KB, four 512-byte sectors of 64 words of 64 bits. Entry ``e`` lives
in bank ``e``/2, and its bank word address is {``e[0]``, sector[1:0],
word[5:0]}, so the two entries of a bank take the lower and upper 256 words.
For example, word 5 of sector 2 in entry 13 is in bank 6 at address
256 + 128 + 5 = 389.

A host word is 32 bits, so a host stream uses its bank every other cycle and
leaves the other cycles for a drain or a fill. Fill and drain streams move a
64-bit word each cycle. Die ``d`` takes the lines whose line address is ``d``
modulo 4, so consecutive lines of a task are read from four dies at once.

Line protocol
-------------

The line protocol is the main job of the block. Its rules are model-checked in
Murphi, as described in *Dunstable-DPE protocol models*. The models found five
places where the first rules failed and settled one open point, and the rules
below are the corrected ones (DR-14 to DR-19 in *Dunstable-DPE design
review*).

Entry state
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``tag``
     - 30
     - Line address (block address bits 31:2).
   * - ``state``
     - 3
     - FREE, FILLING, CLEAN, STAGED or DRAINING.
   * - ``valid``
     - 4
     - The sector holds data.
   * - ``wanted``
     - 4
     - FILLING only. The sector was requested and has not landed.
   * - ``dirty``
     - 4
     - Written by the host and not yet handed to a drain.
   * - ``write_busy``
     - 1
     - A host sector write to the line is in progress, from its lookup until
       its last word is in the SRAM.
   * - ``write_hold``
     - 1
     - The executing write task still writes into the line, from its first
       sector's lookup there until it moves to another line or completes.
   * - ``pins``
     - 6
     - Number of tasks that read, or have been promised, this line.
   * - ``age``
     - 5
     - Allocation order. The least recently allocated entry is the oldest.

FREE holds nothing. FILLING has a line read outstanding, and its wanted sectors
become valid one by one. CLEAN holds flash data, or host data that has been
programmed. STAGED holds host data that is not yet programmed. DRAINING is being
sent to the flash manager. A tag is present in at most one entry that is not
FREE.

Transitions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - From
     - To
     - Also
   * - Prefetch allocation
     - victim (FREE or CLEAN)
     - FILLING
     - New tag, ``valid`` = ``dirty`` = 0, ``wanted`` = 1111, a line read for
       all four sectors.
   * - Refill
     - CLEAN with a sector not valid and room in the die queue, on a prefetch
       lookup with a pin or while the line is pinned
     - FILLING
     - ``wanted`` = not ``valid``, a line read with that mask.
   * - Fill landed
     - FILLING
     - FILLING, or CLEAN when ``wanted`` becomes 0
     - ``valid[s]`` = 1, ``wanted[s]`` = 0. Only for a wanted sector.
   * - Host write granted
     - CLEAN, or STAGED without ``write_busy``
     - STAGED
     - ``write_busy`` = ``write_hold`` = 1.
   * - Host write allocation
     - victim (FREE or CLEAN)
     - STAGED
     - New tag, ``valid`` = ``dirty`` = 0, ``write_busy`` = ``write_hold`` =
       1.
   * - Host sector done
     - STAGED
     - STAGED
     - ``valid[s]`` = ``dirty[s]`` = 1, ``write_busy`` = 0, and
       ``write_hold`` = 0 after the task's last sector in the line.
   * - Drain start
     - STAGED, ``dirty`` not 0, no ``write_hold``
     - DRAINING
     - Program command with mask ``dirty``, then ``dirty`` = 0.
   * - Drain done
     - DRAINING
     - CLEAN (STAGED if ``dirty`` is not 0)
     - None.
   * - Core reset
     - any
     - FREE
     - Every field cleared.

A host read lookup hits when the tag is present in CLEAN, STAGED or DRAINING
with the sector valid. FILLING is never a hit in the base revision, so a line is
served only once its fill has finished. A host read lookup changes no state.

A host write to a line in FILLING or DRAINING is not granted and is retried, so
the host waits until the line is CLEAN. A line that a host write brought in
has only its written sectors valid. A read that needs one of the others pins
the line like any other and waits while it is STAGED or DRAINING. Once the
drain has made the line CLEAN, the refill reads only the missing sectors, and
because the die queue keeps issue order, the program command leaves ahead of
that line read.

Pins and victims
~~~~~~~~~~~~~~~~

A prefetch lookup with a pin takes it when it allocates the line or finds it
present, and it refills a CLEAN line that has sectors missing. The host read
engine releases the pin when it leaves the line, so each line of a read task is
pinned once and unpinned once. A pin and an unpin of one entry in the same
cycle must both reach the count. A pinned entry is never a victim.

An allocation and a refill both push a line read, so both need room in the die
queue. Without it the lookup changes nothing, takes no pin and is retried.

A prefetch lookup also pins a STAGED or DRAINING line that has sectors missing,
so that a task whose own first sector is valid there becomes ready at once. The
pin counts as a fetched line, and the prefetcher does not look at the line
again. The directory therefore refills every pinned CLEAN line with sectors
missing by itself, as soon as the die queue has room and a directory cycle is
free. Without that refill a later host read of a missing sector would miss for
ever.

The victim is the oldest entry that is FREE or CLEAN, has no pin and no
``write_busy``, with FREE entries taken first. It is computed in the background
into a registered candidate, so it can be one cycle old. An allocating lookup
checks again that the candidate can still be evicted, and otherwise it is
retried. Without this check, two allocations in consecutive cycles could take
the same entry.

A promise pin is one taken for a queued task that is not executing. It is
refused, with no state change, whenever ``LINES``-2 or more entries are pinned,
whether or not the entry itself is pinned already. A promise on a line that
only the executing task holds would otherwise outlive that task's pin, and the
protocol models found the case where the promises then held every entry and a
later write task waited for ever. Since a promise is only added while fewer
than ``LINES``-2 entries are pinned, the entries held by promises never exceed
``LINES``-2.
The pin count behind the cap is registered a cycle ahead, which is safe because
the prefetcher makes at most one lookup in five cycles. The executing task's
pins are not capped, so it always has at least two entries left for its current
and next line. Without the cap, 25 queued read tasks of two lines each could
pin all 24 entries, and the executing task would never get its next line.

Drains
~~~~~~

A STAGED entry starts to drain when it has dirty sectors and no
``write_hold``, a drain engine is idle (engine 0 first) and the die queue has
room. The write task holds a line from the lookup of its first sector there
until it moves on to another line or completes, so the sectors that one task
writes into a line leave in one program command.

A drain start, like a background refill, takes a directory cycle of its own, in
which no host write or prefetch lookup is granted, and a drain goes before a
refill. A host write lookup could be granted on the same entry, and an
allocation or another refill would need the die queue's single push. Deciding
the start ahead of the lookup keeps it off the tag compare. Host read lookups
change nothing and still go in that cycle. A start needs room in the queue and,
for a drain, an idle engine, so starts cannot take every cycle, and a host
write that retries for a victim cannot hold off the drain that would free one.

``write_hold`` covers ``write_busy``, which matters when a host pauses in the
middle of a sector. Without it a drain could start while the host is rewriting
a dirty sector, and it would program a sector that is half old and half new
data.

Lookups
~~~~~~~

The directory makes one lookup a cycle. The host read engine goes first, then
a drain or refill start, then the host write engine, then the prefetcher. The
first host read lookup of a task always wins, so the 7-cycle latency holds.
Only one task executes at a time, so host reads and host writes never compete.
In the cycle after a host read lookup has missed, a waiting prefetch lookup
goes first instead, so that a host read that misses again and again does not
hold up the prefetcher's work for the following lines and the other tasks.
Progress does not depend on it, because the host read engine only looks up lines that are
pinned, and a pinned line with missing sectors is refilled by the directory.
The host engines wait for each result before they ask again, so they look up
at most every other cycle and the cycle after a miss is free for the
prefetcher.

A lookup registers its match and decisions at the decision edge, and its state
changes (a pin, a refill, a write grant, an allocation) are applied from those
registers one cycle later, which keeps the 24-way match off the entries'
enables. In that cycle no host write or prefetch lookup and no drain or refill
start is granted, and a host read lookup treats an entry whose refill is being
applied as FILLING, so every lookup decides as if the change had been made at
the decision edge.

There is no bypass. A lookup sees the state registered at the start of its
cycle, and updates made in that cycle (a sector landed, a drain done, a sector
written) are seen from the next cycle on. A lookup that misses for this reason
is retried.

Tasks and prefetch
------------------

The task SRAM holds two words a task. Word ``2t`` is the descriptor, written by
the descriptor intake. Word ``2t+1`` is the progress record, whose bits 15:0
count ``lines_fetched``, the lines of the task that the prefetcher has pinned.
The SRAM keeps the record of an earlier task with the same number, so a
descriptor write clears the task's ``progress_valid`` flop, the first
write-back sets it, and until then the record reads as zero. The SRAM's users
are served in this order: host command read, prefetch read, prefetch
write-back, descriptor write.

A task with ``start`` = ``S`` and ``count`` = ``N`` covers the lines from
``L0`` = ``S[31:2]`` on, ((``S[1:0]`` + ``N`` - 1) >> 2) + 1 lines in all.

The prefetcher visits the queued read tasks that are not executing in
round-robin order, and serves the executing read task first whenever that task
has work. A queued task fetches while ``lines_fetched`` is below
min(``depth`` + 1, lines of the task), with promise pins. The executing task
fetches while ``lines_fetched`` is below min(``k`` + 1 + ``depth``, lines of
the task), with plain pins. Here ``k`` is the index within the task of the
line of the host read engine's next lookup, which moves to the next line once
the lookup of the current line's last sector has hit. With prefetch disabled
the depth counts as 0, so a queued task fetches only its first line and the
executing task only the line of the next lookup.

The host read engine looks up each sector while the one before it streams, so
with a depth of 0 the next line is fetched about when the host starts on
sector 2 of the current one. It cannot wait for the host to enter the line,
because the engine looks up sector 0 of a line only once the line is pinned
for it.

A queued read task becomes ready when its first line is pinned for it and a
prefetch lookup finds that line CLEAN, STAGED or DRAINING with the task's first
sector valid. The lookup that pins the first line can make the task ready at
once. If the line is still FILLING, later checks use no pin. A refused
promise pins nothing, so it never makes a task ready. A write task is ready
once its descriptor is written.

The prefetcher checks a queued task whose first line it has pinned, and that is
not yet ready, before it fetches any further line of that task. The other order
can deadlock. With a depth of 1 and the promise cap reached, the prefetcher
would keep asking for the task's second line, be refused each time, and never
make the ready check that lets the host run a task and free its pins.

A host command is accepted by the task table. If the task is ready and the
direction matches, its ready bit clears, it becomes the executing task and its
descriptor is read with strict priority. Otherwise the command is dropped and
counted. Only one task executes at a time.

Bank access and read return
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requester
     - Priority in a bank
   * - write 0
     - ``dpe_fill`` 0
     - 1 (highest)
   * - write 1
     - ``dpe_fill`` 1
     - 2
   * - write 2
     - ``dpe_host_write``
     - 3
   * - read 0
     - ``dpe_host_read``
     - 4
   * - read 1
     - ``dpe_drain`` 0
     - 5
   * - read 2
     - ``dpe_drain`` 1
     - 6

A requester drives its request, bank number, word address and write data from
flops during a cycle. Each bank grants one access combinationally in the same
cycle, and its SRAM samples the winner at the next edge. For a read sampled at
edge ``e``, the word is in the bank's capture register at ``e`` + 1, and
``dpe_read_return`` delivers it to the reader, which registers it at
``e`` + 2. A one-hot reader tag travels through two flops beside the capture
register so that the read return knows whose word it holds. Readers issue a
read only when they have room for the word two edges later, so a stalled
stream never loses a word.

Pipelines
---------

Host read hit
~~~~~~~~~~~~~

The table counts edges from the ``host_cmd`` handshake to the first ``host_rd``
handshake, for a first sector in the buffer with no other port on its bank and
the host ready.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Place
   * - 0
     - ``host_cmd`` handshake into the skid buffer
     - north band
   * - 1
     - Task SRAM samples word ``2t``. The ready bit clears.
     - middle band
   * - 2
     - Descriptor captured at the task SRAM pins. Its ``start`` is the sector
       address of the first lookup.
     - middle band
   * - 3
     - Line index, hit and bank select
     - directory
   * - 4
     - Bank SRAM samples the word address after its arbiter
     - bank channel
   * - 5
     - 64-bit word captured at the bank pins
     - bank channel
   * - 6
     - Host read output register, ``host_rd_valid`` rises
     - north band
   * - 7
     - First ``host_rd`` handshake
     - north band

This is 7 cycles, the limit, with no spare cycle. If timing ever forces another
stage, the start address of every queued read task moves into flops and edges 1
and 2 are dropped.

Sector stream
~~~~~~~~~~~~~

A sector is 64 bank reads, one every other cycle, and 128 host beats, one a
cycle. The host read engine takes the next sector's address from its own
counter and looks it up while the current sector streams, so the next sector's
first word is in the output stage when the last beat of the current one leaves.
A hit sector therefore streams in 128 cycles while the host stays ready and no
fill or host write uses the bank. The base revision gives fill writes priority
over host reads in a bank, so a fill into the other entry of the bank holds the
host for as long as it writes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - task table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - Descriptors and progress of 32 tasks.
   * - line buffer
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``LINES``/2
     - Two entries a bank.

The wrappers tie the BIST inputs low and the bit masks high, drive ``A_DLY``
high as the datasheet asks, and write whole 64-bit words only. ``A_MEN`` is the
access enable, ``A_WEN`` is the enable with the write flag and ``A_REN`` the
enable without it.

Read timing
~~~~~~~~~~~

``A_DOUT`` arrives late in the cycle, so it goes straight into a capture
register placed at the macro's pins, with no logic in between. The budget at
the slow corner is as follows.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - 512x64
     - 64x64
   * - Clock period
     - 8.333
     - 8.333
   * - Setup uncertainty
     - 0.25
     - 0.25
   * - ``A_CLK`` to ``A_DOUT`` (slew and load of one flop)
     - 6.4 to 6.6
     - 5.2
   * - The same with 5% derate
     - 6.7 to 6.9
     - 5.5
   * - Setup of a scan flop
     - 0.31
     - 0.31
   * - Left for clock skew and the wire to the capture register
     - 0.8 to 1.0
     - 2.3

Less than a nanosecond is left for the bank macros. ``A_CLK`` and its 64
capture registers therefore hang from one clock buffer a level above the
leaves, since the kit's fanout limit of 8 rules out one shared leaf. The clock
script checks that their skew is at most 0.2 ns, which leaves about 0.6 ns for
the wire and the derate on the last clock stage.

The inputs are easier for setup. The macro needs 0.3 to 0.5 ns of setup on
address and enables, so after the launching flop, uncertainty and derate about
6.5 ns remain, of which the arbiter and the selects take about 1.5 ns and about
5 ns are left for the wire from the requesting band. The longest such wire,
from the south band to bank 11, is about 4 mm and takes under 3 ns when
buffered.

Hold is the harder side for the inputs. The macros ask for up to about 1.05 ns
of hold on data and address at the slow corner and about 0.4 ns at the fast
corner, so hold repair is expected on those inputs, and the setup slack above
leaves room for it.

Floorplan
---------

The core is 2,690.40 x 1,791.72 um, derived under Sizes and margins. The twelve
banks stand in three columns of four rows, and each pair of rows faces a shared
bank channel with its pin edges, so no bank's pins face another bank's back.
The macro's pins are on its lower edge in R0. Every bank row starts on the
3.78 um placement-row grid.

.. list-table::
   :header-rows: 1

   * - Band (south to north)
     - Height (um)
     - Contents
   * - south band
     - 139.86
     - Flash ports, fill and drain engines, die request queue, the drain
       readers' 2:1 read-return stage, ``clk`` entry.
   * - row D, banks 0 to 2
     - 191.34
     - MX, pins up.
   * - bank channel 2
     - 209.34
     - ``dpe_bank`` of banks 0 to 5 under their pins, first read-return stage.
   * - row C, banks 3 to 5
     - 191.34
     - R0, pins down.
   * - middle band
     - 364.32
     - Task SRAM at its foot in the centre column (MX, pins up), directory
       above the task SRAM's pins, task table, prefetch, host engines with
       the host reader's 2:1 read-return stage, register file and port at
       the west end.
   * - row B, banks 6 to 8
     - 191.34
     - MX, pins up.
   * - bank channel 1
     - 209.34
     - ``dpe_bank`` of banks 6 to 11, first read-return stage.
   * - row A, banks 9 to 11
     - 191.34
     - R0, pins down.
   * - north band
     - 103.50
     - Host ports, descriptor intake, ready map, host edge registers.

The columns are flush with the core's west and east edges and leave two
vertical channels of 168.48 um between them. Every macro has a 10 um halo, and
the placement rows stop 10 um short of it. Beside the bank rows the halos span
the vertical channels, so no cell stands there and the channels keep all their
Metal2 and Metal4 tracks for wires. The tie cells of each bank's SRAM stand in
that bank's strip under the pin edge. No logic is placed between the back
of row C and the task SRAM. Every north-south signal between
bands uses these channels on Metal2 and Metal4, because the macros block
Metal1 to Metal4 and Metal5 runs east-west. Each bank channel carries the three
write buses and the control of its six banks east-west. The long east-west
buses run on Metal5 over the neighbouring bank rows, between the power straps,
and drop into the channel at the pins. The first read-return stage of a bank
channel (``u_select1`` or ``u_select2``) stands in the middle of the channel,
between the two rows of bank strips, so only the selected words for the three
readers leave it. The drain readers' final select is in the south band and the
host reader's beside the host read engine in the middle band, so no read data
crosses a row twice.

Host pins are placed along the north edge and flash pins along the south edge.
The register port, scan, ``test_mode``, ``rst_n``, ``fw_clk`` and ``fw_rst_n``
pins are on the west edge within the middle band. ``clk`` enters on the south
edge at the foot of the west vertical channel, and its tree starts at the
centre of the middle band.

The power grid has Metal1 rails, Metal5 east-west straps and TopMetal1
north-south straps, with a ring on Metal5 and TopMetal1. Metal5 straps cross
every macro to reach its Metal4 supply pins. Nothing is drawn on TopMetal2,
which belongs to the chip. The straps' widths and pitches, the feed points and
the IR-drop share are given in *Dunstable-DPE integration notes*.

Sizes and margins
-----------------

Outline
~~~~~~~

Each bank macro is 784.48 x 191.34 um (0.150 mm²) and the task macro 784.48 x
64.36 um (0.050 mm²), so the 13 macros take 1.85 mm². The cells, with scan
flops and repair buffers, are estimated at 0.65 mm² (32,000 cells at about
20 um² each). At 52% utilization that needs 2.50 / 0.52 = 4.81 mm², and a 3:2
rectangle of that area is 2,686 x 1,791 um. On the site and row grids this
becomes 5,605 sites of 0.48 um by 474 rows of 3.78 um, or 2,690.40 x
1,791.72 um, and the die adds a margin for the supply ring, 2,740.32 x
1,844.64 um.

The bands fill the same height. Four bank rows take 765.36 um, the two bank
channels 418.68 um, and the middle, south and north bands the remaining
607.68 um. Across, three columns take 3 x 784.48 = 2,353.44 um, so each
vertical channel is (2,690.40 - 2,353.44) / 2 = 168.48 um.

The outline is fixed at RTL freeze from the synthesized area. The frozen RTL
maps to 641,822 um² of cells once the flops are replaced by scan flops and the
tie cells are added at the floorplan (38,778 cells, run route-1), beside
1,851,718 um² of macros. At 52% utilization that asks for 2,493,540 / 0.52 =
4.795 mm² of core, and a 3:2 rectangle of that area is 2,682 x 1,788 um. Rounded
up onto the site and row grids and to three bank columns with two vertical
channels of 168.48 um, it stays at 2,690.40 x 1,791.72 um (5,605 sites by 474
rows, 4.820 mm²), where the floorplan measures 51.7%. The die is 2,740.32 x
1,844.64 um with the margin for the supply ring. Placement and repair take the
cells to 698,553 um² (52.9%), and the clock tree with hold repair to
805,194 um² (55.1%).

Bank channels
~~~~~~~~~~~~~

At the widest cut of a bank channel, beside a vertical channel, we count these
east-west wires:

* three write buses of 78 wires (request, bank, address and 64 data bits), 234
  wires,
* three read requests of 14 wires each and six grants, 48 wires,
* one column's read data for three readers, 3 x 64 = 192 wires.

That is about 470 wires. The flow's routing tracks are 0.48 um apart on Metal3
and Metal5, so a 209.34 um channel has 2 x 436 = 872 tracks before the straps,
and the wires take 54% of them. The pin escapes of six pin edges, with their
tie-offs, take much of the rest. A channel of 140 um would have had only 580
tracks for the same 470 wires, which is why the channels are about 210 um and
the long buses go on Metal5 over the rows.

Crossing the bank rows
~~~~~~~~~~~~~~~~~~~~~~

Every signal between the middle band and the south band or bank channel 2
crosses row C, and the count for row B is about the same.

.. list-table::
   :header-rows: 1

   * - Signals across row C
     - Wires
   * - Fill write buses to banks 6 to 11, with grants
     - 158
   * - Host write bus to banks 0 to 5, with grant
     - 79
   * - Read requests (host read to channel 2, drains to channel 1)
     - 45
   * - Drain read data from channel 1
     - 130
   * - Host read data from channel 2
     - 65
   * - Directory and fill engines (filling and wanted flags, landed sectors)
     - 138
   * - Directory and drain engines
     - 34
   * - Die request queue push and program sent
     - 58
   * - Resets, scan and events
     - about 10
   * - Total
     - about 720

We budget 750 signals. At the flow's 0.42 um track pitch, Metal2 and Metal4 in
the two vertical channels give 4 x 401 = 1,604 tracks. We
plan on 1,400 of them and keep the rest for the power grid's via stacks and
detours at the macro corners. The crossing then takes 54% of its tracks. The
first placement's global route checks this budget.

SRAM capture skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture budget is derived under Read timing above. It sets the one tight
rule for the clock tree, 0.2 ns between ``A_CLK`` and its capture registers.

The insertion delay is estimated from the wire the clock must cover. The trunk
from the pin at the foot of the west vertical channel to the centre of the
middle band is about 1.4 mm (895 um north and 480 um east). From that root the
farthest flops, in the corners of the north and south bands, are about 2.2 mm
away, and the branches to all four corners are alike, so the tree's skew comes
mostly from its leaf levels. At the slow corner a clock wire with a buffer
every few hundred microns costs about 0.05 ns per 100 um, so the 3.6 mm path
takes about 1.8 ns. Two leaf
levels of fanout 8 add about 0.4 ns and the 5% derate about 0.1 ns, so we expect
2.3 to 2.7 ns against the 3.0 ns cap. That is a thin margin, and the clock
script measures it on the routed design.

Directory decision
~~~~~~~~~~~~~~~~~~

The lookup runs from the sector address register through 24 comparators of 30
bits, the qualification with the precomputed state flags and the sector's valid
bit, and the hit encoder into the registered line index. It takes about 2.5 ns
at the slow corner, because the directory is a compact cluster beside the task
SRAM and the broadcast stays short. Everything that does not depend on the
looked-up address (victim, hit-able flags, the pin-cap flag) is precomputed into
registers.

Other line counts
~~~~~~~~~~~~~~~~~

The floorplan is drawn for 24 lines. At 20 lines the same rules give an outline
of about 2,510 x 1,670 um and vertical channels of only about 77 um, and at 28
lines the fourteen banks need a fifth row that does not fit the height. The first
synthesis kept ``LINES`` = 24 (run record *synth-1: first full synthesis and
the choice of LINES*). Had it moved, the floorplan would have been derived
again by the same rules before the first placement.

Late-change readiness
---------------------

The next stepping adds hit-under-fill. A host read lookup then also hits in a
FILLING line whose sector is valid, and a bank whose fill and host read both
wait grants the side that was not granted in the previous cycle, updated on
every grant. The host keeps its read every other cycle, so a sector still
streams in 128 cycles while its line fills. The protocol models keep every
property when the valid sectors of a FILLING line are served. The change is a
functional ECO on the routed database, with the macros, pins and clock tree
frozen and at most 400 cells added, moved or resized.

We expect 150 to 250 cells. The directory needs a few gates per entry to widen
the hit condition. Each bank arbiter needs one flop for the last grant and about
six gates. Timing repair on the touched paths accounts for the rest.

The base layout therefore holds spare cells beside the directory and beside
each bank arbiter. They are placed before clock tree synthesis, so the spare
flops sit on clock leaves and scan chains like any other flop. Their inputs are
tied low and the gates are kept from optimization.

.. list-table::
   :header-rows: 1

   * - Site
     - Spare gates
     - Spare flops
     - Placement density
   * - each bank arbiter (12)
     - 10 (2 NAND2, 2 NOR2, 2 inverters, MUX2, A21OI, O21AI, XOR2)
     - 2
     - 40%
   * - directory
     - 40, the same mix four times
     - 8
     - 44.5% of the region beside the task SRAM

That is 192 spare cells, against the change's one flop and about six gates in
each arbiter. The placer's target density is 48%, above every region's fill, so
that each unit spreads over its region instead of packing part of it; the
regions of the arbiters and the directory then keep room for the new cells next
to the logic they join. The task SRAM is a member of the directory's placement
group, since the placer counts only a group's own instances as fixed area there
(run route-3).

Hit-under-fill stepping
-----------------------

The second stepping, ``dpe_huf``, serves a host read from a FILLING line as
soon as the requested sector has landed, instead of waiting for the whole line.
It changes three things: the hit condition in ``dpe_directory``, the
arbitration in every ``dpe_bank`` and in the grant copy of ``dpe``, and the
value of the ``ID`` register. The ports, the pipelines, the entry states and
their transitions, pins, victims, drains and the resets stay as in the base.
What can be seen at the ports is in *Dunstable-DPE interface*, Hit-under-fill
stepping.

``dpe_huf`` is a functional ECO on the routed ``dpe`` database. The frozen RTL
stays as it is, and the change is the patch ``eco/dpe_huf_rtl.patch``, which
``make huf-src`` applies to a copy of ``rtl/``.

Hit condition
~~~~~~~~~~~~~

A lookup hits when the tag is present and the requested sector is valid,
whatever the entry's state. Valid bits are set only by a landed fill sector or
a written host sector, so this adds exactly the landed sectors of FILLING lines
to the base's hits. Take a line read of entry 7 for all four sectors. Once the
last beat of sector 2 is in the SRAM, a lookup of sector 2 hits from the next
cycle on, while sectors 0, 1 and 3 still miss.

A refill keeps the valid bits of the sectors that it does not read, so the
base's rule that a host read lookup treats an entry whose refill is being
applied as FILLING is dropped as well. Those sectors hit before, during and
after the refill.

The prefetcher's ready check uses the same hit, so a queued read task becomes
ready once its first sector has landed, while the rest of its first line may
still be on its way. Later sectors of the task are looked up and retried as in
the base, and each hits from the cycle after its last beat is written.

The decision loses logic. Each entry's qualification is its valid bit for the
requested sector, ANDed with the tag match before the reduction, and the state
flags and the refill term drop out. The one-cycle decision and the 7-cycle hit
are unchanged.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank arbiter holds two more flops, ``host_turn`` and ``host_wait``.
``host_turn`` is set in every cycle in which the bank grants a fill write (from
either fill engine), cleared in every cycle in which it grants a host read, and
held otherwise. ``host_wait`` is set in every cycle in which the host read asks
for the bank and is refused, and cleared in every other cycle. A core reset
clears both. The host read is *ahead* while both are set, and while it is ahead
and no host write asks for the bank, it goes ahead of both fill writes.
Otherwise the base's fixed order holds.

.. list-table::
   :header-rows: 1

   * - ``host_turn`` and ``host_wait``
     - Order in the bank
   * - not both set
     - fill 0, fill 1, host write, host read, drain 0, drain 1 (as in the
       base)
   * - both set, no host write asking
     - host read, fill 0, fill 1, drain 0, drain 1
   * - both set, host write asking
     - as in the base

The host read engine asks again for the same bank in the cycle after a refused
read, since its head entry, sector and word stay until the read issues and its
credit only grows while nothing issues. A bank whose host read is ahead
therefore always sees that read again, and no host write, because one task
executes at a time; the last row only keeps the host write's grant the same as
in the base. When a fill and a host read both keep asking, the bank grants the
fill first, then the host read that it refused, and then the two alternately.
A fill grant or a host read grant in a cycle that the other side does not
contest still counts as that side's turn. Fill 0 still goes ahead of fill 1,
and drains still take only the cycles that no writer and no host read uses.

The term that holds the fills comes from the two flops alone and not from the
host read's request, since the request is decoded from the directory's lookup
result in the same cycle: on the first layout of the stepping, where the fills
waited for the request, the path from the directory's result register through
the host read engine, every arbiter and back to the fill engines' grants missed
8.333 ns by 3.574 ns at the slow corner after repair (run *huf-5*).

The grant copy in ``dpe``, which works every requester's grant out again from
the requests, needs the same flags. It takes the ``host_ahead`` output of all
twelve banks, the AND of each bank's two flops, from the bank channels. A fill
is held when the flag of the bank that it addresses is set. Since one bank at
most holds the flag, and only while the host read asks for it, the host read
is granted when its request and any flag are set. There are no spare flops
beside the grant copy, so it cannot keep flags of its own, and the flags leave
flops, so they arrive early in the cycle. The check in ``dpe`` that holds the
copy's grants to the banks' own grants also holds the host read engine to
asking again after a refusal.

The host read engine asks again in the cycle after a refused read. While a
fill writes into the bank every cycle, the two sides therefore take turns
cycle by cycle, and a 64-bit word every other cycle is what the host stream
needs. A sector still streams in 128 cycles while its line fills, and a fill
stream into a bank that the host reads slows to a beat every other cycle. The
same holds for a fill into the other entry of the bank. The first read of a
hit under fill goes at once when no fill asks for the bank in that cycle, and
one cycle later otherwise.

Both rules are model-checked (*Dunstable-DPE protocol models*, Hit-under-fill
stepping). The lookup pipeline model keeps every property under the new hit
rule, and a cycle model of one bank shows a sector of a filling line leaving
without a gap under the turns and with one under the base's fill-first order.

Requests on a filling line
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What the design does
   * - Host read of a landed sector while the rest of the line fills
     - The lookup hits. The line keeps its state and its ``wanted`` bits, and
       the fill goes on into the other sectors.
   * - Host read of a sector that has not landed
     - The lookup misses and is retried as in the base, with the prefetcher's
       turn after each miss. It hits from the cycle after the sector's last
       beat is in the SRAM, since there is no bypass.
   * - Fill beat and host read for one bank in one cycle
     - The fill wins, unless the host read was refused in the last cycle
       and the bank granted a fill last (``host_turn`` and ``host_wait``).
   * - Write task on a filling line
     - As in the base. A host write lookup is not granted on a FILLING line,
       so it is retried until the line is CLEAN.
   * - Drain or eviction choice
     - As in the base. A FILLING line is never a victim and never drains, and
       a hit takes no pin. The read task's own pin, from its prefetch lookup,
       keeps the line in the buffer after it has become CLEAN until the host
       leaves it.
   * - Core reset during a hit under fill
     - Every entry becomes FREE and every ``host_turn`` and ``host_wait``
       flop is cleared with the rest of the core. The neighbours are reset
       too, so neither the host stream nor the fill stream resumes.
   * - Firmware reset during a hit under fill
     - No effect on the core. The stepping adds no register on ``fw_clk``.

Telling the steppings apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ID`` register reads 0x44504531 ("DPE1") in ``dpe`` and 0x44504532
("DPE2") in ``dpe_huf``. It is the only difference that firmware can read
directly. Nothing else in the register map or at the ports tells the steppings
apart, although ``HIT_COUNT`` and ``MISS_COUNT`` will usually show fewer misses
in ``dpe_huf`` for the same traffic. The register file in ``dpe_regs`` still
answers with the base value, and ``dpe_reg_port`` flips bits 1:0 of the
response when firmware reads word 0. We keep the change out of the register
file so that its netlist, with the adder tree of the queued-task count, stays
exactly the base's, which the equivalence proof of the ECO needs.

Size of the change
~~~~~~~~~~~~~~~~~~

The change adds two flops to each bank arbiter, 24 in all, on the two spare
flops beside each arbiter, and none in the directory. Counted from the patch, it
needs about 170 cells before timing repair: about twelve in each arbiter, of
which all but the nine address multiplexers and one NAND3 are the arbiter's
spare gates, about 15 in the grant copy of ``dpe``, at most one for each of the
24 directory entries and a few for the ``ID`` step. The directory's change
removes more gates than it adds (426 cells fewer in synthesis, run record
*huf-synth-1*).

A bank selects its write data by the writers' own order, not by the grants. The
data are unused when the bank grants a read, and the host read's turn then
stays off the 64-bit select, which keeps the write data path as short as in
the base and leaves the select's cells untouched. One new dependency crosses
the floorplan: the ahead flags go from the bank channels to the grant copy,
straight from flops. The cells of the grant copy and of the ``ID`` step lie
outside the directory and the arbiters, so the ECO touches them too.

The ECO keeps the base's clock tree whole, wires included. The new flops are
spare flops, which are on the tree from the start, so no clock net gains or
loses a load. Through the patch and every repair pass each clock net keeps its
wires, the cells on clock nets keep their size, and new signal wires go round
the clock wires. A pass that would change a clock net stops, and the routed
result is compared with the base's clock wires before fill.
