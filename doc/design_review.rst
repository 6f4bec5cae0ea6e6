Dunstable-DPE design review
===========================

The architecture of Dunstable-DPE was reviewed before any design work, and the
line protocol and the crossing were reviewed again when the micro-architecture
was fixed. Each review worked concrete cases through the design and reported
only faults that it could show. Every finding stays in the table below with its
failing case, its severity, the fix now in the design (or the reason for none)
and the test or run that covers it. DR-1 to DR-9 come from the first review,
DR-10 to DR-13 from the second, and DR-14 to DR-19 from the protocol models
(*Dunstable-DPE protocol models*, Findings and Decisions). DR-20 was found by
the first global route, and the band heights that it changed were checked
against the same rules as the first floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The first pipeline loaded eight registers between the ``host_cmd``
       handshake and the first ``host_rd`` handshake, so a cached first sector
       took 8 cycles, and 9 when the task SRAM was busy or a second task word
       had to be read.
     - serious
     - The task SRAM sits beside the directory, and its read capture register
       is the sector address of a first sector. ``host_cmd`` reads have strict
       priority at the task SRAM, and a task's first host lookup at the
       directory. The hit pipeline now takes 7 cycles. If a stage is ever
       added, the start addresses of queued read tasks move into flops.
     - Bench run latency, which measures the latency while descriptors,
       prefetch and write-back contend for the task SRAM and directory. The
       ``hit_latency_cycles`` goal in bench run workload.
   * - DR-2
     - A write task's sectors left on a drain stream tagged only with the
       buffer entry. The flash manager had no flash address for them, and
       nothing ordered a later read of the same line after the program.
     - serious
     - ``die_req_`` carries program commands with the die, line address, entry
       and sector mask. A program command leaves when its line enters
       DRAINING, ahead of the drain beats, which the flash manager matches to
       it by entry. Requests to one die complete in order.
     - Bench run evict, which writes a line, evicts it and reads it back,
       checking the die request order and the data. The message model's trace
       of the same sequence.
   * - DR-3
     - Hit-under-fill as first written alternated only on contested cycles.
       While a line filled, the host got one bank cycle in three, so a sector
       took 192 cycles.
     - moderate
     - A host read that was refused in the previous cycle goes ahead of the
       fills when the bank granted a fill last, so the two sides alternate
       while both keep asking. The rule was first the side not granted
       last, and became the refused read's turn when the fills' grants had
       to come from flops (run huf-5).
     - Test fill_stream of the ``dpe_huf`` bench, in its collide run, which
       streams a sector from each of eight filling lines while the rest of
       the line fills into the bank and measures ``sector_cycles`` at 128,
       with at least 61 fill beats into the bank during each sector. The
       test alternation holds the same with a fill into the bank's other
       entry.
   * - DR-4
     - A core reset alone in the middle of a fill let an old die read return
       after the reset into a reallocated line, or block the fill stream, and
       it cut a drain in the middle of a sector.
     - serious
     - ``rst_n`` is the controller's core reset, shared by every neighbour on
       ``clk``, so no core transfer survives it on either side (stated in the
       integration notes). A fill beat for an entry that is not FILLING is
       accepted, dropped and counted.
     - Bench run core_reset, with resets in the middle of a fill, a drain and
       a host stream, the neighbour models reset too, a stray fill beat after
       the reset and an access in the first cycle after it.
   * - DR-5
     - A firmware reset alone cleared configuration that the core reads across
       the crossing, in the middle of traffic, so the core ran on defaults and
       the crossing check would fail.
     - serious
     - Configuration and counters are ``clk`` registers that only ``rst_n``
       resets. Only the firmware half of the handshake is on ``fw_clk``.
     - Bench run fw_reset, which checks that configuration and traffic are
       unchanged. The sign-off ``crossings`` check.
   * - DR-6
     - A register access that needs the core waited without an acknowledge for
       the whole of a core reset, which can stall the firmware CPU for as long
       as the reset lasts.
     - moderate
     - When the firmware half sees the synchronized core reset, before or
       during an access, it completes the access at once with ``reg_err``.
       Reads return zero and writes are dropped.
     - Bench run reg_reset, which asserts ``rst_n`` in each phase of the
       register handshake and checks ``reg_ack``, ``reg_err`` and the first
       access after the reset.
   * - DR-7
     - The floorplan fits 24 lines only. At 20 lines the 3:2 outline at 52%
       leaves vertical channels of about 77 um, and 28 lines need a fifth bank
       row that does not fit.
     - moderate
     - If the first synthesis moves ``LINES``, the floorplan is derived again
       by the same rules before the first placement, and the new floorplan is
       reviewed.
     - The run record *synth-1: first full synthesis and the choice of
       LINES*, which keeps ``LINES`` = 24, so the floorplan stands.
   * - DR-8
     - Bank channels of 140 um had to carry three 64-bit write buses, the
       control of six banks and read data east-west, about 400 to 470 wires
       at the widest cut, beside the escapes of six pin edges and their
       tie-offs, against about 580 Metal3 and Metal5 tracks before straps.
     - serious
     - The bank channels are about 210 um and the bands about 170, 265 and
       170 um. Long
       east-west buses run on Metal5 over the bank rows. Read data leaves each
       column by the nearest vertical channel, with the drain select in the
       south band and the host select in the north band.
     - Run placement-1 showed the overflow over rows B and C rather than in
       the bank channels (40,924 in ten rounds). The read return now has
       its first stage in each bank channel and the vertical channels
       beside the rows hold no cells (run route-1), and the middle band is
       taller (DR-20). Run route-2's final global route left no overflow
       between the SRAMs (33 tiles over, all in the middle band above the
       task SRAM). Run route-4, with the units spread over their regions,
       routes globally with no overflow on any layer, and its detailed route
       reached no violations after 22 passes; its longest passes were spent
       at the west channel's mouth beside bank 6, where host data and write
       buses enter the channel. Run route-9, the first routed GDS, has no
       overflow on any layer in its final global route (the one that
       detailed routing took), so none in the channels between the SRAMs,
       and its detailed route reached no violations after 11 passes. Closed
       by run route-9. Run route-10's final global route has none either.
   * - DR-9
     - Each SRAM clock was planned on the same leaf as its 64 capture
       registers. The kit's fanout limit of 8 makes that impossible, and the
       capture path has only 0.8 to 1.0 ns for skew.
     - moderate
     - ``A_CLK`` and its capture registers hang from one common buffer above
       the leaves. It is two levels up, since one level at fanout 8 serves 64
       sinks and a bank has 65. An SRAM is idled by ``A_MEN`` and never by a
       clock gate. The clock script checks their skew at 0.2 ns at most.
     - The clock script at every corner in both modes: 0.105, 0.090 and
       0.080 ns at slow, typical and fast on placement parasitics (run
       route-2), and 0.042, 0.034 and 0.035 ns on run route-4's clock tree.
       On run route-9's routed design with its extracted parasitics: 0.039,
       0.027 and 0.021 ns at slow, typical and fast, in both modes. Closed
       by run route-9. Run route-10: 0.072, 0.057 and 0.046 ns. The SRAM
       read paths stand in sign-off's ``slack`` check, whose misses are
       listed as pending.
   * - DR-10
     - Promises for the ready map could pin every entry. With 24 lines and 25
       queued read tasks of two lines each, the queued tasks' promises pin all
       24 entries, and the executing task never gets a victim for its next
       line.
     - serious
     - A promise pin is refused when the entry is not already pinned and
       ``LINES``-2 entries are pinned. The executing task's pins are not
       capped, so it always has two entries left.
     - Bench run full, with 25 read and 7 write tasks of two lines each, and a
       long read that misses while the buffer is full of promised lines.
   * - DR-11
     - A line could be drained while the host was still writing a sector into
       it. A host that rewrites a staged sector and pauses in the middle lets
       the drain program a sector that is half old and half new data, and a
       drain that starts during the write can overtake the host within the
       sector.
     - serious
     - A STAGED line becomes DRAINING only while no sector write to it is in
       progress. ``write_busy`` covers each sector write from its lookup to its
       last word. The design now holds the line for the whole of the write
       task's run in it (``write_hold``), which includes every sector write.
     - Bench run collide, with a sector write that the host pauses until a
       drain could start, bench run backpressure, with random pauses, and
       bench test write_hits, with two write tasks in a row into every
       entry.
   * - DR-12
     - A host read that missed retried every cycle with strict priority. When
       the executing task reached a sector missing from a STAGED line, the
       prefetcher that had to refill it after the drain never got a directory
       cycle.
     - serious
     - In the cycle after a host read lookup misses, a waiting prefetch lookup
       goes first. A task's first host read lookup keeps strict priority, so
       the 7-cycle latency holds. The case held against the first rules, under
       which a pinned line with missing sectors had nothing to refill it.
       With the background refill of DR-15 the directory refills such a line
       by itself, and the models keep every property with strict priority, so
       the turn is now a throughput rule.
     - Bench run collide, with a read that misses in a STAGED line, and bench
       run full, with a read that misses while the buffer is full of promised
       lines.
   * - DR-13
     - An asynchronous reset of one clock domain could change the register
       port's address, data or error flag while the other domain was sampling
       them, so a firmware reset could turn a write into a write of another
       register.
     - serious
     - The crossing's address, write flag, write data, read data and error
       flag are held in flops without reset, loaded only while the other side
       cannot be sampling them. Only the handshake control is reset.
     - Bench runs fw_reset, reg_reset and both_resets, which reset at each
       offset of a transfer between the clocks. The sign-off ``crossings``
       check.
   * - DR-14
     - A prefetch lookup that refilled a CLEAN line with missing sectors did
       not ask for room in the die queue. After a write-allocated line had
       drained, its refill could be pushed into a full queue and lose a
       request.
     - serious
     - A refill, like an allocation, needs room in the die queue. Without it
       the lookup changes nothing and the prefetcher retries.
     - The line protocol model, and bench test refill_full_queue, which holds
       the die queue full (the queue depth read from ``STATUS``), queues a
       read of a drained line with sectors missing and checks that the refill
       takes no pin and no slot until ``die_req`` moves, then asks for exactly
       the missing sectors.
   * - DR-15
     - A prefetch lookup that found a STAGED or DRAINING line with sectors
       missing answered "wait" but kept its pin, which counted as a fetched
       line. A read task could then be made ready, read the written sector and
       miss the other one for ever, since nothing refilled the line after the
       drain.
     - serious
     - The lookup still pins the line, and the directory refills every pinned
       CLEAN line with missing sectors in the background, so the refill
       follows the drain. The models first checked a fix that took no pin,
       but then a task whose own first sector was valid in the line became
       ready only after the drain, against *Dunstable-DPE interface*, and the
       testbench reported it.
     - Bench run collide, which reads staged and draining sectors with the
       program held back, and a read of a draining line with its second
       sector missing. The line protocol model checked the first fix, and its
       run with the background refill passes (483,715 states, *Dunstable-DPE
       protocol models*, Results).
   * - DR-16
     - A promise was refused only for an entry that was not yet pinned. A
       queued task could promise a line that only the executing task had
       pinned, and once that task completed, promises held more than
       ``LINES``-2 entries and a write task found no victim.
     - serious
     - A promise for an already pinned entry is refused when more than
       ``LINES``-2 entries are pinned, so promises never hold more than
       ``LINES``-2 entries.
     - The line protocol model, bench run full, which checks the promised
       lines against ``LINES``-2, and bench test shared_promise, which queues
       three reads on lines that only the executing task holds while all 24
       entries are pinned, checks that none becomes ready, and then that a
       write still finds a line.
   * - DR-17
     - A drain start and a host write lookup could take the same STAGED entry
       in one cycle, so the host write landed in a DRAINING line.
     - serious
     - A drain start takes a directory cycle of its own, in which no host
       write or prefetch lookup is granted. A background refill does the
       same, after a drain.
     - The lookup pipeline model, and bench test drain_write_race, which
       commands a second write to the line just written 0 to 3 cycles after
       the first, and releases a full die queue at 13 offsets around the
       second write's command so that the drain start crosses its lookup.
   * - DR-18
     - A refill and a drain start could push into the die queue in the same
       cycle, with one free slot, and lose a request.
     - serious
     - The same as DR-17. A drain or refill start never shares its cycle with
       an allocation or another refill.
     - The lookup pipeline model, and bench test refill_drain_slot, which
       lets exactly one request out of a full die queue around the last beat
       of a write while a refill and an allocation retry, and while the
       executing task asks for its next lines beside a waiting drain, and
       checks that no request is lost. With the rule removed from a scratch
       copy of the RTL, its last part fails on a lost allocation, while the
       refill beside the drain start of the model's trace has not been met
       at the ports (*Dunstable-DPE verification*, Protocol model cases).
   * - DR-19
     - The order of the prefetcher's work for a queued task was open. If it
       fetched further lines before checking the first one, then with a depth
       of 1 and the promise cap reached it kept asking for refused second
       lines, and no task ever became ready.
     - serious
     - The prefetcher checks a queued task whose first line it has pinned
       before it fetches any further line of that task.
     - The line protocol model with both orders, and bench test depth_one,
       in which 22 read tasks of two lines at depth 1 must all become ready
       and 26 such tasks offered back to back must all run.
   * - DR-20
     - The middle band of 266 um held the directory, task table, host engines
       and register file at 61% of its area, with the task SRAM at its foot,
       while the north band held under 3%. The global route overflowed above
       the task SRAM and where the band's traffic crosses row B (7,808 after
       twenty rounds).
     - serious
     - The middle band is 364.32 um, the north band 103.50 um and the south
       band 139.86 um, with the bank channels unchanged. The clock nets route
       at the default wire rule, since the tree builder's double spacing
       filled the vertical channels.
     - Run route-1 (the overflow on the old band heights) and run route-2,
       whose global route ends with 33 in all, none of it between the SRAMs.

Every finding above held when it was checked against the design. DR-12 holds
against the rules it was raised on, and it is kept with the reason why its fix
is now a throughput rule. The first review also checked, and found sound, the
3:2 outline at 52% utilization, the pin counts on each edge, the port budgets
with edge registers, the one-cycle directory decision at about 2.5 ns, the
longest per-cycle wires, the core-clock insertion delay at about 2.3 to 2.7 ns
against 3.0 ns (a thin margin), the IR drop on the planned grid, the late change
at 150 to 250 cells, the consistency of the shift mode, and the absence of a
dependency cycle under long back-pressure.
