=====================================================
Third pass: router capacity over the macros, new ECO
=====================================================

The third pass takes the closure changes through the flow from synthesis: the BIST flag copied in
each cell buffer (commit fa96445), the outline held at freeze, macro columns on the Metal2
tracks, sign-off's corner scale of capacitance in the flow's estimates and extraction, the global
router's TopMetal1 range and default vias, the thinner Metal5 grid, gate-side clock buffers and
the ECO that routes only what it changed. It ran on 8 threads in a clone of commit be99640 with
its own build folder. Every stage up to the clock tree ran with the content that those files have
at that commit. Detailed routing did not converge, so the ECO, final stage and sign-off did not
run on this layout.

Synthesis to clock tree
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis
     - 62,876 cells (11,576 flip-flops), 1.013 mm2 without ABC's buffers; 506 cells more than
       the frozen netlist, of which 8 are the BIST flag copies
   * - floorplan
     - the frozen outline, 48.1% with the macros; macro columns 0.39 um inward, pins on the
       Metal2 tracks; the floorplan check passes
   * - placement
     - setup WNS +0.002 ns at the slow corner with 1.12 times the wire capacitance
   * - clock tree
     - 100 tree buffers set beside the clock gates that drive them (the form that the review
       later changed, finding V1); clk port registers 4.194 to 4.324 ns (130 ps), lite_clk
       4.122 to 4.248 ns; macro lead 0.75 to 0.85 ns, macro pins hold +0.190/+0.087 ns with no
       delay cell; setup WNS -0.993 ns at ``g_input[6].u_queues.head[20]``, hold +0.055 ns slow
       and -0.092 ns fast; shift hold +0.176/+0.100 ns

The setup miss after the tree is in slot 6's queue manager, whose cells placement spreads into
slot 7's column (run record *Floorplan budget and input fences*).

Global route
============

The first global route gave no overflow, as the Metal5 study had found on the second pass's
placement. The repair on the global routes then took setup from -1.804 ns to -0.201 ns, and the
second global route took 31 s (453 s on the second pass)::

   route: global_route slow setup WNS -1.804 TNS -225.579 hold WNS -0.290 TNS -1.356
   route: repaired slow setup WNS -0.201 TNS -3.938 hold WNS 0.028 TNS 0.000
   route: global route overflow 0 in 0 gcells

.. image:: third-pass-congestion.png

Detailed routing of that route stood at 820 violations after ten iterations, all on Metal4,
Via4 and Metal5. The global routes held 75 Metal4 guide boxes in the seven gaps between
back-to-back macro columns, which are 3.66 um wide since the columns moved onto the tracks,
against none in the 2.88 um gaps of the second pass. The run was stopped, the routing stage now
closes the gaps to Metal1 to Metal4 (commit be99640), and the stage ran again on the same tree::

   route: 7 gaps between macro columns closed to Metal1 to Metal4
   route: repaired slow setup WNS -0.143 TNS -1.361 hold WNS -0.133 TNS -0.133
   route: global route overflow 0 in 0 gcells

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - global route
     - second pass
     - third pass
     - third pass, gaps closed
   * - overflow
     - 910 in 811 gcells
     - 0
     - 0
   * - setup WNS / TNS after repair (ns)
     - -1.247 / -371.5
     - -0.201 / -3.94
     - -0.143 / -1.36
   * - hold WNS slow / fast (ns)
     - -0.375 / -0.571
     - +0.028 / -0.011
     - -0.133 / -0.116
   * - second global route
     - 453 s
     - 31 s
     - 40 s

Detailed routing again stopped converging, on the same layers::

   [INFO DRT-0199]   Number of violations = 44547.  (iteration 0)
   [INFO DRT-0199]   Number of violations = 1442.   (iteration 3)
   [INFO DRT-0199]   Number of violations = 944.    (iteration 10)
   Viol/Layer      Metal4   Via4 Metal5
   Cut Spacing          0      5      0
   Metal Spacing       51      0    311
   Short              175      0    426

The second pass's detailed routing had ended with none in 34 minutes. The run was stopped after
eleven iterations. The same global route, antenna repair and fill were routed again in a session
of their own that wrote the violations after each iteration. After its second iteration, of the
1,583 violations on Metal4, Via4 and Metal5, 999 stand over the macro columns and 436 in the
band. Over the macros they cluster at the macro's own supply structures, 39 to 45 um from the pin
edge (the band between VDD! and VDDARRAY!) and at the bars at a 5.62 um pitch, and they name the
supply nets (553 of them) or the macro itself::

   Short Metal4 (1702.46, 578.62) inst:g_input[2].u_buffer.u_bank1.u_macro net:net4145
   Short Metal4 (171.74, 608.86) net:bist_request net:VDD
   Metal Spacing Metal5 (555.40, 604.11) net:VSS net:net45679

Before the router change of commit 32e646d the global router copied the macros' Metal4
obstructions onto Metal5 and halved Metal5 over them, which kept routes off exactly these places.
With them gone it counts every Metal5 track over the macro as free, and the detailed router, which
must also keep to the supply straps' wide-metal spacing and the macro grid's vias there, cannot
finish the routes. So the router change removed the overflow but gave the detailed router more
than it can use over the macros.

The next run kept TopMetal1 in the global router's range but dropped the default-via tags, which
leaves the halving of Metal5 over the obstructions (1,068 tracks across the probe's macro against
1,743 with both settings and 54 before). It ran the routing stage of commit be99640 with that one
change in a scratch folder, on the same tree database and 8 threads::

   route: repaired slow setup WNS -0.044 TNS -0.254 hold WNS -0.008 TNS -0.008
   route: global route overflow 0 in 0 gcells
   [INFO DRT-0199]   Number of violations = 1214.   (iteration 2)
   [INFO DRT-0199]   Number of violations = 758.    (iteration 4)
   Viol/Layer      Metal2 Metal4   Via4 Metal5
   Cut Spacing          0      0     12      0
   Metal Spacing        0     34      0    215
   Short                2    110      0    385

Global routing stays free of overflow with setup 44 ps short, but detailed routing shows the same
violations on the same layers (590 after eight iterations, when the run was stopped), so halving
Metal5 over the obstructions does not keep routes off them. The change is not adopted.

The session that wrote the violations after each iteration ran to its fourth on the committed
settings. Of its 1,045 remaining violations 1,016 stand over the macro columns, and 867 lie within
40 um of a supply tap, between 520 and 640 um from the south edge: in the grid's dense windows,
where a Metal5 strap 2.4 um wide stands over every row within 16 rows of the centreline and out to
one strap pitch past each tap's half-width. A row there leaves 1.38 um between straps, which holds
exactly one Metal5 track (an earlier version of this record said none, see
:doc:`dense-window-edge`), and over a macro a route can't leave that track, while the global
router counts the tracks of the gcell as if they joined.
The taps beside which most of them cluster (x = 190.9, 572.6, 1,336.2 and 2,863.2 um)
stand over macro columns, so the crossings that the router now sends over the macros meet
these windows.

The last run gives Metal5 no global-routing capacity in the windows (commit b53d9e6). It ran the
routing stage of commit be99640 with that rule in a scratch folder, on the same tree database and
10 threads::

   route: repaired slow setup WNS -0.164 TNS -0.560 hold WNS -0.096 TNS -0.096
   route: global route overflow 0 in 0 gcells
   [INFO DRT-0199]   Number of violations = 586.    (iteration 3)
   [INFO DRT-0199]   Number of violations = 121.    (iteration 8)
   Viol/Layer      Metal4 Metal5
   Metal Spacing        0     19
   Short               16     86

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - detailed routing, violations
     - committed rules
     - without default-via tags
     - no Metal5 in the windows
   * - iteration 3
     - 1,442
     - 1,214 (iteration 2)
     - 586
   * - iteration 8 to 10
     - 944
     - 590
     - 121
   * - end of the stage
     - stopped
     - stopped
     - 3 after 30 iterations

The stage ran to its end. Three Metal5 shorts remain, all at the north edge of the grid's dense
strip (y = 637 to 643 um), two beside the tap at x = 190.9 um and one at x = 2,295 um, and the
flow's antenna check
finds 90 pins over the limit, which the ECO repairs on the detailed routes::

   violation type: Short
     srcs: net:g_input\[0\].u_queues.in_flight\[2\] net:clknet_4_6__leaf_lite_clk
     bbox = (149.5600, 642.5000) - (230.0200, 642.7000) on Layer Metal5
   route: detailed_route slow setup WNS -0.164 TNS -0.569 hold WNS -0.093 TNS -0.093

Setup is read on global-route parasitics there. The ECO, final stage and sign-off did not run on
this route.

ECO on the second pass's routed database
========================================

The new ECO ran once on the second pass's routed database (off-track macro pins, 4 threads)
before the third pass reached it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - extraction with sign-off's corner scale
     - setup WNS -3.164 ns (TNS -937.1), hold -0.068 ns slow and -0.226 ns fast; 79 slew and
       48 load violations
   * - ``repair_design`` along Steiner trees
     - 17 cells sized, 32 buffers in 140 nets; setup reported -1.880 ns afterwards. With the
       estimate source set to placement, whether the unchanged nets kept their extracted
       parasitics or were estimated again was not checked, so this figure may be optimistic
   * - ``repair_timing``
     - buffering stopped at a stored route (GRT-0703) and the repair went on by sizing: 229 cells
       sized, 17 buffers, 91 pin swaps; 58 hold buffers
   * - route of the changed nets
     - 3,682 nets; the router stopped at unreadable stored wires (DRT-1010) on 70, then 58, then
       51 nets, about six minutes an attempt, and the run ended after the third

That led to the ECO's present rule: after the first such stop every net at a macro pin or a port
loses its wires at once (commit 70269b3). The rule has not run yet, and neither has an ECO on a
layout with the macros on the tracks.

The assertion on the BIST flag copy
===================================

The cell buffer's new assertion (no read, write or waiting word while the copy lags the
sequencer's flag) has passed in every bench run, and has not yet been seen to fail. A copy of the
RTL whose sequencer accepted a start on a busy block ran the bench's BIST run: the bench stopped
at the start that it expects to be refused (``BENCH FAIL at edge 151: register 010 reads
00000001, expected 00000000``) and then at the read port's header check, without an access in the
lag cycle. Since then ``make assertion-cases`` (commit 5febe03) builds the bench's BIST run with
Verilator on a copy of the RTL whose flag copy loads only while the sequencer's flag is high, so
that it stays set after a test. That run stops at the first word written after the first test
(``[45512000] %Error: cell_buffer.sv:334: Assertion failed in
shadbush_voq_tb.dut.g_input[1].u_buffer.no_lagged_access``) with no earlier bench failure, and
the unmodified RTL passes the same run. A copy registered one cycle later passes the bench, since
the block is idle when a test starts and the first access after a test comes at least three
cycles after the flag falls (read in the ingress RTL, not simulated), so the bench can't show a
lag that short.

What was not run
================

The third pass has no detailed route, ECO, final stage, GDS or sign-off. Its port-register skew,
clock slew, electrical limits, IR drop, DRC and LVS are therefore not known, and the latest
sign-off figures remain those of :doc:`second-pass`. The clock-tree change of commit 8a54083 (one
buffer beside each gate) has run only on the second pass's placement.
