Dunstable-DPE verification
==========================

The block is verified by one self-checking testbench, ``dpe_tb``, written from
the interface description (Dunstable-DPE interface) alone. It wraps ``dpe`` at
its default size of 24 lines in models of the four neighbours and checks every
transfer on every port against a reference model. Nothing in the bench looks
inside the design, so the same bench runs on the RTL and on the netlists.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module or package
     - Role
   * - ``dpe_tb``
     - Clocks, resets, the design, the neighbour models and the test sequences.
       ``fw_clk`` starts at a phase offset that depends on ``+seed``.
   * - ``dpe_decoder_model``
     - Command decoder. Offers descriptors on ``desc_``.
   * - ``dpe_sd_model``
     - SD interface. Issues host commands, takes and checks host read data,
       sends host write data with gaps and pauses, and watches ``ready_map``.
   * - ``dpe_flash_model``
     - Flash manager. Keeps a sparse flash image by block and word (a hash of
       block and word until a sector is programmed), takes die requests with
       back-pressure, returns line reads on either fill stream in random order
       and with gaps, completes the requests to one die in order, and checks
       program data on the drain streams.
   * - ``dpe_cpu_model``
     - Firmware CPU. Makes four-phase register accesses on ``fw_clk``, or
       reads random registers in the background. From ``reg_ack`` until the
       next request it drives random values on ``reg_write``, ``reg_addr`` and
       ``reg_wdata``.
   * - ``dpe_hold_check``
     - Checks that an output stream keeps valid and data until the transfer.
   * - ``dpe_ref_pkg``
     - The reference model and the state shared by the models.

All neighbour models are reset by ``rst_n`` as the controller's other blocks
are, so a core reset ends every transfer on both sides. The CPU model is reset
by ``fw_rst_n``.

Reference model
---------------

The reference keeps three views of each block's data: what flash holds, what
the latest program command carries, and what the host last wrote. Each write
sector gets a new generation number, and a word's value is a hash of block,
word and generation, so a stale word can never match by accident. Every host
read beat is compared with the host's view at that time. Every drain beat is
compared with the generation the block had when its program command was
accepted, and the flash image takes the data when the program's last beat
arrives. A core reset drops the host's view back to flash, since staged data
are lost.

The following rules are checked wherever they apply, in every run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Checks
   * - ``desc_``
     - A descriptor is taken within 8 cycles of being offered. Rejects (task in
       use, count 0) are counted.
   * - ``ready_map``
     - A bit rises only for a queued task that is not executing. A write task
       is ready 1 to 4 cycles after its descriptor. A read task is ready only
       after its first sector has landed or been written, and never while a
       line read of its line, seen at least three edges earlier, has sectors
       outstanding. A bit falls only on the edge after its accepted command.
   * - ``host_cmd_``
     - A command is accepted exactly when its ready bit was high at the
       handshake and its direction matches. ``host_cmd_ready`` is low in the
       cycle after an accepted command and until completion, high again two
       edges after a rejected one, and high within 4 cycles of a read task's
       last beat.
   * - ``host_rd_``
     - Data and ``host_rd_last`` of every beat, no beat without an executing
       read task.
   * - ``host_wr_``
     - No beat is taken while its line is FILLING or DRAINING, as seen from
       the die requests and streams. A sector offered every cycle with no fill
       in flight takes 128 cycles.
   * - ``die_req_``
     - Format (die field, reserved bits, entry, mask). A line read only for a
       line that a queued read task, or the executing one within its prefetch
       depth, needs. No line read of a line whose host data have not left in a
       program command. No line read or program for an entry that is still
       filling or draining.
   * - ``fill0_``, ``fill1_``
     - ``fill0_ready`` is always high out of reset. ``fill1_ready`` is low only
       while fill0 writes the bank of a beat that fill1 holds.
   * - ``drain0_``, ``drain1_``
     - No beat before its program command. Sectors of a program in ascending
       order on one stream, 64 beats each, ``drain_last`` on beat 63, and the
       expected data. No program while a host sector write to the line is in
       progress.
   * - ``STATUS``
     - In a quiet state, the queued count and executing bit, no pinned line
       without a queued task, and at most 22 pinned lines while no task
       executes.
   * - ``reg_``
     - ``reg_ack`` within 12 ``fw_clk`` cycles, and ``reg_ack``, ``reg_err``
       and ``reg_rdata`` held until ``reg_req`` falls. Every register's value
       where the specification fixes it, errors for unmapped addresses and for
       writes to read-only registers. In a quiet state every counter is exact.
   * - Resets
     - Every ready and valid output low during a core reset and at the first
       three rising edges after it. ``desc_ready``, ``host_cmd_ready`` and both
       ``fill_ready`` outputs are high at the fourth, so a transfer offered from
       the start completes at the fourth edge.

Register accesses that meet a core reset are judged by when the reset began.
An access is expected to fail with ``reg_err`` and read data 0 when ``rst_n``
was low from 3 ``fw_clk`` periods before the request to 1 period after it, or
when ``rst_n`` fell more than 4 periods before ``reg_ack`` rose. It must
complete normally when ``rst_n`` stayed high from 5 periods before the request
until ``reg_ack``. In between either outcome is correct, because the firmware
half sees the reset through its synchronizer. The first access after a
firmware reset may take up to 28 cycles.

Runs
----

The bench takes ``+test=NAME`` and ``+seed=N`` and ends with ``BENCH PASS`` or
``BENCH FAIL``, after one summary line and ``N passed, N failed``. A run can
join several tests with ``+`` (``+test=fw_reset+reg_reset``). They then run in
that order in one simulation, each after a core reset at the minimum length
with the neighbour models back at their defaults, and each prints its own
length in cycles. Sign-off allows twelve runs, so the newer tests share runs
with older ones of the same kind. A watchdog fails a run that lasts half again
as many cycles as its tests normally take, so a run that hangs under a mutant
ends soon. Line addresses are drawn at random over the whole address space, so
that every tag bit of the directory toggles, and the seed also moves the phase
of ``fw_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it does
     - Covers
   * - ``+test=workload``
     - Sustained random mix of read and write tasks over 48 lines, with every
       port busy, host pauses, slow drains and background register reads.
       Prints both figures.
     - ``hit_latency_cycles``, ``sector_cycles``, activity for power
   * - ``+test=ports``
     - Every register after reset, unmapped addresses, read-only writes,
       ``CONFIG`` masking and address bits 1:0, descriptor rejects, host
       command rejects (not queued, wrong direction, not ready), reads and
       writes from every sector offset across lines, misplaced
       ``host_wr_last``, stray sectors on both streams in one cycle, prefetch
       off and depth 7, counter clear, the last line of the address space, and
       a task of 65535 blocks cut by a core reset.
     - A descriptor and a host command in one cycle
   * - ``+test=collide``
     - Each case of the interface's collision table, one after another. Lines
       in one bank are found by holding fills until two entries of one bank
       are allocated. Then a two-sector read of a draining line with its
       second sector missing (the protocol models' finding 2) and two line
       reads allocated in consecutive cycles.
     - Two read tasks on one line, writes to a FILLING and a DRAINING line,
       reads of staged sectors, a read that misses in a STAGED line, a read
       after its write, fill and host read in one bank, two fills in one bank,
       drain and host read in one bank, DR-11, DR-12, DR-15, the victim
       re-check
   * - ``+test=latency``
     - 24 hits, each with a descriptor offered 2 cycles before to 3 cycles
       after the host command and the prefetcher busy with new tasks, while
       fills pause. At least 20 latencies and spans must be measured.
     - DR-1
   * - ``+test=evict+write_hits``
     - Writes a line, reads 28 other lines through the buffer, reads it back
       and checks that the line read followed the program. Then every entry in
       turn: 24 new lines, then 24 more that must take the entries in the
       order the first 24 were allocated, a second read task on each resident
       line (no second line read), and with drains held a write into each
       resident line and a read of that sector, which must be a hit, with one
       program command for each line. Then 24 write-allocated lines, each
       sector read back before its drain, which evict the written lines, and
       those lines read back from flash. With 21 lines pinned by queued tasks,
       24 new lines must each take the least recently allocated of the three
       unpinned entries, and a pinned line chosen at random is released after
       each. Then every ordered pair of entries must meet as the two oldest
       unpinned entries of an allocation, still with 21 lines pinned, because
       a fault in one comparison of the allocation-order matrix only shows
       when its two entries are the oldest two candidates. After each new line
       the bench releases the pinned line that leads to a pair not yet met
       within two allocations, and the step must meet all 552 pairs within
       1200 allocations (670 with seed 1). Prefetch off throughout, then
       mixed traffic over 40 lines. Then ``write_hits``: 24 new lines take
       every entry, and each entry's clean line gets a four-sector write task
       followed at once by a two-sector write task to the same line, with a
       host pause of 0 to 4 cycles before one sector, and both are read back.
     - DR-2, two read tasks on one line, a read of a staged sector, a read of a
       line after its write task, a write lookup beside the previous sector's
       completion in every entry
   * - ``+test=core_reset``
     - Core resets in the middle of a fill, a drain, a host read and a host
       write sector, and one while ``fill1_ready`` is low with a second beat
       taken, which must not reappear after the reset. A descriptor, a host
       command and stray fill beats on both streams are offered from the first
       edge after each reset.
     - DR-4
   * - ``+test=fw_reset+reg_reset``
     - Firmware resets in mid-traffic with a non-default ``CONFIG``, then a
       firmware reset at each half-cycle offset over 32 cycles of an access,
       with a new access at once. In reset the CPU bus shows a write of
       ``COUNTER_CLEAR``, so an old access finished at the wrong address shows
       in the counters. Then ``reg_reset``: a core reset in each phase of the
       register handshake (request raised, waiting, acknowledge high, request
       dropped) for reads and writes, and a core reset and both resets at
       each of 40 cycle offsets of an access.
     - DR-5, DR-6, DR-13, a register access during either reset
   * - ``+test=both_resets +seed=1``, ``+seed=2``
     - Random traffic, then both resets at their minimum lengths with a random
       skew, four times, checking the reset values after each.
     - DR-13
   * - ``+test=backpressure+round_robin``
     - Random stalls on ``host_rd_ready`` (40%), the drain streams (50%) and
       ``die_req_ready`` (60%), gaps in fills and host writes, long read
       latency, prefetch depth 7. Then ``round_robin``: each of the 32 task
       numbers in turn is queued as a one-sector read between four tasks (two
       below it and two above, modulo 32) whose fills are held, so that those
       four stay in the prefetcher's rotation, and it must become ready within
       600 cycles.
     - DR-11, the prefetcher's round-robin order
   * - ``+test=full``
     - 27 waiting read tasks, at most 22 of whose lines may be promised, and a
       four-line read that misses while the rest of the buffer is promised.
       Then 32 tasks of two lines each (25 reads, 7 writes) and a rejected
       33rd descriptor, all of which must complete.
     - DR-10, DR-12
   * - ``+test=refill_full_queue+shared_promise+drain_write_race+refill_drain_slot+depth_one``
     - The protocol models' findings, each as a test of its own, described
       below.
     - DR-14, DR-16, DR-17, DR-18, DR-19

Protocol model cases
~~~~~~~~~~~~~~~~~~~~

Each finding of the protocol models (*Dunstable-DPE protocol models*, Findings
and Decisions) is a test at the ports, built from the model's trace at full
size. Three of them need the die queue full. With ``die_req_ready`` held low,
the bench queues ten one-sector reads of new lines and reads ``STATUS``. An
allocation that finds no room takes no pin, so the pinned count is the number
of requests that the block holds, which the tests then use as the queue depth
(6 in every run so far on either stepping, the four-entry queue and its
two-entry edge buffer).
``die_req_credit`` lets a given number of requests through while the port is
held.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Test
     - Finding
     - What it does and checks
   * - ``refill_full_queue``
     - DR-14
     - A one-sector write leaves a line CLEAN with three sectors missing after
       its drain. With the queue held full (exactly, or with one allocation
       waiting too), a two-sector read of the line is queued, from a missing
       sector or from the written one. The refill must take no pin (``STATUS``
       still shows the queue depth) and the task must not be ready. Once
       ``die_req`` is released, the refill asks for exactly sectors 1 to 3
       and every task completes.
   * - ``shared_promise``
     - DR-16
     - 21 one-sector reads hold promises, and a 12-sector read executes and is
       held in its first line, so all 24 entries are pinned. Three one-sector
       reads queued on its three lines must stay not ready for 300 cycles.
       Once it completes, at most 22 lines may be pinned and a write to a new
       line must complete within 2000 cycles.
   * - ``drain_write_race``
     - DR-17
     - A second one-sector write to a line commanded 0 to 3 cycles after the
       first completes. Then, with the queue full so that the written line
       cannot drain, ``die_req`` is released from 4 cycles before to 8 cycles
       after the second write's command, which moves the drain start across
       the write's lookup. No write beat may be taken while the line drains,
       no program may leave during a sector write, and both writes read back.
   * - ``refill_drain_slot``
     - DR-18
     - A refill queued from 2 cycles before to 3 after the last beat of a
       write that will drain, with three requests held. Then 8 rounds at
       prefetch depth 7, in which one read task of seven lines holds the
       queue full and still wants a line, and the refill of a drained line
       retries beside it. Exactly one request is let through from 3 cycles
       before to 4 after the last beat of a write to another line, so the
       drain start meets those lookups at one free slot. The refill must
       ask for sectors 1 to 3 and land, the write must be programmed, and
       ``STATUS`` must count exactly one pinned line more than the long
       task's lines read, so a lost line read of that task shows. A core
       reset then ends each round. Last, 10 rounds in which a 16-sector
       read executes, held by the host in its first line, with prefetch
       switched from off to depth 7, so that it asks for its next lines
       every few cycles while the queue is full and a written line waits
       to drain. One request is let through at a different cycle of those
       lookups in each round, and the task must then complete.
   * - ``depth_one``
     - DR-19
     - At prefetch depth 1, 22 five-sector reads of two lines each must all
       become ready, then 26 two-sector reads of two lines offered back to
       back must all run.

All five pass on the base RTL. To see that they can fail, the rules that the
models replaced were put back one at a time in a scratch copy of the RTL
(never in ``rtl/``), and the tests were run on it with sign-off's bench check.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule put back
     - Result
   * - A refill needs no room in the die queue (DR-14)
     - ``refill_full_queue`` fails at the directory's ``a_push_space``
       assertion, while it holds the queue full.
   * - A promise is refused only for an entry not yet pinned (DR-16)
     - ``shared_promise`` fails three ways: a task on the executing task's
       line becomes ready with all 24 entries pinned, 24 lines stay pinned
       once no task executes, and the write then finds no line within 2000
       cycles.
   * - A drain or refill start shares its cycle with host write and
       prefetch lookups (DR-17, DR-18)
     - ``drain_write_race`` fails with die_req released 2 cycles after the
       second write's command: the program leaves while the host writes the
       line, and host write beats are taken while it drains. The first part,
       with the second command 0 to 3 cycles after the first write, passed
       before that. ``refill_drain_slot`` fails in the third round of its
       last part: an allocation of the executing task shares the drain
       start's cycle, its line read is lost, and the task does not complete
       within 6000 cycles. Its earlier parts passed, also in a version of 32
       rounds (87,433 cycles).
   * - The prefetcher fetches a queued task's further lines before it checks
       the first one (DR-19)
     - ``depth_one`` fails: the 22 tasks at depth 1 stay not ready, each
       reported after 4000 cycles.

A double push needs a prefetch lookup in the very cycle in which the slot
opens, and the ports set neither the prefetcher's phase nor the cycle of its
lookups. The rounds with a queued task's lookups, which come only every eight
cycles or so, did not meet that cycle, so the model's own trace (a refill
beside the drain start) has not been seen to fail at the ports. The executing
task's lookups come every few cycles, and the last part meets the cycle with
an allocation, which the same rule covers.

Figures
-------

``hit_latency_cycles`` is the longest latency, over the run, from the
``host_cmd`` handshake to the first ``host_rd`` handshake of a read whose first
sector was in the buffer, with ``host_rd_ready`` high throughout, no fill or
drain beat of that bank from 8 cycles before the command, and no line read of
that line since the task became ready. ``sector_cycles`` is the longest span,
last beat edge minus first beat edge plus 1, of a sector streamed with the host
ready throughout and no fill beat of its bank from 8 cycles before its first
beat. Every measured latency must be 7 and every measured span 128, in every
run, so the workload's figures only report what the checks already hold.

Building and running
--------------------

The bench builds with Verilator 5 from the project root. The SRAM models are
the PDK's behavioral ones, built with ``FUNCTIONAL`` defined::

    SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal \
      --top-module dpe_tb -Mdir build/tb/obj \
      $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
      rtl/*.sv tb/dpe_ref_pkg.sv tb/dpe_hold_check.sv tb/dpe_decoder_model.sv \
      tb/dpe_sd_model.sv tb/dpe_flash_model.sv tb/dpe_cpu_model.sv tb/dpe_tb.sv
    build/tb/obj/Vdpe_tb +test=collide +period_ns=8.333

``+trace_from=N +trace_to=M`` prints every port transfer between those clk
cycles. The twelve runs together take about 6 s of CPU time
(``rtl_simulation_s`` of sign-off's bench check, 6.1 s).

Hit-under-fill stepping
-----------------------

The bench of ``dpe_huf`` is this bench with ``eco/dpe_huf_tb.patch`` applied,
which ``make huf-src`` does on a copy beside the patched RTL, and its runs are
those of ``design_huf.json``. The patch sets ``STEPPING`` to 2 in
``dpe_ref_pkg``, lets the flash model send one sector of a line first and hold
the others (``lead_sector``, ``hold_rest``), and adds five tests, which run
after ``collide`` in one run. The reference model follows ``STEPPING``
wherever *Dunstable-DPE interface*, Hit-under-fill stepping, differs from the
base.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Rule
     - ``dpe``
     - ``dpe_huf``
   * - ``ID``
     - 0x44504531
     - 0x44504532
   * - A read task's ready bit may rise
     - once its first sector is in the buffer and no line read of its line
       has sectors outstanding
     - once its first sector is in the buffer and that sector is not
       outstanding
   * - ``fill0_ready``, ``fill1_ready`` low
     - ``fill0`` never, ``fill1`` only after ``fill0`` wrote a bank of a
       beat that it holds
     - also after a host read of that bank, that is a bank of the executing
       task's current or next sector within the last 6 cycles
   * - Hit latency of 7 cycles checked
     - for a line that is not filling, with no fill, drain or program in its
       bank from 8 cycles before the command
     - also for a landed sector of a filling line, under the same condition
   * - Sector span of 128 cycles checked
     - with no fill beat in the bank from 8 cycles before the first beat
     - for every sector with the host ready throughout, fill or not

In both steppings no sector may stream while its line read still has it
outstanding.

Every base run holds for ``dpe_huf`` and passes on the patched RTL, so none
was dropped. The base checks of a fill beside a host read only ask that the
two meet in one bank (``collide``) and that ``fill1_ready`` falls only for a
reason, so they hold under turns as well as under fill priority. What changes
in them is what they exercise: in ``dpe_huf`` read tasks become ready before
their lines have filled, so every run with read traffic also streams sectors
beside fills, and those spans are held to 128 cycles too.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - What it does and shows
   * - ``fill_stream``
     - DR-3. Eight one-sector reads, each of a new line whose sector comes
       first while its other three are held. The task must be ready while its
       line still fills. The other sectors are released at the command, so
       they fill into the bank while the host streams. The sector must take
       128 cycles, and at least 61 fill beats must enter the bank during it
       (one every other cycle, less the two beats that a fill engine's edge
       buffer can hold). Prints ``FIGURE sector_cycles`` over the sectors
       streamed beside a fill.
   * - ``landed_hit``
     - A hit on the landed sector of a filling line, with the rest of the line
       held and earlier fills finished, must be measured as contention-free
       and take 7 cycles, for each sector offset. With the rest of the line
       released at the command it must take 7 or 8 cycles.
   * - ``unlanded_read``
     - A two-sector read from the landed sector streams it, then waits for the
       next sector, which is held for 100 to 200 cycles. ``host_rd_valid``
       must stay low and no beat may be taken until the sector lands, and the
       stream then goes on in order. In four more rounds the next sector is
       released while the first one streams.
   * - ``alternation``
     - Two lines in one bank. The host reads two sectors of the clean one
       while the other fills, on ``fill0`` alone and then on both streams.
       Each sector must take 128 cycles, at least 125 fill beats must enter
       the bank during the two sectors, and some fill beat must have waited
       for a host read.
   * - ``fill_reset``
     - A core reset while a sector streams beside its line's fill, at four
       points of the sector. The registers must read their reset values, and
       a new read of the same line must issue a new line read and return
       flash data.

The bench was left as it was when each bank arbiter took its second flop,
``host_wait`` (*Dunstable-DPE specification*, Bank arbitration). At the ports
the new rule differs from the first one only in the first contested cycle
after a fill grant that no host read contested. The fill now wins that cycle
and the host read follows one cycle later, where before the host read went
first. A first read of a hit under fill therefore takes 8 cycles whenever a
fill asks for its bank in that cycle and 7 otherwise, which ``landed_hit``
already allows while a fill goes on in the bank. The span checks and the
``fill_ready`` checks hold under both rules, since a fill is still held only
in a cycle in which the host read is granted its bank.

Sign-off's bench check on this patch (``signoff run signoff/dpe_huf.toml
--only lock,design,bench -j 4``) passes all twelve runs with no check failed,
in 10.8 s of CPU time (``rtl_simulation_s``). Two runs print figures.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Run
     - Checks passed
     - Figures
   * - ``workload``
     - 84,959
     - ``hit_latency_cycles`` 7, ``sector_cycles`` 128, both taken by
       sign-off
   * - ``collide+fill_stream+landed_hit+unlanded_read+alternation+fill_reset``
     - 87,404
     - ``sector_cycles`` 128 from ``fill_stream``

The ``fill_stream`` figure is the longest span of every sector in its run that
streamed beside a fill into its bank, the eight of ``fill_stream`` among them.
That run measured 47 hit latencies and 145 read sector spans, and no test of
the stepping fails, so there is no miss to list.

One base step needed a change in the stepping's bench. The ``ports`` step
that sends stray copies of two sectors on both streams in one cycle waited for
the task to be ready and took that to mean a clean line. In ``dpe_huf`` a task
is ready once its first sector has landed, so the copies could queue behind
the line's own last sectors. A copy whose first beats crossed the port before
the real sector's last beat was written counted as a fill beat, as the
interface says, and ``STRAY_FILL_BEATS`` read 0x7e instead of 0x80. Sign-off's
gate-level run with power-up seed 3 found it on run huf-5, and RTL runs of
``test=ports`` with seeds 1 to 60 failed 12 times on the patch of that run and
16 times on the current one, always with 0x7e. The step now also waits until
the line has filled and both streams have been idle for four cycles, and the
same 60 seeds pass on both patches. The base bench already keeps a gap before
its stray copy of a landed sector.

Two things the interface leaves open were seen in those runs and are not
checked. A stray copy of a requested sector that lands before the real one is
kept, and the real sector is counted as stray, so only a read of the sector
would show the copy's data. A copy whose first beats arrive while the real
sector's last beat is in flight overwrites those words of the sector.

The bench does not check that the bank turns start with the fill after a core
reset, since the first contested cycle after a reset is not visible at the
ports apart from a one-cycle difference in the first hit's latency, which the
interface allows either way.

Sign-off's mutant check on the patched RTL and bench of run huf-6 (``make
signoff-huf`` at 147d094) caught 29 of 30 mutants over all modules and 16 of
20 in control logic. The five survivors are the base's, with the reasons given
under Not checked: the two SRAM wrappers' read enables, the host write
engine's word ready, ``write_here[9]`` in the directory's dirty update and the
spare flag of the ``fill1`` edge buffer. Release 1.0's build (run release-1,
``make signoff`` at 4b4c7e8) gave the same counts, with the same five
survivors. On run huf-5 a sixth had survived,
the host write term of the grant copy's read-ahead held at 1. That term is
gone with the refusal flop. No mutant of the host write term in each bank's
``ahead`` survived this run, and one would have the same reason to survive: a
host write and a host read never ask for a bank in the same cycle, because one
task executes at a time, so the term only keeps the host write's grant as in
the base.

The same run's bench check passed all twelve runs of the stepping's bench
(16 items), with ``hit_latency_cycles`` 7 and ``sector_cycles`` 128, and its
gate-level check passed all 24 runs on the synthesized and the final netlist,
``ports`` with power-up seed 3 among them. Coverage was 99.8% of lines and
98.5% of branches.

Not checked
-----------

The bench does not wrap a counter past 2^32, keeps ``test_mode`` and
``scan_en`` at 0, and cannot see whether a ready output depends on a valid
input within a cycle.

The ``ready_map`` check of a write task is tighter than the interface. The
bench fails a write task that is not ready within 4 cycles of its descriptor,
while the interface allows up to 9 (Interface, Ready map and task execution):
the task SRAM serves host commands, prefetch reads and write-backs ahead of
descriptor writes. No run of the bench has offered that traffic, so it has not
failed, but a legal delay of 5 to 9 cycles would fail it. The bench is locked
and is not changed here.

Sign-off's mutant check (``signoff run signoff/dpe.toml --only mutants``) left
six survivors on the runs before ``round_robin`` and ``write_hits`` were added.
Two of them looked visible at the ports and got those tests. The round-robin
mutant (``above[3]`` stuck at 0 in ``dpe_prefetch``, so task 3 is passed over
whenever another task is waiting) is now caught by ``round_robin``, which
starves task 3 between tasks 1, 2, 4 and 5. The write hit on entry 9 still
survives ``write_hits``, for the reason in the table. The other four survivors
change nothing that a port can show, so they are explained here rather than
answered with a test.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no port shows it
   * - ``A_REN`` of the task SRAM is ``enable`` instead of ``enable &
       ~write`` (``dpe_sram_64x64``)
     - During a write the macro then also puts the written word on
       ``A_DOUT`` (write-through), and the capture register takes it at the
       next edge. The task table reads that register only in the cycle after
       a host command read or a prefetch read (``exec_desc_valid``,
       ``pf_rd_valid``), and a write cycle is never a read cycle, so the word
       is never used. The next read loads the register again.
   * - ``A_REN`` of one bank SRAM held at 1 (``dpe_sram_512x64``, bank 2 in
       this draw)
     - The macro ignores ``A_REN`` while ``A_MEN`` is low, so the mutant acts
       only in write cycles, where it puts the written word on ``A_DOUT``.
       The reader tag beside the capture register is loaded from the read
       grants, which are all low in a write cycle, so the read return never
       passes that word to a reader.
   * - Spare flag of the ``fill1`` edge buffer not reset
     - The flag's next value is 0 whenever the buffer's output is free, and
       the output valid is reset, so the flag clears at the first ``clk``
       edge inside the core reset. The reset lasts at least 16 ``clk``
       periods with the clock running, so the flag is 0 long before the
       port opens again.
   * - ``fsm == STREAM`` dropped from the host write engine's word ready
     - The host write port opens at the edge where the engine enters STREAM
       and takes exactly 128 beats, and the engine leaves STREAM only when
       the last of the 64 words made from them is written. No beat waits in
       the edge buffer outside STREAM, so the engine's ready has nothing to
       take there.
   * - ``write_here[9]`` stuck at 0 in the dirty update of ``dpe_directory``
       (a write grant on entry 9 not seen by its dirty bits)
     - It changes ``dirty`` only in a cycle in which entry 9 has both a write
       grant and a host sector completion. The host write engine is the only
       source of both. Its completion reaches the directory in the cycle
       after the bank grant of the sector's last word. Its lookup for the
       next sector is made in that same cycle, while ``write_busy`` is still
       set, so it is refused and retried, and a granted lookup changes the
       entry only in the cycle after its decision. A write grant therefore
       comes at least two cycles after the completion. ``write_hits``
       exercises exactly that sequence in every entry, and the mutant
       survives it.
