huf-patch-1: the stepping's gate patch on the placed database
==============================================================

Before the routed base was there, we applied ``flow/huf_edit.tcl`` to the
global placement of the base (``3_3_place_gp.odb`` of the clean rebuild at
b94ba16) with ``scripts/huf_apply.tcl`` and compared the patched netlist with
the stepping's synthesis, using sign-off's equivalence check on a scratch copy
of ``signoff/dpe_huf.toml`` whose ``files.odb`` named the patched database. The
patch script finds every cell and net by query, so the same script then serves
the routed database.

::

   [INFO FLW-0970] Hit-under-fill patch: 124 cells added, 12 spare flops renamed, 108 spare
     gates taken, 35 pins tied, 15 cells removed; 136 cells count against the ECO limit.

First try
---------

::

   ERROR equiv        5 of 6 items passed, 306 s
           error registers: 4 of 5550 registers' next states are undecided: u_regs.x_rdata[1],
           u_regs.x_rdata[2], u_regs.x_rdata[3], u_regs.x_rdata[4]

The bank arbiters, the grant copy and the directory's hit were all proved. The
four undecided registers are bits 4:1 of the register file's response, whose
``STATUS`` word carries the count of queued tasks, an adder tree over 32
inputs. In the patched database that tree is the base's mapping, while the
stepping's synthesis had mapped the register file anew, and the check's SAT
budget cannot relate two different mappings of such a tree. The register file
was mapped anew for two reasons. The patch changed its ``ID`` constant, and,
once that moved out, the unchanged module was still mapped differently. Its
source was byte for byte the base's, so we take the cause to be Yosys's
numbering of new cells from one counter for the whole design, in which the
banks and the directory come first and reorder what ABC is given. The unchanged module then came out with 1,958 cells
against the base's 1,924, in other gate types.

Fix
---

The ``ID`` step moved from the register file's read select to the firmware
port, which flips bits 1:0 of the response on a read of word 0, so the register
file's source is the base's. ``make huf-synth`` now keeps the base synthesis's
netlist for every module whose source file the patch leaves unchanged
(``scripts/huf_splice.py``). 40 modules came from the base and 15 were
synthesised anew (the top, the twelve bank arbiters, the directory and the
firmware port). The patched bench passed its 16 items on the new patch
(``bench_hit_latency_cycles=7``, ``bench_sector_cycles=128``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Registers proved
     - Undecided
     - Time
   * - ``ID`` in the register file, full resynthesis
     - 5,546 of 5,550
     - 4 (``u_regs.x_rdata[4:1]``)
     - 306 s
   * - ``ID`` in the firmware port, unchanged modules from the base
     - 5,550 of 5,550
     - 0
     - 23 s

Not checked here
----------------

Scan (only ``scan_en = 0`` is compared), timing and routing of the patch. The
placed database has no clock tree, fill or diodes, so this run says nothing
about the frozen limits. Those are judged on the ECO's routed result.
