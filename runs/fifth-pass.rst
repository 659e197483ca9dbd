===========================================
Fifth pass: port buffers and an ECO margin
===========================================

The fifth pass runs commit 13f27db from placement to sign-off. Two changes, each from the
fourth pass's sign-off:

- Sign-off's electrical rule wants a buffer at every port that switches, and 325 ports met logic
  or flip-flops directly; one port register drove 303.8 fF. Placement now puts an
  ``sg13g2_buf_2`` at each data and scan port with ``buffer_ports`` after the chains are
  stitched, and every ``repair_timing`` of the flow runs with ``-skip_buffer_removal`` so that
  the buffers stay.
- The fourth pass's ECO repaired setup to +0.003 ns on the routing stage's extraction, and its
  route of the whole layout from the guides read -0.183 ns at the same endpoint. The ECO's setup
  repair now takes a margin of 0.25 ns.

It ran on 8 threads in a clean clone of commit 13f27db with its own build folder, which took the
fourth pass's build. The synthesized netlist and the grid database were unchanged by content,
so synthesis, scan insertion and the grid did not run again; the floorplan stage ran (a comment
in its script had changed) and wrote a database of the same content. Placement started at 15:08
and the final stage ended at 18:25 on the machine's clock.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - placement
     - 385 input and 641 output port buffers; the stage's own count reads 0 ports without a
       buffer; setup +0.002 ns after repair (590 endpoints before it), as on the fourth pass
   * - clock tree
     - ``clk`` port registers 4.263 to 4.393 ns (130 ps), ``lite_clk`` 4.225 to 4.351 ns; macro
       lead 0.76 to 0.84 ns; setup -0.682 ns (fourth pass -1.157), hold +0.049 ns slow and
       -0.125 ns fast before the ECO; shift hold +0.197/+0.100 ns after its repair
   * - global route
     - no overflow; setup -1.445 ns on the first routes and -0.625 ns (TNS -4.02 ns) after the
       repair on them (fourth pass -0.181 ns); hold +0.070/+0.019 ns. The stage printed that
       detailed routing starts against its verdict (setup), and it was let run
   * - detailed route
     - 0 violations (the fourth pass's 5 Metal5 violations at a window's edge did not recur);
       69 minutes
   * - ECO, round 0
     - extraction of the routed database: setup -0.421 ns (TNS -12.28 ns), hold -0.016 ns slow
       and -0.052 ns fast; 6 slew and 1 load miss
   * - ECO, repair
     - slew and load: 13 buffers in 15 nets; setup with the 0.25 ns margin: 321 endpoints under
       it, 30 buffers, 64 cells sized, 27 pin swaps, ending at -0.095 ns with 6 endpoints under
       the margin (the table's WNS is the slack itself, as the run of commit 18fa87d shows); hold (60 ps margin): 28 buffers; 1,477 nets
       changed
   * - ECO, route from the guides
     - 43,217 violations after the first iteration, 559 after the fourth, 96 after the
       fourteenth (that iteration alone took 17 minutes at one busy thread), and 6 at the end of
       30 iterations, 1 hour 31 minutes; antennas 59 nets, then 2, then 0, each routed again,
       and the same 6 violations stayed
   * - ECO, extraction
     - setup -0.187 ns (TNS -0.874 ns), hold +0.145 ns slow and +0.050 ns fast; 0 slew and 0
       load misses
   * - final
     - setup -0.187 ns, hold +0.050 ns fast (the flow's extraction)

.. image:: fifth-pass-routed.png

The six router violations are on one net, ``net44196``, from ``place44196`` (buf_1 at 3,041.3,
517.9 um) to ``_186056_`` (nand2_1 at 2,609.3, 525.4 um), 432 um east-west across slot 5's
macro column: four Metal4 shorts with the macro ``g_input[5].u_buffer.u_bank0`` and with VSS,
and two Metal5 spacing violations to VSS, all within 2,930.7 to 2,931.4 um and 525.4 to 528.9
um. Thirty iterations did not clear them.

The worst path
==============

The repair itself stopped short: it ended at -0.095 ns on the routing stage's extraction, and
the route from the guides read -0.187 ns. The worst path shows why no repair helped it::

   4.248  g_input[6].u_queues.count[1]$_DFF_PN0_/CLK
   5.256  _121575_/Y (sg13g2_nor2_2)
   5.409  rebuffer48737/X (sg13g2_buf_1)
     ...  40 rebuffer cells in series, each driving only the next
   9.919  rebuffer48698/X (sg13g2_buf_1)
  10.937  g_input[6].u_queues.head[2]$_DFFE_PN0P_/D
  10.750  data required time
  -0.187  slack (VIOLATED)

Forty buffers in series cost 4.7 ns. The chain is in the clock tree stage's database already
(the same names in ``4_cts.odb``), where its setup repair strung it. The fourth pass had such
chains too: the same search finds 82 cells in runs of four or more in its tree database and 63
on its final layout, though none on its worst path. With ``-skip_buffer_removal`` no later
repair could take this one out.

The ECO now removes every run of four or more rebuffer cells that each drive only the next
before its repair. It took three forms on the fifth pass's routed database:

- commit 3ebe6ee removed the chain inside the incremental global route with the global routes
  as the parasitics' source, and kept the buffer or hold delay cell on each port's net by
  dont_touch: it stopped at GRT-0703 right after the removal (the merged net's route reached
  none of its new loads);
- commit 8aed2f8 removed it after switching to Steiner estimates, and stopped at the same error,
  so the router's own update of the net fails whatever the source;
- the next form removed the chain before the incremental global route and routed every net
  globally again, and then stopped in ``repair_design`` at RSZ-3006, which inserts no buffer
  ahead of a dont_touch load (an output port buffer); commit 18fa87d therefore keeps the port
  buffers by ``-skip_buffer_removal`` again, as the other stages do.

The ECO of commit 18fa87d
=========================

On the same routed database (a third clone, 8 threads, from 19:05 on the machine's clock) it
removed the 40-cell chain and routed every net globally again. Its repair read:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - extraction of the routed database
     - as above: setup -0.421 ns (TNS -12.28 ns), hold -0.016 ns slow and -0.052 ns fast
   * - repair
     - slew and load: 13 buffers in 15 nets; setup: 316 endpoints under the margin, 28 buffers,
       52 cells sized, 23 pin swaps, ending at +0.216 ns with 1 endpoint under the 0.25 ns
       margin (``u_mbist_ctrl.wait_count[3]``); hold: 28 buffers; 1,435 nets changed
   * - route from the guides
     - 43,527 violations after the first iteration, 102 after the twelfth, 4 after the
       fifteenth, 1 for seven iterations, then 0
   * - antennas on the detailed routes
     - 59 nets, then 4, then 0, each routed again to 0 violations
   * - extraction
     - setup +0.049 ns (TNS 0), hold +0.140 ns slow and +0.048 ns fast; 0 slew and 0 load
       misses
   * - final
     - setup +0.049 ns, hold +0.048 ns fast (the flow's extraction); ECO and final stage
       19:05 to 20:41 on the machine's clock

.. image:: eco-18fa87d-routed.png

A sign-off from the same clone at commit f1c1b0e started at 20:43 and was cut off by the end of
its session after every check but DRC had printed PASS. ``make signoff SIGNOFF_ARGS=--record``
then ran again on the same final layout from a clean clone of commit 56f76e9 beside the
project's checkout, whose flow stages are those of commit 18fa87d (8 jobs, 21:19 to 22:22 on
the machine's clock; the lock check ran there and passed). The verdict, as printed::

   SIGNOFF PASS shadbush_voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - slack
     - 63 of 63 items; worst setup +0.0492 ns, worst hold +0.0485 ns
   * - electrical, clocks
     - 28 of 28 and 24 of 24 items
   * - routing, drc, lvs, antenna
     - 6 of 6, 3 of 3 (3,268 s), 10 of 10 with the macros as black boxes, 1 of 1
   * - power, ir
     - 174.3 mW; IR drop passes
   * - bench, coverage, mutants, gatesim, equiv, rtl and the rest
     - pass; throughput 100.0% and latency 9 cycles on the final netlist

runs/signoff.csv was renewed by that run (setup +0.049195 ns, hold +0.048455 ns, power 174.256
mW, cell area 1,591,500 um\ :sup:`2`). Own checks on the same layout: scan shift passes (16
chains), the four-state reset check passes (3 of 3), current density passes (38.4% on a VSS
Metal1 rail; IR drop 6.24 mV on VDD and 7.31 mV on VSS at 1.25 times the workload's power and
1.08 V), the floorplan rules pass, and the port-register skew fails: 399 ps for ``clk`` at the
slow corner (3.790 to 4.189 ns, earliest ``in3_tdata[0]``), 168 ps at the fast corner, against
150 ps at the slow corner. That miss stands in ``signoff/pending`` and is taken up in run record
*Port-register clock balance in the ECO*.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran on the final layout of commit 13f27db's flow from the
clean clone at commit 7aa15b1 (8 jobs, 18:31 to 19:36 on the machine's clock, beside the ECO runs
below). The clone stood under the build cache, so the lock check was not applicable there;
``signoff lock`` passes in the project's checkout. The verdict, as printed::

   SIGNOFF FAIL shadbush_voq (not signed off): 25 passed; failed: routing, drc; open: slack;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Routing and DRC fail only on their pending rows, which expected the router's six violations:
every rule item of both passes (6 of 6 and 3 of 3), and LVS passes, so sign-off's own checks
find nothing at that place. The rows are removed since.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - check
     - result
     - fourth pass (release 1.0 candidate at 1159459)
   * - slack
     - setup -0.1871 ns in ``func`` and ``bist``, 7 of 24,443 endpoints, TNS -0.874 ns, all in
       ``g_input[6].u_queues``; hold met everywhere (sign-off's hold figure +0.0499 ns)
     - -0.1825 ns at 27 endpoints; hold +0.058 ns
   * - electrical
     - passes, 28 of 28 items: slew, load and fanout at every corner and mode, and a buffer at
       every switching port
     - one pin at 303.8 fF; 325 ports without a buffer
   * - clocks
     - passes (24 of 24)
     - passes
   * - routing, drc, lvs, antenna
     - every rule item passes; LVS with the macros as black boxes; DRC with density not
       checked
     - the same
   * - power, ir
     - 174.3 mW; IR drop passes
     - 173.7 mW
   * - bench, coverage, mutants, gatesim, equiv, rtl and the rest
     - pass; throughput 100.0% and latency 9 cycles on the final netlist
     - the same

Own checks on the same layout: scan shift passes (16 chains), the four-state reset check passes
(3 of 3), current density passes (38.3% strap on a VSS Metal1 rail, 10.6% via; IR drop 6.25 mV
on VDD and 7.31 mV on VSS at 1.25 times the workload's power and 1.08 V), the floorplan rules
pass, and the port-register skew fails: 381 ps for ``clk`` at the slow corner (earliest
``in3_tdata[0]``, latest ``out1_data[61]``) against 150 ps. runs/signoff.csv was renewed by the
run.

Release
=======

The release run on this result is recorded in run record *Release 1.0*.

What was not run
================

No ECO fixed the six router violations on ``net44196`` of the fifth pass's own ECO; sign-off's
checks do not see them, and the ECO of commit 18fa87d routed without any.
