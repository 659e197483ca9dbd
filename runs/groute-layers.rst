===================================================
Global route: egress placement and layer reserves
===================================================

The first routing run (:doc:`groute-first`) overflowed 8,016 times on the slot 3/4 macro pair
and the band under it. These runs looked for the cause and chose the settings of
``flow/scripts/route.tcl`` at commit f6f5fdf. All ran on 4 threads in scratch folders, from the
placement of commit 26c2b0c (macro-pin cells relocated in placement, placed setup WNS +0.008 ns)
and its clock tree (setup WNS -0.005 ns, hold +0.020 ns fast). Only the settings that won are in
the repository. Each global route ran 30 congestion iterations unless stated.

Egress ports under their slots
==============================

Placement puts the eight egress ports at the middle of the band, because each of the 576 crossbar
bus nets reaches all eight of them, and their wire is shortest with the ports together. Three
scratch placements tried to keep each port under its own slot instead:

- Fences (``odb::dbRegion`` groups for the fan-in cone of each port's output registers) stopped
  global placement with GPL-0304. The placer gave each region the area of every fixed macro and a
  negative utilization.
- Moving each port's cone (about 610 cells) under its slot after global placement, fixing it
  there for an incremental placement, and setting each input's bus registers at the top of the
  band under its slot gave a placed setup WNS of -0.234 ns. The nets crossing x = 1,800 um rose
  from 1,106 to 1,719, because every bus net then spans the whole block.
- Global route (Metal1 at 0.6 and Metal2 to Metal5 at 0.5, 0.2, 0.1, 0.05, 15 iterations, on the
  placed database without a tree) gave
  10,607 overflows on that placement against 1,010 on the flow's own.

Egress ports under their slots cost more wire than they save at the middle, so placement keeps
its own choice.

Layer reserves
==============

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layers and reserves
     - overflow (gcells)
     - setup WNS at global route (ns)
     - note
   * - Metal2 to Metal5, 0.65, 0.5, 0.15, 0.15 (before)
     - 8,016 (4,964)
     - -2.600
     - :doc:`groute-first`, 15 iterations
   * - Metal2 to Metal5, 0.5, 0.2, 0.1, 0.05
     - 777 (694)
     - -2.613
     - chosen
   * - as chosen, with Metal1 at 0.8
     - 795 (752)
     - -3.865
     -
   * - as chosen, with Metal1 at 0.6
     - 497 (477)
     - -4.786
     - long nets on Metal1
   * - as chosen, Metal5 straps removed over the macro columns
     - 708 (636)
     - -2.761
     - scratch only
   * - as chosen, placement routability-driven
     - 1,326 (1,182)
     - -3.149
     - other placement

Metal1 as a routing layer lowered the overflow but put long nets on its resistance, so signals
stay on Metal2 to Metal5.

Where the overflow stays
========================

With the chosen reserves, 402 of the 777 overflows lie in gcells over the slot 3/4 macro pair
(x = 2,218 to 2,448 um) at every height, where the router gives the east-west direction no
capacity at all. Over a macro only Metal5 runs east-west, since the macro obstructs Metal1 to
Metal4. The macro's LEF has no Metal5 shape, and removing the grid's Metal5 straps over the
columns changed little, so the cause of the zero capacity was not found. The other overflows lie
in the band under the same pair (capacity 20 to 28 a gcell), where the crossbar, the scheduler
and the egress ports meet.

The worst path at global route runs from ``g_input[6].u_queues.count[22]`` to
``next_slot[120]`` (-2.613 ns). An ``a21oi_1`` there drives 0.344 pF with a 4.4 ns slew, a
net of 345 um half-perimeter that crosses the slot 6/7 macro pair in the columns and is routed
round it.

Repair on global-route parasitics (``repair_design`` ahead of ``repair_timing``) showed no
progress on the 90,586 nets after 30 minutes and was stopped, so the routing stage does not
repair, and the ECO stage repairs on the extracted layout instead.
