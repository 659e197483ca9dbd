=========================================
First full pass from a clean checkout
=========================================

``make signoff SIGNOFF_ARGS=--record`` was started on a clean clone of commit f6f5fdf with an
empty build folder, on 8 threads. It builds synthesis, floorplan, scan, grid, placement, the
clock tree, routing, the ECO stage, the final stage and the hand-off views, then runs the whole
sign-off and the own checks. The routing stage stopped twice on faults of its own script and was
stopped once by hand. Each fault was fixed in a commit of its own, and the run was restarted with
``make`` from the same build folder, so that only the routing stage and the ones after it ran
again:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - stop and fix
   * - 3bcfae2
     - ``repair_antennas`` refused the diode given as ``sg13g2_antennanp/A`` (GRT-0069); it takes
       the cell name
   * - 16f89c2
     - the antenna repair's reroute of its changed nets ran for over 40 minutes on one thread in
       the maze router after inserting 775 diodes (stack: ``repairAntennas``,
       ``updateDirtyRoutes``, ``mazeRouteMSMD``), because the global route still overflows; it
       now accepts congestion as the global route does, and then ended with 0 violations and
       7 diodes
   * - a40800c
     - ``detailed_route`` refused ``-bottom_routing_layer`` (DRT-0509); it takes the layers of
       ``set_routing_layers``

Stages that finished
====================

Synthesis, floorplan, scan replacement and grid gave the same design as before (62,370
standard cells without buffers, 1.008 mm2, outline 4,581.12 um by 1,164.24 um). The rest, from
the logs of the run, slow corner and mode ``func`` unless stated:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - placement
     - setup WNS +0.008 ns, TNS 0 (placement parasitics, ideal clocks); 1,002 tie cells and pin
       buffers set in front of the west-facing macros' pins; 3.020 mm2 with macros, 58%
   * - clock tree
     - trunk of 45 buffers; leaf tap means 3.584 to 3.648 ns; the 938 ``clk`` port registers
       brought from 3.483 to 3.726 ns to 3.596 to 3.726 ns; macro clock lead 0.758 to 0.836 ns;
       ``lite_clk`` 3.692 ns against 3.661 ns at its 264 crossing registers; macro pins setup
       +0.025 ns, hold +0.105 ns slow and +0.060 ns fast, with no hold cell in front of them
       (515 hold cells in all); setup WNS -0.005 ns, hold WNS +0.020 ns fast
   * - global route
     - 773 overflows in 680 gcells; setup WNS -2.841 ns (TNS -1,160), hold WNS -0.331 ns slow
       and -0.360 ns fast; detailed routing starts against the stage's verdict
   * - antennas at global route
     - 1,375, then 270 and 10 violations over three rounds (930 diodes, 917 jumpers), then 0
   * - detailed route
     - 0 violations after 32 minutes on 8 threads; setup WNS -2.814 ns (TNS -1,179), hold WNS
       -0.470 ns at both corners (global-route parasitics); 3.025 mm2 with macros, 58%
   * - ECO, extracted parasitics before repair
     - setup WNS -2.975 ns slow (TNS -1,140), hold WNS -0.026 ns slow and -0.046 ns fast; the
       repair was running when this record was written

.. image:: first-pass-congestion.png

The congestion picture of the global route shows the band saturated from slot 1 to slot 6,
worst under the slot 3/4 macro pair, where the crossbar buses, the scheduler and the egress
ports meet (see :doc:`groute-layers`).

The project's port-register check (``scripts/port_register_clock.sh``) on the clock-tree
database, with placement parasitics, reads a spread of 153 ps at the slow corner in every mode
against 150 ps, earliest at the register behind ``scan_out[13]`` and latest behind
``in4_tdata[24]``. The tree's balance step found its port registers from the ``func`` timing
graph, where the registers that end the scan chains reach no timed output, so they were left
out. The fast corner reads 135 ps. Utilization after the tree is 41.2% of the core less the
macros and 58.0% with them.

Not reached
===========

The ECO stage's repair, the final stage (GDS, netlist, extraction), the hand-off views, the
whole sign-off run and the own checks on the final layout had not finished when this record was
written. The antenna report after detailed routing was written and not yet read. Every check that needs them stands open in ``signoff/pending``.
