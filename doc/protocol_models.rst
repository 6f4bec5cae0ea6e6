Dunstable-DPE protocol models
=============================

The line protocol is the block's main job, so we model-checked it in Murphi before
writing the directory RTL. There are two models in ``model/``, both checked with rumur.
``line_protocol.m`` follows the messages between the host engines, the prefetcher, the
directory and the flash manager, one message at a time. ``lookup_pipeline.m`` follows the
directory lookup pipeline cycle by cycle, with its arbitration, its registered state and
its registered victim. Both models check ownership, data, order and deadlock, and each
finishes in less than three minutes. The hit-under-fill stepping adds a third model,
``bank_turns.m``, and runs the pipeline model again under its hit rule (see Hit-under-fill
stepping).

The rules they model are those of the specification ("Line protocol" and "Tasks, prefetch
and pins") and of the interface specification ("Ready map and task execution", "Die
requests", "Fill streams", "Drain streams" and "Where requests meet"). The models found
five cases in which those rules fail. Each is listed under Findings with the rule that now
replaces it, and each is also a directed testbench case.

Line protocol model
-------------------

The model holds the directory (state, tag, ``valid``, ``wanted``, ``dirty``,
``write_busy``, ``pins`` and age of every entry), the task table (queued, ready,
executing and ``lines_fetched`` of every task), the prefetcher, the host read and host
write engines, the drain engines, the die queue and a flash manager that completes its
requests in order. Every step is one message handled whole, for example a prefetch
lookup with its result, a refill start, a line read landing or a drain finishing. Any
message that the receiving state does not expect stops the check with an error.
Examples are a fill sector for an entry that is not FILLING or does not want that
sector, an unpin of an entry without pins, a program accepted for an entry that is not
DRAINING, and a push into a full die queue.

The host is free. In any state it can queue a descriptor for an idle task, execute any
ready task, and choose when each engine, the prefetcher and the flash manager take their
next step.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Why it is enough
   * - Buffer entries
     - 2
     - The smallest number with a victim choice and with an entry left over once the
       promise cap is reached.
   * - Flash lines
     - 3
     - One more than the entries, so some line is always outside the buffer and every
       allocation can evict.
   * - Sectors a line
     - 2
     - A line can be partly valid after a write allocation, and a task can cross a line
       boundary.
   * - Tasks
     - 3
     - One executing and two queued, which is enough for promises to pin every entry if
       nothing capped them.
   * - Promise cap
     - 1 entry
     - The block caps promises at ``LINES``-2 entries. That is no entry at two entries, so
       the model keeps one entry, the least that the executing task needs, out of reach
       of promises.
   * - Read tasks
     - 2 sectors
     - Both sectors of one line, or sector 1 of one line and sector 0 of any other line.
   * - Write tasks
     - 1 sector
     - Sector 0 of any line. A write allocation then always leaves sector 1 missing,
       which a read meets both after a valid sector and as its first sector.
   * - Prefetch depth
     - 0 and 1
     - With tasks of at most two lines, a depth of 1 already fetches every line ahead.
   * - Die queue
     - 1 slot
     - The smallest queue in which a push can find no space.
   * - Dies
     - 1
     - See below.
   * - Data
     - 1 bit a sector
     - See below.

We use one die. The block relies on order only within a die (a program command reaches
the die before any later read of the same line). With one die every request is ordered
behind every earlier one, which is the tightest case for that rule. A second die would
only let fills of different lines land out of issue order, and the interface already
leaves that order free. The flash manager programs a line as soon as its drain data have
arrived, which it may do because it is then at the head of its die's requests.

A sector holds one bit, which says whether that copy is current. A copy is current while
it holds the latest write to its sector in execution order, or the flash contents before
any write. A host write marks every older copy (in flash, in the die queue and in the
buffer) stale. So the model catches any stale copy whatever data values a testbench
would use.

Lookup pipeline model
---------------------

This model clocks the directory. Each cycle it grants one lookup to the host read
engine, the host write engine or the prefetcher, or starts a drain or a refill. The
order is host read, then drain or refill start, then host write, then prefetch, except
that in the cycle after a host read lookup missed a waiting prefetch lookup goes first.
Which entry a drain or refill start takes is left open. A drain or refill start takes a
cycle of its own, which only a host read lookup can share. The lookup, the starts and the
victim choice are all decided on the state registered at the start of the cycle, and the
victim register is loaded for the next cycle, so a lookup allocates with a victim that
can be a cycle old and re-checks it. Fills, drain completions, unpins and write
completions land between two cycles, so the next lookup sees them and the lookup in the
cycle of the landing does not. Requests from the three requesters sit in their registers
until served.

These updates never change a field that the lookup or the start of the same cycle also
changes, with one exception. A pin and an unpin of one entry in one cycle must both be
applied to the pin count, which the model does by applying the unpin first.

The promise cap is checked against a count of pinned entries that is registered like the
victim, so a prefetch lookup sees the count of the cycle before. The model assumes that
the prefetcher makes at most one lookup in any five cycles (``PREFETCH_SPACING``), which
is what makes the late count safe.

The sizes, task shapes and flash side are those of the line protocol model, except that
it has two tasks (one executing and one queued, so that all three requesters meet). The
host read engine looks up its next sector only after the current one has streamed.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Group
     - Property
     - Checked as
   * - Ownership
     - A line is in at most one entry.
     - Invariant
   * - Ownership
     - Only the victim rule picks an entry to evict, and it is FREE or CLEAN, unpinned
       and not write-busy.
     - Assertion at every allocation
   * - Ownership
     - A write-busy entry is STAGED, so a host write never lands in a DRAINING line.
     - Invariant
   * - Ownership
     - Every pin is held by a task that has fetched the line and not yet left it, and a
       pinned line stays in the buffer.
     - Invariants
   * - Ownership
     - Queued tasks pin at most the promise cap of entries.
     - Invariant
   * - Ownership
     - A ready read task has its first sector valid in the buffer.
     - Invariant
   * - Data
     - Every host read returns the latest write to its sector in execution order, or
       the flash contents.
     - Assertion at every host read hit
   * - Data
     - No write is lost. The copy in the buffer, or else the flash contents, is current.
     - Invariant
   * - Order
     - A line read reaches the die only after every program command of that line.
     - Assertion when the read is served
   * - Deadlock
     - No state in which nothing but unchanged retries can happen.
     - rumur deadlock check (stuttering)
   * - Deadlock
     - From every state, all tasks can still finish.
     - Liveness
   * - Deadlock
     - A host read lookup that misses is served (pipeline model).
     - Liveness

rumur's liveness property asks that from every reachable state some state meeting it
can be reached. We do not check fairness.

Results
-------

Both models pass. The figures below come from ``make model`` (the rules are in
``model/model.mk``), which runs rumur 2025.02.02 with 8 threads, compiles with
``cc -O2 -mcx16`` and fails on any error or after 300 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
   * - ``line_protocol``
     - 483,715
     - 2,540,507
     - 24
   * - ``lookup_pipeline``
     - 4,148,968
     - 19,981,265
     - 167

The line protocol model with the background refill of finding 2 was also run on its own,
with the lookup that pins a STAGED or DRAINING line with sectors missing and the rule
"refill start" that refills every pinned CLEAN line with holes. It found no error, with
the liveness check included, in 483,715 states and 2,540,507 rules fired in 34 s on 3
threads (``make -f model/model.mk MODEL_THREADS=3`` into a separate build folder). That is
the state count of the table above, so the table's row is this rule set.

The times include the liveness checks, which take most of the pipeline model's run. A
separate run of the pipeline model with three tasks and without the liveness properties
also passed (40,369,527 states in 434 s with 14 threads), so two queued tasks that share
and promise lines meet the late count too.

Without the prefetch spacing the late count breaks the cap with two tasks. A queued task
promises a line in one cycle, and in the next cycle the promise of another task still
sees no pinned entry and takes the second entry (found after 1,684 states). The model
passes from a spacing of two cycles on. It applies a lookup's changes at the end of the
lookup's cycle, while the RTL applies them a cycle later, so the RTL needs a spacing of
at least three. Note that the RTL's prefetcher can look up every third cycle for the
executing task. Only promises are capped, though, and a promise lookup follows the
previous lookup by more than five cycles, because the prefetcher first reads the task's
descriptor and progress record. A run that keeps the spacing only ahead of promise
lookups also passes, with the same number of states, so an assertion for this assumption
belongs on promise lookups.

To make sure that the properties are not vacuous, we removed single rules and checked
that the models then fail.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Failure
   * - Victim must be unpinned
     - line protocol
     - A pinned line leaves the buffer.
   * - Drain start needs ``write_busy`` low
     - line protocol
     - A write-busy entry is DRAINING.
   * - Host write waits on a DRAINING line
     - line protocol
     - A program is accepted for an entry that is STAGED again.
   * - Promise cap
     - line protocol
     - Queued tasks pin both entries.
   * - Victim re-check
     - lookup pipeline
     - Two allocations in consecutive cycles take one entry.
   * - Background refill
     - both
     - A host read of a missing sector misses for ever (deadlock).
   * - Refill needs room in the die queue
     - line protocol
     - A line read is pushed into a full die queue.
   * - Refill takes a cycle of its own
     - lookup pipeline
     - A host write is granted on the line being refilled, which becomes FILLING while
       write-busy.
   * - Prefetch spacing
     - lookup pipeline
     - Queued tasks pin both entries.

Two rules could be relaxed without breaking any property. Serving the valid sectors of
a FILLING line (as hit-under-fill does) keeps every property in both models. Dropping the
prefetcher's turn after a host read miss keeps them too, because the host read engine
only looks up lines that the prefetcher has already fetched. That turn is a throughput
rule, not a progress rule.

Findings
--------

Each finding gives the shortest case that the checker reported, in the model's terms,
and the rule that replaces the one that failed. Entry and line names are only examples.

1. Refill without space in the die queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A prefetch lookup that finds a CLEAN line with sectors missing refills it, and the rule
did not ask for space in the die queue, which an allocation does.

#. A write task writes sector 0 of line X, which is not in the buffer. X is allocated
   STAGED with sector 1 missing, then drains and becomes CLEAN.
#. The die queue fills up (a program for another written line waits in it).
#. A read task that reads from X gets its prefetch lookup of X. X is CLEAN with a hole, so
   the lookup refills it and pushes a line read into the full queue.

Rule now: a refill, like an allocation, needs space in the die queue. Without space the
lookup changes nothing (no pin and no refill) and the prefetcher retries.

2. Pin on a STAGED or DRAINING line with sectors missing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As first written, a prefetch lookup that found a STAGED or DRAINING line with sectors
missing answered "wait" but still took its pin, and the pin counted as a fetched line.
Nothing looked at the line again, so its holes were never filled.

#. A write task writes sector 0 of line X, which is not in the buffer. X is STAGED with
   sector 1 missing and starts to drain.
#. Read task R reads sectors 0 and 1 of X. Its prefetch lookup finds X DRAINING with
   sector 0 valid, so it pins X, counts it and makes R ready.
#. R executes and reads sector 0.
#. The drain ends and X is CLEAN, still without sector 1.
#. Every host read lookup of sector 1 misses. R has fetched all its lines, so the
   prefetcher never refills X and R never completes.

Rule now: the lookup still pins the line and counts it as fetched, so a queued read task
whose first sector is valid there becomes ready at once, as the interface specification
requires ("Ready map and task execution"). In addition the directory refills every
pinned CLEAN line that has sectors missing, as soon as the die queue has room and no
drain starts. The refill sets the line FILLING with ``wanted`` = not ``valid`` and pushes
a line read with that mask. Like a drain start it takes a directory cycle of its own, in
which no host write or prefetch lookup is granted. A STAGED line becomes CLEAN only after
its drain, so the refill follows the program command of the line. In the case above X is
refilled once its drain has ended, R's lookup of sector 1 hits after the sector has
landed, and R completes.

Refusing the pin until the drain has ended also keeps every property, and the models
first used that rule. It holds back a read of written sectors until the drain, though,
so the models now check the pin with the background refill.

3. Promises beyond the cap through shared pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A promise was refused only for an entry that was not yet pinned. A queued task could
therefore promise a line that the executing task had pinned, and once the executing task
had left its lines the promises held more entries than the cap allows. The interface
specification states that at most ``LINES``-2 lines are pinned by tasks that are not
executing.

#. Read tasks E and F read sector 1 of line A and sector 0 of line B. Read task Q reads
   both sectors of B.
#. F's promise allocates A, and E shares the pin. Both become ready.
#. E executes and the prefetcher fetches B for it. Q promises B, which is already pinned.
#. E reads A and B and completes. F still pins A and Q still pins B.
#. A write task to line C finds no victim and waits forever, and F and Q cannot run
   before it completes.

Rule now: a promise pin is refused whenever ``LINES``-2 or more entries are pinned,
whether or not its entry is already pinned. A promise on a pinned entry adds no pinned
entry at once, but the executing task may be the entry's only holder, and the promise
keeps the entry pinned after the host has left the line.

4. Host write lookup and drain start on one entry in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain start picks a STAGED entry with sectors dirty and ``write_busy`` low from the
registered state, and a host write lookup granted on that same entry in the same cycle
sets ``write_busy``. Both change the state of the entry.

#. Write task W1 writes sector 0 of line X. At its last word X is STAGED and dirty.
#. Write task W2 to line X executes at once.
#. In the first cycle in which X can drain, W2's lookup is granted on X and the drain
   start takes X. The host write then lands in a DRAINING line.

Rule now: a drain start takes a directory cycle of its own, in which no host write or
prefetch lookup is granted. A host read lookup changes nothing and can share the cycle.
In this case the write waits for the drain, and the line drains again after it.
A narrower rule also passes the model (the drain start passes over the entry granted to a
host write and waits for a cycle without a refill), but the cycle of its own covers this
finding and the next one with one rule.

5. Refill and drain start push in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain start waited for a cycle without an allocation, because both push into the die
queue. A refill is not an allocation but pushes too, and both look at the same registered
space flag.

#. Write task W1 writes sector 0 of line X. X drains and becomes CLEAN with sector 1
   missing.
#. Write task W2 writes sector 0 of line Y, which is then STAGED and dirty.
#. A read task's prefetch lookup of X is waiting, and the die queue has one free slot.
#. In the cycle after W2's last word, the lookup refills X and the drain start takes Y.
   Two requests are pushed into one free slot.

Rule now: the drain start takes a directory cycle of its own, as in finding 4, so it never
pushes in the same cycle as an allocation or a refill.

Decisions
---------

The rules left a few points open, and the models take these readings.

The prefetcher re-checks a queued task whose first line it has pinned, before it fetches
any further line of that task. The other order fails. With a depth of 1, a task's first
line is allocated and fills, and then the prefetcher keeps trying the promise for its
second line, which the cap refuses, so the task's ready check never runs and no task
becomes ready.

Which entry a drain or refill start takes, and which queued task the prefetcher serves
next, are left open in the models, so every choice is checked.

Hit-under-fill stepping
-----------------------

The second stepping changes two rules (*Dunstable-DPE specification*, Hit-under-fill
stepping). A lookup hits on a valid sector of a FILLING line too, and a bank lets a host read
go ahead of its fills once it has granted a fill last and refused the host read in the
previous cycle. The first is a rule of the line protocol, so it goes into the lookup
pipeline model as the constant ``HIT_UNDER_FILL``. The second lives in the bank arbiters,
below the directory, which neither model clocks, so it gets a small model of its own,
``bank_turns.m``.

Lookup pipeline under the new hit rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``HIT_UNDER_FILL`` set, a host read lookup and the prefetcher's ready check accept a
valid sector in any state that holds the line, and a line read lands one sector at a time,
in any order, instead of whole. ``make model`` checks this variant as
``lookup_pipeline_huf``, from a copy of the model with the constant set. The base variant
keeps landing whole lines. No rule of the base reads the valid bits of a FILLING line, so
landing it sector by sector there would only add states. Every property of the base is
checked unchanged, and the data assertion now also covers hits in FILLING lines.

Bank turns model
~~~~~~~~~~~~~~~~

``bank_turns.m`` clocks one bank. The host read engine executes a task of both sectors of
a line that is still filling. Its lookups, result registers, current and next sector, read
credits, two reads in flight, two-word output queue and output registers follow
``dpe_host_read`` register by register, with the host always ready. Two fill engines write
into the same bank through their request registers, as ``dpe_fill`` does. In every cycle
each fill stream offers a beat or not, and a stream that starts a sector takes a sector of
the line that no stream has taken yet, or the bank's other entry, whose writes never end. A
sector's valid bit is set one cycle after its last word is granted, when the landed event
reaches the directory, and lookups see it from the next cycle on. The arbiter grants as
``dpe_bank`` does, with the turn rule as the constant ``TURN_RULE``.

The stepping's rule is ``AFTER_REFUSAL``, which the model checks by default. The arbiter
keeps the two flops of ``dpe_bank``. ``host_turn`` is set by a fill grant and cleared by a
host read grant, and ``host_wait`` is set in a cycle in which the host read asks and is
refused, and cleared in any other cycle. While both are set the fills are held, whether or
not the host read asks, and the host read is granted if it asks. The fills are held by the
flops alone, so a held fill with no host read asking would lose a cycle. In the block the
bank would then still write the held beat, since its write enable drops only when the host
read is granted ahead, and the fill engine would send the same beat again. The host read could
also be asking for another bank, and the grant copy in ``dpe`` would grant it whatever that
bank decides. The model asserts that it never happens. The earlier rules stay in the model
as ``FILL_FIRST`` (the base), ``EVERY_GRANT`` (the first arbitration of the stepping, in
which the host read went ahead whenever ``host_turn`` was set and it asked) and
``CONTESTED``.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Why it is enough
   * - Sector
     - 4 words, 8 host beats
     - The host read engine has two words of credit, so four words reach its steady rate
       and the turn after each refused read.
   * - Line
     - 2 sectors
     - The host reads one landed sector while the other is still wanted, and then waits for
       it or not.
   * - Fill streams
     - 2, with any gaps
     - Both fills and the host can want the bank in one cycle, and a stream can pause at any
       beat.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - A host read never reads a word that no fill has written.
     - Assertion at every granted host read
   * - The fills are held only in a cycle in which the host read asks for the bank.
     - Assertion in every cycle
   * - A sector is valid only once all its words are written.
     - Invariant
   * - Once its first beat has left, a sector leaves a beat every cycle until its last, so
       8 beats take 8 cycles as 128 take 128 in the block.
     - Invariant
   * - The read task completes.
     - Liveness
   * - Every sector of the line lands.
     - Liveness

The model leaves out host writes and drains in the bank. A host write never meets a host
read, since one task executes at a time, and a drain read takes only the cycles that no fill
and no host read uses, so it delays neither. It also leaves out a host that holds off
``host_rd_ready``, the task SRAM and the 7-cycle first hit, the directory's other lookups
and stray fill beats.

Results of the stepping
~~~~~~~~~~~~~~~~~~~~~~~

Both pass, with rumur 2025.02.02, ``cc -O2 -mcx16`` and the limit of 300 s. The bank model
under ``AFTER_REFUSAL`` was run alone as ``make build/model/bank_turns.log MODEL_THREADS=4``.
The pipeline model's figures come from the earlier ``make model MODEL_THREADS=3
MODEL_NAMES="lookup_pipeline_huf bank_turns"``. The pipeline model does not clock the bank
arbiters, so the new rule leaves it unchanged, and it was not run again.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
   * - ``lookup_pipeline_huf``
     - 4,546,211
     - 21,974,458
     - 277
   * - ``bank_turns``
     - 63,819
     - 220,011
     - 3

The pipeline model takes longer than the base's 167 s because it ran on three threads, not
eight, and its line reads land sector by sector. It stays within the limit, with the
liveness properties in, so nothing was cut from it. With the constant added, the base
variant still explores exactly the figures above (4,148,968 states and 19,981,265 rules, in
250 s on three threads).

Turn rules
~~~~~~~~~~

The bank model was also run with the other turn rules and with two faults put in, each
from a copy of ``bank_turns.m`` in ``build/model`` with the constant or the line changed and
its own target of ``model/model.mk``. The copies that pass ran on four threads. ``host_wait``
stays clear under the earlier rules, so they explore exactly the states that they did before
the flop was added. The copies that fail ran on one thread, because with more threads the
number of states before the error changes from run to run (2,815 and 4,073 in two runs of
``FILL_FIRST`` on four threads).

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - ``TURN_RULE`` = ``FILL_FIRST``, the base's fill writes first
     - Fails "no gap inside a sector" after 5,343 states. The fill of the line's second
       sector holds the host's reads of the first, and the stream stops in mid-sector.
   * - ``TURN_RULE`` = ``EVERY_GRANT``, a turn on every grant without ``host_wait``
     - Passes, 46,119 states and 154,169 rules fired.
   * - ``TURN_RULE`` = ``CONTESTED``, a turn only in cycles in which both wait
     - Passes, 77,715 states.
   * - ``host_wait`` kept once set, instead of cleared in a cycle without a refusal
     - Fails "fills held with no host read asking" after 14,223 states. After a refusal, a
       host read grant and a fill grant, the fills are held while the host read engine has
       finished the first sector and has no word of the second to ask for.
   * - The hit without the sector's valid bit
     - Fails "host read of a word that has not been written" after 15 states.

The three rules that take turns all pass, because the host read engine asks again in the
cycle after a refused read. While the fill and the host both keep asking, every cycle is
contested, and the rules grant alike once the first refusal has been made. The case of one
slot in three (DR-3 in *Dunstable-DPE design review*) needs a host that asks only every
other cycle. ``AFTER_REFUSAL`` depends on the engine asking again, as ``CONTESTED`` does,
and the assertion above is what holds the model to it. The stepping takes it anyway, since
its fill grants no longer wait for the host read's request, and the block's timing needs
that (*Dunstable-DPE specification*, Bank arbitration). In the first contested cycle after
an uncontested fill grant it grants the fill, where ``EVERY_GRANT`` granted the host read,
so the host read waits one cycle more there. The properties show that the sector still
streams without a gap.
