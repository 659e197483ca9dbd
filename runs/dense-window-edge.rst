=================================
Metal5 shorts at a window's edge
=================================

The third pass's routing stage with Metal5 closed to the global router in the grid's dense
windows ended with three Metal5 shorts (scratch run of that record, 30 iterations). This analysis
read that run's routed and repaired databases and its marker report, and repeated global routing
only, on 4 threads, on a copy of its repaired database with the routing stage's rules of commit
b53d9e6 and 30 congestion iterations. Detailed routing was not run, so the change proposed here is
not shown to remove the shorts, and it is not adopted in the flow.

Cause
=====

All three shorts are between signal wires on Metal5, with no strap involved, in gcell row 89
(y 640.8 to 648.0 um), which the windows cover only from 640.8 to 643.10 um. The router's region
adjustment, read in its source (``GlobalRouter::computeRegionAdjustments``), zeroes the gcells
inside a region and reduces its first and last rows and columns only by the covered tracks times
one less the adjustment, which is nothing at 1.0. Moving the window's north edge to 646.88 um, in
the same gcell row, left the Metal5 resource unchanged (1,332,829), and moving it to 648.0 um took
911 away, which bears this out.

The dense straps span rows 135 to 166 (y 522.33 to 641.91 um), and the first northern strap of
the regular grid, row 167 (643.29 to 645.69 um), runs over the whole width right against them, so
gcell row 89 inside a window holds five usable Metal5 tracks: one at 642.6 um below that strap
and four above it. The global router gave that row seven guides in the window beside the tap at
x = 190.9 um. Over a macro Metal5 is the only layer, so a net on the track below the strap can't
move above it. Each 1.38 um gap between dense straps holds exactly one track, 0.59 um clear of
each strap, which the third pass's record had missed.

.. list-table::
   :header-rows: 1

   * - short
     - nets
     - place
   * - 1, 2
     - ``g_input[0].u_queues.in_flight[2]``, ``clknet_4_6__leaf_lite_clk``
     - x 149.56 to 230.02 um on the 642.6 um track, both up from Via4 east of ``g_input[0].u_buffer.u_bank0``
   * - 3
     - ``net41393``, ``net41394``
     - (2,295.1, 637.1) um, where the two swap rows over the slot 3 and slot 4 macro pair

Proposed change
===============

The window's north edge is raised by one gcell (7.2 um), so the partly covered row falls inside
the region. The south edge stays, since gcell row 72 holds nine tracks open to the south.

.. list-table::
   :header-rows: 1

   * - figure, interior columns of the 12 windows
     - base
     - north edge + 7.2 um
     - both edges 7.2 um out
   * - gcell row 90, Metal5 guides / free tracks
     - 1,302 / 731
     - 1,361 / 675
     - 1,397 / 646
   * - gcell row 89, Metal5 guides / free tracks
     - 477 / 446
     - 0 / 0
     - 0 / 0
   * - gcell row 72, Metal5 guides / free tracks
     - 666 / 573
     - 657 / 580
     - 0 / 0
   * - overflow
     - 0
     - 0
     - 0
   * - wire length (um)
     - 10,023,840
     - 10,025,676
     - 10,027,461

Across the core, row 89 falls from 1,983 guide-gcells to 9 with the north edge raised. Timing
was not read on these global routes.

Detailed routing with the north edge raised
===========================================

The routing stage then ran with the north edge 7.2 um higher (a scratch clone of commit
bacbe27, whose routing rules and routing stage are those of the fourth pass) on the fourth
pass's clock-tree database, on 4 threads against the fourth pass's 8, so the two are not
bit-identical.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (8 threads)
     - north edge + 7.2 um (4 threads)
   * - setup after the repair on the global routes (ns)
     - -0.181 (TNS -2.03)
     - -0.150 (TNS -0.99)
   * - hold, fast corner (ns)
     - -0.070
     - -0.049
   * - overflow
     - 0
     - 0
   * - violations after iterations 10, 16 and 30
     - 119, 7, 5
     - 118, 1, 1
   * - violations left
     - 3 Metal5 shorts, 2 Metal5 spacing, gcell row 89
     - 1 Metal5 short at (1,716.0, 649.3) um, gcell row 90
   * - antenna nets after detailed routing
     - 72
     - 67

The old edge row is clean, but the one short left lies in gcell row 90, which the raised window
now covers only from 648.0 to 650.30 um, between the VDD strap at 643.29 to 645.69 um and the VSS
strap at 658.41 to 660.81 um over ``g_input[2].u_buffer.u_bank1``. Its two nets each took one
Metal5 guide in that row across three windows. The change moves the partly covered row rather
than removing it, so it is not adopted. A window edge that falls on a gcell boundary, or a first
northern strap one row later in the grid, would remove the partly covered row itself, and neither
was run. The fourth pass's ECO, which routes the whole layout again from its guides, ended with
no violation at this place (run record *Fourth pass*).
