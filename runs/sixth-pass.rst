===========
Sixth pass
===========

The sixth pass runs the changes made towards release 1.2 from synthesis on:

- the block idle without the read ports (commit 8fb84e8, design review C16);
- the 200 ps window between the clock pins as inter-clock uncertainty (commit 6416475);
- the rebuffer chains taken out where the repairs string them, the dense windows set out to
  whole gcell rows, and placement's own count of unbuffered ports dropped (commit 224b341);
- no hold repair from the test inputs (commit 183bb0c);
- spare cells at placement, first form (commit 128cf43);
- the ECO on the stored wires with the port-register balance (commit 50bc143).

Each ran on 8 threads in a clone of its own beside the checkout. None of it is a release.

First run
=========

Commit 224b341 ran from synthesis in the checkout's own build folder. Its tree stage read setup
+0.001 ns (fifth pass -0.682 ns) with no rebuffer chain, and its routing stage started detailed
routing at -0.231 ns after the repair on the global routes (fifth pass -0.625 ns) with no
overflow. Detailed routing ended with 0 violations after 63 minutes, and the stage then stopped
at its last line::

   Error: route.tcl, 172 invalid command name "d_route"

``route.tcl`` had been edited while the stage ran (the line of commit 183bb0c), and the running
session read the changed file from its old offset, so the routed database was never written.
Runs since go in clones of their own.

The same run showed why commit 183bb0c was needed. The stages free ``test_mode`` and time it
from ``clk`` with an input delay of zero, so the tree stage's hold repair put six delay cells on
it and, with the 250 ps window, one ``dlygate4sd3_1`` (0.78 ns slow) at the output of the core
reset's test mux, ahead of the whole reset tree. The worst recovery check read +0.005 ns on the
routing stage's repaired database, against +1.343 ns on the fifth pass's.

Second run, to the final layout
===============================

Commit 128cf43 ran placement to routing (synthesis and the grid were reused by content), and the
ECO of commit 50bc143 and the final stage ran on its routed database in a clone at that commit.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - stage
     - sixth pass
     - fifth pass
   * - placement
     - 216 spare groups (1,044 cells); repair ends at +0.003 ns
     - repair ends at +0.002 ns
   * - clock tree
     - setup +0.004 ns, hold +0.026 ns fast; 0 rebuffer cells in chains; 443 hold buffers
     - setup -0.682 ns, hold -0.125 ns fast; a chain of 40 rebuffer cells; 660 hold buffers
   * - global route
     - setup -0.578 ns, then -0.137 ns (TNS -1.10 ns) after the repair; no overflow
     - -1.445 ns, then -0.625 ns (TNS -4.02 ns); no overflow
   * - detailed route
     - 0 violations in 34 minutes; 77 antenna nets left
     - 0 violations in 69 minutes
   * - ECO, round 0 (extraction)
     - setup -0.592 ns (TNS -3.91 ns), hold -0.014 ns fast, 4 slew misses; ``clk`` port
       registers 3.472 to 3.738 ns (266 ps), ``lite_clk`` 150 ps
     - setup -0.421 ns, hold -0.052 ns fast
   * - ECO, repair
     - 776 balance buffers; slew and load 10 buffers; setup 33 cells sized, 16 buffers, 10 pin
       swaps, ending at +0.073 ns on its estimates (under the 0.25 ns margin); 44 hold buffers;
       5,039 nets changed
     - the whole layout routed again from the guides
   * - ECO, route
     - stored wires back on 88,492 nets in 26 s; detailed route 567 s to 0 violations;
       antenna rounds of 94, 3 and 1 nets (363, 383 and 368 s), then 0; of 93,562 nets,
       5,039 changed by the round, 87,690 other wires kept, 833 other wires changed
     - 1 hour 31 minutes from the guides
   * - ECO, extraction
     - setup -0.047 ns at 1 endpoint, hold +0.058 ns fast, 1 slew miss; ``clk`` port registers
       3.626 to 3.780 ns (154 ps), ``lite_clk`` 110 ps
     - setup -0.187 ns, hold +0.050 ns
   * - final (flow's extraction)
     - setup -0.047 ns, hold +0.058 ns fast
     - setup -0.187 ns, hold +0.050 ns

.. image:: sixth-pass-routed.png

The worst path after the ECO crosses the block from slot 6 into the register file, a ``clk`` to
``lite_clk`` path that the window takes 200 ps more from::

   10.812  g_input[6].u_queues.queued_cells[0]$_DFF_PN0_/CLK
   11.694  .../Q (sdfrbpq_1, 3 loads, 0.149 pF, slew 0.770)
   15.006  place42466/X (sg13g2_buf_1, 0.158 pF, slew 0.999)
   16.122  _193481_/Y (sg13g2_nand4_1)
   17.262  u_csr.axil_rdata[0]$_DFFE_PN0P_/D
   17.606  lite_clk edge 14.284 + 3.722 - 0.400 inter-clock uncertainty
   -0.047  slack (VIOLATED)

The repair read it at +0.073 ns on its estimates, and the routes of the changed nets took that
away. The slew miss is ``A_DIN[28]`` of ``g_input[3]`` bank 1 (0.626 ns against 0.595 ns). The
ECO made one round, as its script then held. With the wires kept, a second round can start from
the first round's own wires, so commit 0aad143 makes up to two rounds and keeps the better one.

Sign-off
========

``bash scripts/signoff_checks.sh`` ran on that final layout in the clone at commit 50bc143 (8
jobs, 14:42 to 15:57 on the machine's clock). It fails on setup and on one slew pin, as the
flow's extraction read them, and passes every other class, LVS and DRC with the spare cells
included (``record`` fails because the figures differ from release 1.1's recorded ones; the run
was not a record run)::

   SIGNOFF FAIL shadbush_voq (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

   FAIL  electrical   25 of 28 items passed, 452 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_input[3].u_buffer.u_bank1.u_macro/A_DIN[28] 0.6259 ns (at most 0.5952)
   FAIL  slack        61 of 63 items passed, 466 s
           fail setup/func/slow_1p08V_125C: -0.047206 ns (at least 0), g_input[6].u_queues.queued_cells[0]$_DFF_PN0_/Q to u_csr.axil_rdata[0]$_DFFE_PN0P_/D; 1 of 24442 endpoints miss, by 0.04721 ns in all
   PASS  antenna      1 of 1 items passed, 118 s
   PASS  routing      6 of 6 items passed, 781 s
   PASS  clocks       24 of 24 items passed, 785 s
   PASS  lvs          10 of 10 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 3792 s

Power reads 178.5 mW (release 1.1: 174.3 mW) and static IR drop 5.46 mV. The own checks read:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - port-register skew
     - fails: 154 ps on sign-off's extraction, the figure the flow's extraction gave
   * - current density
     - passes, worst 41.3% of the LEF limit
   * - reset, four-state
     - passes (3 of 3)
   * - floorplan
     - passes with its cases
   * - scan shift
     - the 16 chains flush, but the check fails on its case ``scan_spare_flop_used``, which
       needs a spare scan flip-flop of the second form and finds the first form's plain ones
   * - spare cells
     - fails (599 rules): the check of the second form finds the first form's mix

A second round on this layout
=============================

The ECO of commit 66f3039 ran once more on the final layout's ECO database (4 threads, a scratch
folder), which is what a second round does. It put 353 more buffers at port registers, changed
2,280 nets, kept 91,431 other wires (236 other wires changed), routed in 996 s to 0 violations
and three antenna rounds (6, 1, 0 nets), and read on its extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - after the first round
     - after the second
   * - setup (flow's extraction)
     - -0.047 ns at ``u_csr.axil_rdata[0]``
     - -0.098 ns at ``u_csr.axil_rdata[0]``
   * - hold, fast
     - +0.058 ns
     - +0.047 ns
   * - slew misses
     - 1
     - 1
   * - ``clk`` port-register spread
     - 154 ps
     - 135 ps

So a second round meets the port-register spread on the flow's extraction, but its repair does not
mend the path into ``u_csr.axil_rdata[0]`` and reads it 51 ps worse. Both rounds' repairs stopped
short of their margin on that path (RSZ-0062), whose nets are driven by ``nand2_1`` and ``buf_1``
cells across 3.5 mm. Its cause is not yet found.

Second form of the spare cells
==============================

Commit c9a7b1e ran placement to routing in a further clone, and the ECO of commit 66f3039 (two
rounds) on its routed database. Placement put 2,160 spare cells; the tree stage read setup +0.007 ns
and hold +0.027 ns fast; the routing stage started detailed routing at -0.136 ns and ended with
0 violations. The ECO's first round read:

::

   eco: round 0 extracted slow setup WNS -0.797 TNS -6.937 hold WNS 0.217 TNS 0.000
   eco: round 1, 498 delay buffers ahead of port registers
   eco: round 1, 93272 nets compared, 3833 changed by the round, 88739 other wires kept, 700 other wires changed
   eco: round 1 extracted slow setup WNS 0.022 TNS 0.000 hold WNS 0.217 TNS 0.000
   eco: round 1 extracted fast setup WNS 2.322 TNS 0.000 hold WNS 0.051 TNS 0.000
   eco: round 1 extracted 0 slew and 0 load violations
   eco: round 1 extracted, clk port registers from 3.605 to 3.759 ns, spread 154 ps

Its second round put 470 more buffers at port registers, changed 3,128 nets, kept 90,333 other
wires (311 other wires changed), and read::

   eco: round 2 extracted slow setup WNS -0.066 TNS -0.066 hold WNS 0.219 TNS 0.000
   eco: round 2 extracted fast setup WNS 2.330 TNS 0.000 hold WNS 0.055 TNS 0.000
   eco: round 2 extracted 0 slew and 0 load violations
   eco: round 2 extracted, clk port registers from 3.655 to 3.785 ns, spread 130 ps
   eco: round 1 is the stage's database (setup 0.022 ns)

On both layouts the second balance meets the spread and costs setup (51 and 88 ps), so the ECO
keeps the first round, whose spread misses 150 ps by 4 ps on the flow's extraction.

The final stage read setup +0.022 ns and hold +0.051 ns fast. ``bash scripts/signoff_checks.sh``
then ran in the clone at commit 66f3039 (8 jobs). When this was written every class but DRC had
ended, and each passed::

   PASS  antenna      1 of 1 items passed, 108 s
   PASS  electrical   28 of 28 items passed, 352 s
   PASS  slack        63 of 63 items passed, 361 s
   PASS  clocks       24 of 24 items passed, 558 s
   PASS  lvs          10 of 10 items passed, 810 s
   PASS  routing      6 of 6 items passed, 839 s

.. image:: sixth-pass-spares2-routed.png

Its worst setup slack is +0.0217 ns. DRC, the verdict and the own checks had not ended when
this was written, and the build folder was gone at the start of the next session, so their
results are lost; release 1.2 (run record *Release 1.2*) took the
same flow further. This
layout is not a release: its routing stage ran before the stage's own antenna rounds (commit
c80051e), and it was not built from a clean checkout.
