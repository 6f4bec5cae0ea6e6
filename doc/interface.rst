Dunstable-DPE interface
=======================

Dunstable-DPE sits between the command decoder and SD interface on the north
side and the ECC and flash interface manager on the south side. This document
gives everything that can be seen at its ports and registers, so that the block
can be verified from it alone. Internal structure is in the specification.

All sizes below are for ``LINES`` = 24, which gives 24 buffer lines (entries 0
to 23) in 12 banks. A block is one 512-byte sector. A line is four consecutive
sectors of flash, aligned to four, so the line address of block ``b`` is
``b[31:2]`` and its sector within the line is ``b[1:0]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 120 MHz (8.333 ns). Every port except the register port is
       sampled and driven on its rising edge.
   * - ``fw_clk``
     - in
     - Firmware clock, 60 MHz (16.667 ns), asynchronous to ``clk``. The register
       port is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously and released through a
       two-stage synchronizer on ``clk``.
   * - ``fw_rst_n``
     - in
     - Firmware reset, active low, asserted asynchronously and released through
       a two-stage synchronizer on ``fw_clk``.

Both clocks must run during a reset. ``rst_n`` must stay low for at least 8
``fw_clk`` periods (133.3 ns, 16 ``clk`` periods), which lets the register
port's half on ``fw_clk`` see the core reset and finish an access in flight.
``fw_rst_n`` must stay low for at least 4 ``fw_clk`` periods (66.7 ns).

A core reset clears every task, the ready map, the directory (every line
becomes FREE), the configuration and the counters. The buffer SRAMs keep their
contents, but nothing in them is reachable afterwards. While the core is in
reset, every ready output of a core port is low and every valid output is low,
and no transfer is accepted on either side. ``rst_n`` is the controller's core
reset and is shared by the command decoder, SD interface and flash manager, so
no transfer in flight on a core port survives it. The first cycle in which a
core port can accept a transfer is the fourth rising edge of ``clk`` after
``rst_n`` rises. Data outputs (``host_rd_data``, ``die_req_data``, the drain
data and tags, ``reg_rdata``) are undefined while their valid or acknowledge
is low, including after a reset. Every valid, ready, acknowledge, ``reg_err``
and ``ready_map`` output is defined from the start of a reset.

A firmware reset alone resets only the register port's half of the crossing.
The core keeps running, and configuration, counters, tasks and traffic are not
changed. An access that the core had already started completes inside the
core (a write takes effect), but its acknowledge is lost.

Whether or not the core is in reset, the register port starts an access, or
refuses it with ``reg_err``, from the fifth rising edge of ``fw_clk`` after
``fw_rst_n`` rises, and judges it by whether the core is then in reset. An
access held on ``reg_req`` through the reset is started or refused at that
edge. When the core is running, its ``reg_ack`` can come later than usual
while the core side finishes the old access.

In ``test_mode`` both synchronizers are bypassed and the reset ports act
directly, so that the tester controls the resets.

Handshakes
----------

Every link on ``clk`` is valid/ready. A transfer takes place on a rising edge
at which both valid and ready are high. Once valid is high it stays high, with
its data unchanged, until the transfer. Ready can change at any time and is not
a function of valid in the same cycle. Valid and ready outputs are driven from
registers.

Ports
-----

North edge, to the command decoder and SD interface (4.2 ns outside the block,
in and out):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - Queued-task descriptor handshake.
   * - ``desc_data``
     - in
     - 64
     - Descriptor (format below).
   * - ``ready_map``
     - out
     - 32
     - Bit ``t`` is high while task ``t`` is ready for execution. Registered.
   * - ``host_cmd_valid``, ``host_cmd_ready``
     - in, out
     - 1, 1
     - Execute-task request handshake.
   * - ``host_cmd_task``
     - in
     - 5
     - Task to execute.
   * - ``host_cmd_write``
     - in
     - 1
     - 1 for a write task, 0 for a read task.
   * - ``host_rd_valid``, ``host_rd_ready``
     - out, in
     - 1, 1
     - Host read stream handshake.
   * - ``host_rd_data``
     - out
     - 32
     - Read data, one 32-bit word a beat.
   * - ``host_rd_last``
     - out
     - 1
     - High on the last beat (beat 127) of each sector.
   * - ``host_wr_valid``, ``host_wr_ready``
     - in, out
     - 1, 1
     - Host write stream handshake.
   * - ``host_wr_data``
     - in
     - 32
     - Write data, one 32-bit word a beat.
   * - ``host_wr_last``
     - in
     - 1
     - Expected on beat 127 of each sector. It is checked, not used (see
       ``WRITE_LAST_ERRORS``).

South edge, to the ECC and flash manager (3.3 ns outside the block, in and
out). The two fill streams are alike, as are the two drain streams.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``die_req_valid``, ``die_req_ready``
     - out, in
     - 1, 1
     - Die request handshake.
   * - ``die_req_data``
     - out
     - 48
     - Die request (format below).
   * - ``fill0_valid``, ``fill0_ready``
     - in, out
     - 1, 1
     - Fill stream handshake (``fill1_`` alike).
   * - ``fill0_data``
     - in
     - 64
     - One 64-bit word of a sector a beat.
   * - ``fill0_line``
     - in
     - 5
     - Buffer entry that the beat belongs to, as given in the line read.
   * - ``fill0_sector``
     - in
     - 2
     - Sector within the line.
   * - ``fill0_last``
     - in
     - 1
     - High on the last beat (beat 63) of a sector.
   * - ``drain0_valid``, ``drain0_ready``
     - out, in
     - 1, 1
     - Drain stream handshake (``drain1_`` alike).
   * - ``drain0_data``
     - out
     - 64
     - One 64-bit word of a sector a beat.
   * - ``drain0_line``
     - out
     - 5
     - Buffer entry, as given in the program command.
   * - ``drain0_sector``
     - out
     - 2
     - Sector within the line.
   * - ``drain0_last``
     - out
     - 1
     - High on beat 63 of each sector.

West edge, on ``fw_clk`` (6.7 ns outside the block, in and out):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Access request, four-phase.
   * - ``reg_ack``
     - out
     - 1
     - Access acknowledge, four-phase.
   * - ``reg_err``
     - out
     - 1
     - Valid while ``reg_ack`` is high: the access failed.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write.
   * - ``reg_addr``
     - in
     - 8
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high.

Test ports, west edge: ``test_mode`` (in), ``scan_en`` (in), ``scan_in[8:0]``
(in) and ``scan_out[8:0]`` (out). ``test_mode`` and ``scan_en`` are 0 in
functional operation. Chains 0 to 7 are on ``clk`` and chain 8 is on
``fw_clk``.

Data order
----------

A sector is 64 words of 64 bits, word ``w`` holding bytes ``8w`` to ``8w+7``
with the lowest byte in bits 7:0. Fill and drain beats carry words 0 to 63 in
order. The host streams carry each word as two beats, bits 31:0 first, so host
beat ``2w`` is word ``w`` bits 31:0 and beat ``2w+1`` is bits 63:32.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``start``
     - First block of the task.
   * - 47:32
     - ``count``
     - Number of blocks, 1 to 65535.
   * - 52:48
     - ``task``
     - Task number, 0 to 31.
   * - 53
     - ``write``
     - 1 for a write task, 0 for a read task.
   * - 63:54
     - reserved
     - Ignored.

``desc_ready`` is high whenever the block is out of reset and the task table
can take a write, so a descriptor is normally accepted in the cycle it is
offered, and at most a few cycles later when host commands are using the task
table. A descriptor is rejected when its task number is already queued or
executing, or when ``count`` is 0. A rejected descriptor is still accepted at
the handshake, then dropped and counted in ``DESC_REJECTS``. Blocks of a task
are contiguous and may start and end anywhere within a line. A task never
wraps past block 0xFFFFFFFF.

Ready map and task execution
----------------------------

A queued write task is ready one to nine cycles after its descriptor is
accepted. A queued read task is ready once its first sector can be served from
the buffer, that is when the line holding ``start`` is CLEAN, STAGED or
DRAINING with that sector valid. From then until the task is executed, the
line is pinned and cannot be evicted. A line is pinned for a read task that is
not executing only while fewer than ``LINES``-2 lines are pinned in all, even
when the line is pinned already for another task. A read task can therefore
stay not ready with its first sector in the buffer.

The host executes one task at a time. ``host_cmd_ready`` is high when no task
is executing and the block is out of reset, and low from the accepted command
until the executing task completes. A command is rejected when its task is not
ready or ``host_cmd_write`` does not match the task's direction. A command is
judged by the ready map of the cycle after its handshake, so a command whose
handshake is at the edge at which its task's bit rises is accepted if its
direction matches. A rejected command is accepted at the handshake, dropped
and counted in ``CMD_REJECTS``, and ``host_cmd_ready`` is high again on the
next cycle. For an accepted command the task's ready-map bit falls on the next
edge.

A read task streams ``count`` sectors on ``host_rd``, 128 beats a sector in
block order, with ``host_rd_last`` on beat 127 of each. It completes on the
handshake of its last beat. A write task takes ``count`` sectors on
``host_wr``, 128 beats each, and completes when the last word has been written
into the buffer. Once a task completes, its task number can be queued again.
Completion is seen at the ports as the edge at which ``host_cmd_ready`` rises.
A descriptor for that task number whose handshake is at that edge or later is
queued, and one whose handshake comes earlier can be queued or rejected.

For a read whose first sector is in the buffer, with no other port using its
bank and the host ready, the first ``host_rd`` handshake comes 7 cycles after
the ``host_cmd`` handshake (the handshake at edge 0 and the first beat at edge
7). A sector that is in the buffer streams its 128 beats in 128 consecutive
cycles while the host stays ready and no fill or host write uses the bank. A
sector that is not yet in the buffer is waited for. ``host_rd_valid`` stays low
while the engine waits, and the stream continues with no gap in the data order.

A write sector is accepted at one beat a cycle while its line is in the buffer
and is neither FILLING nor DRAINING, and no fill writes into its bank. A write
to a line that is not in the buffer takes a free or clean line, and
``host_wr_ready`` stays low while no line can be taken or the line is FILLING
or DRAINING.

Die requests
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47
     - ``program``
     - 0 for a line read, 1 for a program command.
   * - 46:45
     - ``die``
     - Flash die, equal to ``line_address[1:0]``.
   * - 44:15
     - ``line_address``
     - Line address, block address bits 31:2.
   * - 14:10
     - ``entry``
     - Buffer entry, 0 to ``LINES``-1.
   * - 9:6
     - ``sectors``
     - Sector mask, bit ``s`` for sector ``s`` of the line.
   * - 5:0
     - reserved
     - Driven to 0.

The block issues a line read only for a line that is not in the buffer, or
for the missing sectors of a line that a host write brought in without them, so
a line that stays in the buffer is never read twice. A new line takes a FREE
entry if there is one, else the least recently allocated CLEAN entry that is not
pinned. So with the buffer full of unpinned CLEAN lines, lines leave in the
order in which they were brought in.

A line read asks the flash manager to return the sectors in the mask on a fill
stream, tagged with ``entry``. A program command asks it to program the
sectors in the mask, whose data follow on a drain stream tagged with
``entry``. Requests leave in the order the block issues them, and the flash
manager completes the requests to one die in that order. The block issues a
program command for a line before any later read of the same line, so a read
after a program returns the programmed data.

Fill streams
------------

The flash manager returns each requested sector as 64 beats on one fill
stream, with no beat of another sector between them (``fill_valid`` can be low
between beats). ``fill_line`` and ``fill_sector`` are constant over the sector
and ``fill_last`` is high on beat 63. Sectors of one line can come on either
stream in any order, and the two streams can run at once. ``fill1_ready`` can
fall for a cycle after ``fill1`` loses its bank to ``fill0``, since ``fill0``
always wins a bank that both address. Both are low during reset. A sector
becomes valid in the buffer when its last beat has been written. A line leaves
FILLING for CLEAN when every sector in its mask has landed.

A beat whose entry is not FILLING, or whose sector was not requested or is
already valid, is accepted, dropped and counted in ``STRAY_FILL_BEATS``. It
never changes the buffer. Stray beats need not come in whole sectors, and a
stray run of any length leaves the next sector on the stream as it is.

Drain streams
-------------

A line that holds host write data (STAGED) is drained once the executing write
task no longer writes into it, that is when the task has moved on to another
line or has completed. The block then issues a program command with the mask of
its written sectors, and the line becomes DRAINING. The sectors follow on one
drain stream, in ascending sector order, each as 64 beats with ``drain_last``
on beat 63. The first beat leaves only after the program command has been
accepted on ``die_req``. When the last beat of the last sector has been
accepted, the line becomes CLEAN. A host write to a DRAINING line waits, and
makes the line STAGED again once it has been written.

Register port
-------------

The register port uses a four-phase handshake on ``fw_clk``. The CPU raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all
four until ``reg_ack`` rises. The block raises ``reg_ack`` with ``reg_rdata``
and ``reg_err``, and holds them until ``reg_req`` falls. The block then lowers
``reg_ack`` at the next rising edge of ``fw_clk``, and the next access may
start once ``reg_ack`` is low. Without a reset, ``reg_ack`` rises within 12
``fw_clk`` cycles of ``reg_req``.

While the core is in reset, or when a core reset begins during an access, the
access completes within 4 ``fw_clk`` cycles with ``reg_err`` high. For an
access offered before the fifth rising edge of ``fw_clk`` after ``fw_rst_n``
rises, the 4 cycles count from that edge. A read then returns 0 and a write is
dropped. An access whose acknowledge was already on its way back when the core
reset began (within about two ``fw_clk`` cycles of ``reg_ack``) can instead
complete normally, so either outcome is correct in that window. An access to
an address that is not in the map, or a write to a read-only register,
completes with ``reg_err`` high, reads returning 0 and writes doing nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x44504531
     - Block identifier.
   * - 0x04
     - ``CONFIG``
     - RW
     - 0x0000000A
     - Bits 2:0 prefetch depth (lines read ahead of the line that the host
       read engine looks up next, 0 to 7), bit 3 prefetch enable. Other bits
       read 0.
   * - 0x08
     - ``STATUS``
     - RO
     - 0x00180000
     - Bits 5:0 queued tasks (executing one included), bits 13:8 pinned
       lines, bits 21:16 FREE lines, bit 24 a task is executing.
   * - 0x0C
     - ``READY_MAP``
     - RO
     - 0
     - Copy of ``ready_map``.
   * - 0x10
     - ``QUEUED_MAP``
     - RO
     - 0
     - Bit ``t`` set while task ``t`` is queued or executing.
   * - 0x20
     - ``HIT_COUNT``
     - RO
     - 0
     - Host read sector lookups that hit.
   * - 0x24
     - ``MISS_COUNT``
     - RO
     - 0
     - Host read sector lookups that missed, retries included.
   * - 0x28
     - ``LINE_READS``
     - RO
     - 0
     - Line reads issued on ``die_req``.
   * - 0x2C
     - ``PROGRAMS``
     - RO
     - 0
     - Program commands issued on ``die_req``.
   * - 0x30
     - ``STRAY_FILL_BEATS``
     - RO
     - 0
     - Fill beats dropped.
   * - 0x34
     - ``DESC_REJECTS``
     - RO
     - 0
     - Descriptors dropped.
   * - 0x38
     - ``CMD_REJECTS``
     - RO
     - 0
     - Host commands dropped.
   * - 0x3C
     - ``WRITE_LAST_ERRORS``
     - RO
     - 0
     - Host write beats whose ``host_wr_last`` differs from the beat number.
   * - 0x40
     - ``COUNTER_CLEAR``
     - WO
     - n/a
     - A write of any value clears the eight counters. Reads return 0 with
       ``reg_err`` high.

Counters are 32 bits and wrap. A counter that counts two events in one cycle
(two fill streams) adds both. A register read returns the value after every
event up to the core cycle in which the access is performed.
``STRAY_FILL_BEATS`` and ``WRITE_LAST_ERRORS`` count a beat when the block
takes it from its two-entry edge buffer. That can be some cycles after the
beat's handshake, while the beats ahead of it wait for their bank.

Each queued read task has its first line read, which is what makes it ready.
For the executing read task, the line that the host read engine looks up next
is read, and with prefetch enabled also up to ``depth`` lines beyond it. The
engine looks up each sector while the sector before it streams, and it moves
to the next line once the lookup of the current line's last sector has hit.
With prefetch disabled, or a depth of 0, each line is therefore read once the
lookup of the last sector of the line before it has hit. For a task that reads
whole lines, that is about when the host starts on sector 2 of the line
before.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two queued read tasks on one line
     - Both are served from one buffer line, which stays pinned until both
       have executed past it.
   * - A host write to a line that is FILLING
     - ``host_wr_ready`` stays low until the line is CLEAN, then the write
       proceeds and the line becomes STAGED.
   * - A host write to a line that is DRAINING
     - ``host_wr_ready`` stays low until the drain ends and the line is CLEAN.
       The new data then stage the line again and drain in a later program
       command, which the flash manager completes after the first.
   * - A read of a sector that the host has written (STAGED or DRAINING)
     - A hit. The host reads the written data, whether or not it has been
       programmed yet.
   * - A read of a sector not yet in a STAGED line
     - The read waits. The line is drained first, then the missing sectors are
       read from flash, so the read returns flash data for that sector.
   * - A read of a line after its write task
     - The read returns the written data, from the buffer or from flash after
       the program, since the program command leaves before any later read of
       that line.
   * - A fill and a host read in one bank
     - The fill write wins, and the host read waits for a cycle in which the
       bank has no fill write.
   * - A fill and a host write in one bank
     - The fill write wins, and ``host_wr_ready`` can fall while it writes.
   * - Two fill streams in one bank
     - ``fill0`` wins, and ``fill1_ready`` is low in that cycle.
   * - A drain read and a host read in one bank
     - The host read wins. A drain read waits for a free cycle.
   * - A descriptor and a host command in one cycle
     - Independent. A host command for a task whose descriptor is accepted in
       the same cycle is rejected, since that task is not yet ready.
   * - A register access during either reset
     - Completes with ``reg_err`` as above, or waits as above for a firmware
       reset.

Order is free in these cases: which fill stream carries a sector, the order in
which queued read tasks become ready, which drain stream carries a line, and
the order of line reads for different lines.

Hit-under-fill stepping
-----------------------

The second stepping, ``dpe_huf``, serves a read from a line that is still
being filled as soon as the requested sector has landed. Everything above
holds for it except what this section lists.

The ports stay exactly as they are. No port is added, removed, widened or
moved, and the handshakes, budgets, data order, descriptor and die request
formats, register map, counters, resets and reset lengths are those of the
base. What differs can only be seen in the timing and order of transfers, in
the ready map and in three registers.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dpe``
     - ``dpe_huf``
   * - ``ID``
     - 0x44504531 ("DPE1")
     - 0x44504532 ("DPE2")
   * - A read task becomes ready
     - when the line holding ``start`` is CLEAN, STAGED or DRAINING with that
       sector valid
     - when the sector holding ``start`` is valid, also while its line is
       still FILLING
   * - A read of a sector that has landed in a line that is still FILLING
     - waits until every requested sector of the line has landed
     - served at once
   * - A fill and a host read in one bank
     - the fill wins
     - they take turns (below)
   * - ``fill0_ready``, ``fill1_ready``
     - ``fill0_ready`` is high whenever the block is out of reset, and
       ``fill1_ready`` falls only after ``fill1`` loses its bank to ``fill0``
     - either can also fall for a cycle after losing its bank to a host read
   * - ``HIT_COUNT``, ``MISS_COUNT``
     - a lookup of a FILLING line misses
     - a lookup of a landed sector of a FILLING line hits

Firmware tells the steppings apart by ``ID`` alone.

A sector is valid in the buffer once its last beat has been written, as in the
base, and a read can be served from the cycle after that. No beat of a sector
leaves on ``host_rd`` before its last fill beat has been accepted on a fill
stream, and the data are those of the fill.

For a read whose first sector is in the buffer, with no other port using its
bank and the host ready, the first ``host_rd`` handshake comes 7 cycles after
the ``host_cmd`` handshake, as in the base. When a fill is writing into the
same bank it can come one cycle later.

Bank turns
~~~~~~~~~~

Each bank remembers which of the two sides, fill writes or host reads, it
granted last, and whether it refused the host read in the previous cycle. A
host read that was refused in the previous cycle goes ahead of the fills when
the bank granted a fill last. Otherwise the fill wins, as in the base, and
every grant to either side counts, contested or not. After a core reset the
fill goes first. ``fill0`` still wins over ``fill1``, and drain reads still
wait for a cycle that no fill and no host read uses.

The host asks again in the cycle after a refused read, so a fill and the host
that both keep asking for one bank are granted in alternate cycles. A sector
that is in the buffer therefore streams its 128 beats in 128 consecutive cycles
while the host stays ready, whether or not a fill writes into the same bank,
and while the host streams from a bank the fill streams into that bank
together take at least one beat every other cycle. No host write uses a bank
while a read task executes.

Where requests meet on a filling line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rows take the place of the base's row for a fill and a host read in one
bank, and add to the other rows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome in ``dpe_huf``
   * - A host read of a landed sector while the rest of the line fills
     - Served. The sector streams in 128 cycles while the host is ready, and
       the line's other sectors go on filling in the cycles between the host's
       reads of the bank.
   * - A host read of a sector that has not landed
     - The read waits. ``host_rd_valid`` stays low from the end of the
       previous sector until the sector has landed, and the stream then goes
       on in data order.
   * - A fill beat and a host read wanting one bank in the same cycle
     - The fill wins, unless the host read was refused in the previous cycle
       and the bank granted a fill last, as above. Which beat of a fill
       stream is delayed by a host read is free.
   * - A write task on a filling line
     - As in the base. ``host_wr_ready`` stays low until every requested
       sector has landed and the line is CLEAN.
   * - A drain or an eviction while a line fills
     - As in the base. A FILLING line is never drained or evicted, whether or
       not the host is reading it, and a line that a read task has started
       stays in the buffer until the task has read past it.
   * - A core reset during a hit under fill
     - As any core reset. The host stream and the fill stream end at once on
       both sides, every line becomes FREE, and the task is gone. The next
       reads after reset find nothing in the buffer, and the bank turns start
       again with the fill first.
   * - A firmware reset during a hit under fill
     - No effect on the host stream, the fill or the ready map.

The order in which the sectors of one line land is free, as in the base, and
so is the order in which the sectors of a filling line are served to the host
relative to the fill of its other sectors, as long as each sector is served
only after it has landed.
