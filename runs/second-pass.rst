=======================================================
Second pass: split clock leaves, repair at global route
=======================================================

The second pass takes the first pass's synthesis and placement (the same scripts; placement
ran again because the shared Tcl of commit 8cdfe3f changed its stamp, with the same result) through the
stages changed since, at commit bf0753e for the flow scripts and b74248c for the ECO stage, on 8
threads, in a scratch build folder started from the first pass's:

- the clock tree splits every leaf over 8 sinks or 300 um among copies of its driver at the same
  depth, runs the port-register balance on the finished trees (commit 8cdfe3f), and repairs
  hold under the ``shift`` constraints in a session of its own (``flow/scripts/cts_shift.tcl``);
- the routing stage repairs slew, load and timing on the global routes and routes the whole
  layout again before antenna repair and detailed routing;
- the ECO stage repairs antennas again on the detailed routes, up to three rounds.

Clock tree
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - leaf splits
     - 50 nets split among 78 driver copies in one pass; no clock net left over a fanout of 8
   * - leaf balance
     - tap means 3.588 to 3.650 ns
   * - port registers, after every tree
     - ``clk``: 938 registers from 3.740 to 3.870 ns (130 ps); ``lite_clk``: 96 registers from
       3.553 to 3.682 ns (129 ps); slow corner, placement parasitics
   * - macro branch
     - lead 0.758 to 0.829 ns; macro pins setup +0.024 ns, hold +0.074 ns slow and +0.078 ns fast,
       no hold cell in front of them (541 hold cells in all)
   * - ``lite_clk``
     - 3.612 ns against 3.661 ns at its 264 crossing registers
   * - stage end, ``func``
     - setup WNS -0.006 ns; hold WNS +0.074 ns slow, -0.017 ns fast (TNS -0.177 ns)
   * - hold under ``shift``
     - -0.176 ns slow and -0.132 ns fast before, +0.180 and +0.100 ns after, with 222 hold
       buffers (1,290 endpoints within the 0.1 ns margin)

Routing
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - first global route
     - setup WNS -3.213 ns (TNS -1,095.6), hold WNS -0.130 ns slow and -0.237 ns fast
   * - ``repair_design`` (slew and load margins 20%)
     - 67 slew and 28 load violations; 24 cells sized, 78 buffers in 74 nets, 153 s; setup WNS
       -3.892 ns (TNS -476.9), with the changed nets estimated from placement
   * - ``repair_timing``
     - 1,366 failing endpoints; 176 buffers inserted, 12 removed, 260 cells sized, 87 pin swaps;
       40 hold endpoints, 53 hold buffers; 414 s
   * - second global route
     - 453 s; 910 overflows in 811 gcells (773 in 680 on the first pass); setup WNS -1.247 ns
       (TNS -371.5), hold WNS -0.375 ns slow and -0.571 ns fast
   * - antennas on the global routes
     - 1,380, then 40 violations, then 0 (793 diodes)
   * - detailed route
     - 0 violations after 34 minutes; setup WNS -1.126 ns (TNS -369.5) on global-route
       parasitics; 130 nets break the flow's antenna check; 3.062 mm2 with macros, 59%

The first try of the repair ran it in the router's incremental mode, as the stock flow does.
``repair_design`` then stood at its first progress line for 35 minutes: a stack taken with gdb
showed it in ``FastRouteCore::findNetsNearPosition`` under ``getCongestionNets`` and
``updateDirtyRoutes``, called for every repeater, because the layout overflows. Without the
incremental mode the same repair on the same database took 161 s (a separate session on 4
threads), so the stage repairs on the first global route and routes the whole layout again.

.. image:: second-pass-congestion.png

The congestion picture of the first global route shows the first pass's pattern: the band is
saturated from slot 1 to slot 6 and worst under the slot 3/4 macro pair.

ECO
===

Before the ECO change, one probe on the first pass's ECO database (4 threads, a scratch
session): ``remove_fillers``, ``check_antennas`` (98 nets, as sign-off found), one
``repair_antennas`` round on the detailed routes (146 diodes, 43 s) and ``detailed_route``
(0 violations, 878 s with the repair) left 3 nets, with no DRT-1010 or DRT-1231. That decided the
ECO's rounds of repair on the detailed routes.


.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - extracted parasitics before repair
     - setup WNS -2.322 ns (TNS -315.3), hold WNS -0.031 ns slow and -0.259 ns fast (first pass:
       -2.975 ns, TNS -1,140)
   * - setup repair (10% of the failing endpoints)
     - 852 failing endpoints; 130 cells sized, 39 pin swaps; RSZ-0062, not every violation
       repaired
   * - hold repair (margin 0.03 ns)
     - 37 endpoints, 2 buffers
   * - antennas on the global routes
     - 390, then 7 violations, then 0 (825 diodes)
   * - detailed route of the whole layout
     - 0 violations after 39 minutes on 8 threads; 124 nets then broke the flow's antenna check
   * - antennas on the detailed routes
     - round 1: 124 nets, 147 diodes, routed again clean; round 2: 6 nets, 21 diodes, routed
       again clean; round 3: 0 nets
   * - final stage, flow's extraction
     - setup WNS -3.633 ns slow (TNS -25.5 ns), hold WNS +0.139 ns slow and +0.007 ns fast;
       recovery met by +1.029 ns; 3.069 mm2 with macros, 59%

From the end of the routing stage to the final database the ECO and final stages took 68
minutes (21:55 to 23:03 on the machine's clock).

.. image:: second-pass-routed.png

The routed layout of the final stage (supply grid shown).

Worst paths after the ECO
-------------------------

The two worst are crossbar words into ``g_output[2]`` and ``g_output[0]``: on the final
stage's extraction ``_124387_`` (sg13g2_nand2_1) drives 0.689 pF into
``g_output[2].u_egress.out_data[49]`` with a slew of 6.5 ns (-3.633 ns), and
``g_output[0].u_egress.out_data[59]`` misses by 3.217 ns; then the write enables of
``g_input[3]`` bank 0 (``A_MEN`` -1.773 ns, ``A_WEN`` -1.692 ns). The repair on the global
routes buffered the nets that broke the limits there. The ECO repairs on the extraction of the
routing stage's wires, then removes every signal wire and routes the layout again, so it never
sees the lengths that the final layout has; a net that comes out longer keeps its small driver
(the library has a nand2_2). That is the likely cause from the stages' order; it was not traced
net by net. The ECO's setup repair also cannot buffer on the routed database (RSZ-0074).

Sign-off of the final layout
============================

``make signoff SIGNOFF_ARGS=--record`` ran on the final layout (8 jobs; the command's own
extraction, all three modes and every corner). Checks that pass: design, size, structure,
placement, grid, antenna, macros, equivalence and ``rtl``, crossings, parasitics, corners,
bench, coverage, mutants, gate-level simulation on the final netlist, power, exceptions,
``constrained``, ``sdc``, routing, IR drop, LVS and DRC (the macros as black boxes; the run does not check density); DRC took 4,021 s. The verdict line reads SIGNOFF FAIL: open slack, clocks and electrical, and antenna failed only because its pending row had nothing left to fail under it (the row is gone). The checks that fail:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - check
     - result
   * - slack
     - setup -4.574 ns in ``func`` (867 of 24,426 endpoints, 153.6 ns in all) and in ``bist``
       (941 endpoints, 192.1 ns), worst at ``g_output[2].u_egress.out_data[49]``; hold
       -0.048 ns from ``scan_in[4]`` to ``g_input[2].u_queues.next_slot[29]`` (SCD) at the fast
       corner, 3 endpoints, -0.018 ns at the typical corner, in every mode. Recovery and the
       ``shift`` hold from ``rst_n`` pass
   * - electrical
     - slow corner: slew over the limit at 161 pins (worst 7.80 ns at
       ``g_output[2].u_egress.out_data[49]/D``), load over 300 fF at 54 pins (worst 771 fF at
       ``_124387_/Y``); fanout passes in every mode and corner
   * - clocks
     - port skew 0.540 ns against 0.5 ns for ``clk`` in ``func`` and ``bist`` (64 of 937 port
       registers, latest ``g_output[4].u_egress.out_data[9]`` at 4.255 ns against a mean of
       3.715 ns); clock slew 177 ps against 150 ps at 6 register-file clock pins at the typical
       corner

The project's own checks on the same layout: scan shift through all 16 chains at 20 MHz
passes, the four-state reset passes, the floorplan and pin rules pass, and the port-register
clock check fails at 534 ps for ``clk`` (207 ps for ``lite_clk``), each run by hand with the
same arguments as ``scripts/signoff_checks.sh`` while DRC ran. The current-density check, run
by hand after the sign-off run, passes: worst strap 31.1% of the LEF limit (Metal1 rail on VSS
at 1,999.72, 34.02 um), worst via 8.9% (TopVia1 on VDD), IR drop 4.86 mV on VDD and 5.87 mV
on VSS at 1.25 times the workload's 179.1 mW.

Cause of the port-register skew
-------------------------------

The latest port register, ``g_output[4].u_egress.out_data[9]``, was read with full clock
expansion on the final layout and the sign-off SPEF (slow corner): its clock passes the
egress data clock gate ``g_output[4].u_egress.u_data_gate.u_cell`` (sg13g2_slgcp_1), whose
``GCLK`` now drives 0.103 pF at a slew of 0.651 ns (0.599 ns of delay), and the gate's own
input comes from a split copy at 0.399 ns. The tree builder had left 16 sinks on that gate's
first buffer; the leaf split kept the depth by putting a copy of that buffer beside the other
half of the sinks, fed from the gate's output, so the small gate now drives two buffers far
apart. A split whose driver's input comes from a clock gate should add its copies beside the
driver, or size the gate up; that is not done yet.

Violations by class against the first pass
==========================================

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - class
     - first pass (b5e4e33 flow)
     - second pass (bf0753e flow)
   * - setup, ``func``
     - -2.637 ns, 1,334 endpoints, 263.7 ns in all
     - -4.574 ns, 867 endpoints, 153.6 ns in all
   * - hold
     - -0.010 ns at one register; -0.243 ns from ``rst_n`` in ``shift``
     - -0.048 ns at 3 scan-input endpoints (fast corner)
   * - recovery
     - -0.063 ns, 7 endpoints
     - met
   * - slew / load (slow corner)
     - 130 pins, worst 6.16 ns / 63 pins, worst 581 fF
     - 161 pins, worst 7.80 ns / 54 pins, worst 771 fF
   * - clock fanout
     - 16 against 8 at 7 buffers
     - none (passes in every mode and corner)
   * - clock slew (typical)
     - 273 ps at 19 pins
     - 177 ps at 6 pins
   * - port skew, sign-off (0.5 ns)
     - passes
     - 0.540 ns, 64 registers
   * - port-register skew, own check (150 ps)
     - 242 ps ``clk``, 166 ps ``lite_clk``
     - 534 ps ``clk``, 207 ps ``lite_clk``
   * - antennas
     - 98 nets
     - 0
   * - global-route overflow
     - 773 in 680 gcells
     - 910 in 811 gcells

The pass traded the first pass's broad setup miss for fewer, deeper misses: TNS fell by 42% and
the failing endpoints by 35%, antennas, recovery and the ``rst_n`` hold closed, and the clock
fanout and most of the register-file clock slew went. Worst setup, slew and load grew on a few
nets, and the port-register skew grew on the routed layout.
