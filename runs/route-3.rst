route-3: detailed routing of route-2, stopped in its second pass
================================================================

Run route-2's global-route database (flow of commit 6620fb2) was given to the detailed router
again, at 12 threads, with its violations written after every iteration. It was stopped in the
second pass, and led to commit 08f8b9a.

First pass
----------

The first pass took 48 minutes and ended with 155,487 violations, nearly all shorts and spacing
on every routing layer::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0      5      0     93      0     34      0      5      0
    Metal Spacing        0      0  13164      0   1403      0   2286      0    413
    Recheck             45      0   5347      0   3501      0   2856      0   2264
    Short                0     39  63189    490  34993    217  14923    172  10046

The second pass stood at 161,244 at half way after 20 minutes. At that rate the router would not
have converged within the session, so it was stopped, and the cause was looked for in the
placement instead.

Cause: local cell density
-------------------------

The global route used a third of the tracks (33.3%), so the shorts did not come from a lack of
tracks overall. Cell area was summed in 60 um bins of the global-route database, without the
SRAMs (script kept outside the repository, run by hand in OpenROAD). The densest bins were 90 to
101% full, in the rows just above the task SRAM (x 1,020 to 1,800 um, y 840 to 960 um), and 65 to
90% along the south band (y 60 to 120 um). The same count on earlier stages of the run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Bin x 1,140, y 900 um
     - Bin x 1,200, y 840 um
     - Bin x 1,500, y 60 um
   * - global placement
     - 54%
     - 59%
     - 57%
   * - after resizing
     - 55%
     - 61%
     - 59%
   * - legal placement
     - 87%
     - 99%
     - 58%
   * - clock tree
     - 101%
     - 99%
     - 89%
   * - global route and repair
     - 102%
     - 99%
     - 90%

Two causes follow from this:

- At global placement 1,085 directory cells (20,568 um2) lay on the task SRAM itself. The placer
  reported no fixed instance in the directory region: it sees only the members of a region's own
  group, and the macro was not one. Legalization moved those cells into the rows above the macro.
- At a target density of 0.55 each unit filled only part of its region (the regions were 36 to
  41% full), and the clock buffers, hold buffers and repair of later stages then added 30 to 50%
  to the cell area where the cells stood, against 25% over the whole middle band.

Change
------

Commit 08f8b9a adds the task SRAM to the directory's placement group (``flow/regions.tcl``), so
that the placer counts it as fixed area (70,000 um2 of fixed area in the region and 44.5%
utilization, against 8,900 um2 and 40.1%), and lowers ``PLACE_DENSITY`` to 0.48. On the placed
database the densest 60 um bin is then 62% full, and placement setup is -0.047 ns (TNS -0.21 ns)
at the slow corner with ideal clocks, against -0.476 ns. Run route-4 continues from there.
