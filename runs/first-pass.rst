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
     - setup WNS -2.975 ns slow (TNS -1,140, 1,524 endpoints), hold WNS -0.026 ns slow and
       -0.046 ns fast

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

ECO and final stages
====================

The ECO stage stopped three times on the routed database, each fixed in a commit of its own
and rerun with ``make`` from the same build folder:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - stop and fix
   * - c45eee1, b2a1d59
     - ``repair_timing`` takes detailed routing as its parasitics' source on a routed database and
       rebuilds buffer trees from the global routes that it restores from the stored guides. One
       of them misses a load (RSZ-0074 at ``_151483_/Y``), and an estimate on the placement
       source beforehand is overridden by the command and then stops it (EST-0104). The setup
       repair now sizes, swaps pins and clones, with neither rebuffering nor buffer removal
   * - a0cbc73
     - buffer removal built the same tree; it is left out too
   * - b5e4e33
     - after the repair, the router refused the wires that it had itself written on untouched
       nets (DRT-1010, a non-orthogonal wire, on 66 nets at off-grid macro and port pins, and
       DRT-1231 at four cell pins); every signal wire is now removed and the layout is routed
       again from its guides

The last run of the stage, from the extracted parasitics of the routed layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - setup repair (10% of the failing endpoints)
     - 323 cells sized up and 65 pin swaps; setup WNS -2.975 to -1.703 ns, TNS -1,140 to -12.6 ns
       on the resizer's figures; RSZ-0062, not every violation repaired
   * - hold repair (margin 0.03 ns)
     - 45 buffers; hold WNS -0.046 to +0.033 ns
   * - antennas on the global routes
     - 400, then 389 and 7 violations, then 0 (887 diodes)
   * - detailed route of the whole layout
     - 0 violations after 42 minutes on 8 threads; 98 nets still break the flow's antenna check
       (``check_antennas``)
   * - final stage, flow's extraction
     - setup WNS -1.895 ns slow (TNS -25.4 ns), hold WNS +0.037 ns slow and -0.029 ns fast;
       ``lite_clk`` setup -0.241 ns at ``u_csr.axil_rdata[2]``; the reset recovery paths, -0.199
       ns before the ECO, meet by +0.347 ns; 3.032 mm2 with macros, 58%

.. image:: first-pass-routed.png

The routed layout of the final stage (supply grid shown): the macro columns stand against the
north edge, and the south band under them carries the crossbar in Metal3 and Metal5.

Worst paths after the ECO
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - endpoint
     - slack (ns)
     - cause
   * - ``g_input[4].u_buffer.u_bank1.u_macro/A_ADDR[2]``
     - -1.895
     - ``_147915_`` (sg13g2_nand4_1, no larger size in the library) drives 0.312 pF, slew 5.5 ns
   * - ``g_input[3].u_buffer.u_bank1.u_macro/A_ADDR[7]``
     - -1.671
     - ``_183665_`` (sg13g2_nand4_1) drives a net of 692 um half-perimeter routed over 1,343 um
   * - ``g_output[2].u_egress.out_eoc`` (D)
     - -0.953
     - crossbar word to the output register
   * - ``u_mbist_ctrl.bist_fail[14]`` (D)
     - -0.557
     - BIST status across the block to the west control column
   * - ``u_csr.axil_rdata[2]`` (D, ``lite_clk``)
     - -0.241
     - register file read mux

Each of the worst nets is driven by a single weak gate and routed 1.9 to 3.8 times its
half-perimeter: on the routed database, ``_105746_`` 692 to 1,343 um, ``_072728_`` 646 to
1,547 um, ``_019074_`` 489 to 1,862 um (across the slot 6/7 macro pair), ``net42115`` 907 to
1,755 um. Placement saw them at their half-perimeter and met timing, so the detours of the
congested band are the cause, and only buffering (left out of the ECO, above) or a placement
that keeps each slot's logic off the far side of a macro pair can mend them.

Sign-off of the final layout
============================

``make signoff`` then ran the whole sign-off on the final layout (commit b5e4e33, 8 jobs): the
GDS, the final netlist and the database of the final stage, all three modes and every corner,
with the command's own extraction. Checks that pass there: design, size, structure (apart from
the 31 unread AXI4-Lite inputs, listed since under ``[[allow]]``), equivalence and ``rtl``,
crossings, bench, coverage, mutants, gate-level simulation on the final netlist, placement,
macros, grid, routing, power, IR drop, corners, parasitics, ``sdc``, ``constrained``,
``exceptions``, DRC and LVS (the macros as black boxes; the run does not check density). From
the ECO stage through the sign-off, ``make`` took 134 minutes, and the run wrote
``runs/signoff.csv``. The checks
that fail:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - check
     - result
   * - slack
     - setup -2.637 ns in ``func`` (1,334 of 24,426 endpoints, 263.7 ns in all) and -1.639 ns
       in ``bist`` (at ``u_csr.axil_rdata[2]``); recovery -0.063 ns (7 endpoints of
       ``g_input[0]``); hold -0.010 ns at one register of ``g_input[4]`` at every corner, and
       -0.243 ns from ``rst_n`` to the core reset synchronizer in ``shift``
   * - electrical
     - slow corner: slew over the limit at 130 pins (worst 6.16 ns at ``place40937/A``), load
       over 300 fF at 63 pins (worst 581 fF at ``_190060_/Y``), fanout 16 against 8 at 7 leaf
       clock buffers (``clkbuf_0_g_input[0].u_read.bus_clk`` and others)
   * - clocks
     - clock slew 273 ps against 150 ps at 19 clock pins of the register file, typical corner
   * - antenna
     - 98 nets, worst cumulative ratio 745 on Metal4 at ``net42739`` (limit 200)

Violations by class
===================

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - class
     - count
     - worst
   * - setup (sign-off, ``func``)
     - 1,334 endpoints
     - -2.637 ns
   * - setup (sign-off, ``bist``)
     - 1,350 endpoints
     - -1.639 ns
   * - hold
     - 1 endpoint, and 3 from ``rst_n`` in ``shift``
     - -0.010 ns; -0.243 ns in ``shift``
   * - recovery
     - 7 endpoints
     - -0.063 ns
   * - slew
     - 130 pins
     - 6.16 ns against 2.51 ns
   * - load
     - 63 pins
     - 581 fF against 300 fF
   * - fanout
     - 7 clock buffers
     - 16 against 8
   * - clock slew
     - 19 pins
     - 273 ps against 150 ps
   * - antenna
     - 98 nets
     - ratio 745 against 200
   * - global-route overflow
     - 680 gcells
     - 773 overflows, 402 over the slot 3/4 macro pair
   * - port-register skew (own check, final layout)
     - ``clk`` port registers
     - 242 ps against 150 ps (153 ps after the tree)

Own checks on the final layout
------------------------------

``make signoff`` ran the project's checks after the sign-off, each with its bad case failing as
expected:

.. code-block:: text

   scan_shift: 3 passed, 0 failed
   reset_four_state: 3 passed, 0 failed
   port_register_clock: design FAIL, slow-corner port-register skew 242 ps, over 150 ps
   port_register_clock: utilization 41.5% of the core less macros ..., 58.2% with macros
   VDD: worst IR drop 3.77 mV ... in the run, 4.72 mV at 1.25 times the workload's power
   VSS: worst IR drop 4.37 mV ... in the run, 5.47 mV at 1.25 times the workload's power
   worst strap: Metal1 at (2343.70, 272.16) on VDD, 26.2% of the LEF limit
   worst via: TopVia1 at (4014.21, 576.24) on VDD, 8.6% of the LEF limit
   check_floorplan: .../6_final.odb: pass

The port-register spread grew from 153 ps after the tree to 242 ps on the routed layout
(earliest ``g_input[0].u_ingress.beat_valid``, latest ``g_output[4].u_egress.out_data[26]``).

A first sign-off of the routed layout before the ECO (``5_route.odb`` taken as the final
database, in a scratch folder, on 4 jobs) was stopped once the run above had passed it. Up to
then it had shown the same classes, with 120 antenna nets.
