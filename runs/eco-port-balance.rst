======================================
Port-register clock balance in the ECO
======================================

Release 1.1 meets every sign-off class but misses the specification's port-register skew:
399 ps for ``clk`` at the slow corner against 150 ps. Two runs balance the port registers
again in the ECO, on the extraction of the routed wires. Both started from release 1.1's routed
database (the routing stage of the fifth pass), each in a clean clone beside the project's
checkout with its own build folder, 8 threads.

Cause
=====

A timing session on release 1.1's final layout with sign-off's slow-corner extraction, set
against the tree stage's database with placement estimates, traced each port register's clock
path buffer by buffer. Every leaf tap arrives 0.2 to 0.3 ns earlier than the tree stage
estimated, and slot 3's north tap 0.42 ns earlier: the wire from ``clk_slot_3`` to the first
delay buffer ahead of that tap was estimated at 0.39 ns and extracts at 0.20 ns. The tree
stage's balance, right on its estimates (130 ps), is therefore off after routing.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - port registers behind
     - count
     - tap, tree stage (ns)
     - tap, routed (ns)
     - registers, tree stage (ns)
     - registers, routed (ns)
   * - ``clk_leaf_3_north`` (input 3 ingress)
     - 42
     - 2.857
     - 2.435
     - 4.335 to 4.368
     - 3.790 to 3.816
   * - ``clk_leaf_3_south`` (egress data)
     - 205
     - 3.352
     - 3.158
     - 4.296 to 4.366
     - 4.106 to 4.189
   * - ``clk_leaf_4_south`` (egress data)
     - 362
     - 3.348
     - 3.111
     - 4.264 to 4.369
     - 4.051 to 4.183
   * - the other 13 taps
     - 334
     - 3.14 to 3.74
     - 2.83 to 3.51
     - 4.26 to 4.39
     - 3.95 to 4.17

Fix
===

Where a clock's port registers spread over 150 ps on the extraction that opens the ECO, each
register more than 100 ps before the latest gets ``sg13g2_buf_2`` cells ahead of its clock pin,
as many as keep it at or before the latest (``lite_clk``, at 120 ps, is left alone, and so is
the register that the SDC takes for the mean arrival). The balanced registers stay locked
while their buffers are legalized. A review of the change before its run gave design review
V5 to V11.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - step
     - commit 9d6f9d5 (0.096 ns for the first buffer, 0.094 for each next)
     - commit 43751fa (0.101 and 0.103)
   * - balance
     - 721 buffers; the trial session before the run, at other delays, read 113 ps before the
       route
     - 634 buffers
   * - repair
     - setup to +0.216 ns with one endpoint under the 0.25 ns margin
       (``u_mbist_ctrl.wait_count[3]``), as on release 1.1; hold 55 buffers (47 endpoints,
       release 1.1: 28 buffers)
     - the same setup repair (+0.216 ns, the same endpoint under the margin); hold 40 buffers
   * - route from the guides
     - 0 violations; antennas 63, then 4, then 1 net, each routed again to 0 violations
     - 0 violations after 25 iterations; antennas 65, then 6, then 0 nets
   * - ECO's extraction
     - setup -0.054 ns (1 endpoint), hold +0.147 ns slow and +0.047 ns fast, 0 slew and 0 load
       misses; ``clk`` port registers 4.079 to 4.241 ns (162 ps), ``lite_clk`` 121 ps
     - setup -0.049 ns (1 endpoint), hold +0.152 ns slow and +0.053 ns fast, 0 slew and 0 load
       misses; ``clk`` port registers 4.091 to 4.213 ns (122 ps), ``lite_clk`` 119 ps
   * - sign-off, stopped before routing, DRC, LVS and IR had ended
     - slack fails: setup -0.0543 ns in ``func`` and ``bist`` at ``u_mbist_ctrl.wait_count[3]``
       from ``g_input[5].u_read.bus_destination[5]``, the one endpoint of 24,443 that misses;
       the other 61 items pass, hold among them. Clocks (24 of 24, clock slew and port skew
       within sign-off's bars), electrical (28 of 28), placement, antenna, gatesim, equiv, power
       and the checks of RTL and constraints pass
     - ``signoff run --only parasitics,slack,clocks,electrical``: slack fails, setup -0.0491 ns
       at the same endpoint from the same register, the one of 24,443 that misses; hold
       +0.0557 ns; clocks (24 of 24) and electrical (28 of 28) pass
   * - own port-register check, sign-off parasitics
     - 162 ps for ``clk`` at the slow corner, 98 ps at the fast corner; earliest
       ``out0_data[61]`` (4.079 ns), latest ``in3_tdata[6]`` (4.241 ns)
     - passes: 122 ps for ``clk`` at the slow corner (4.091 to 4.213 ns), 71 ps at the fast
       corner; ``lite_clk`` 119 ps

.. image:: eco-balance-routed.png

On the first run, registers with one, two and four buffers moved by 0.101, 0.201 and 0.414 ns
on sign-off's extraction, against 0.096, 0.190 and 0.378 ns counted from the trial session,
where each buffer stood on its register before legalization and had no wire. The 42 ingress
registers of input 3, with four buffers each, ended up to 0.05 ns after the old latest register
and set the new latest. The registers left alone did not move (4.079 to 4.189 ns before and
after the route from the guides). The second run counts 0.101 and 0.103 ns, and its spread
(122 ps) meets the specification.

.. image:: eco-balance2-routed.png

The setup miss of both runs is on a path from slot 5's read port to the BIST sequencer at
the west end, through a ``nand4_1`` driving 59 fF at 1.09 ns of slew, which the repair leaves
at +0.216 ns on the routing stage's extraction against its 0.25 ns margin. On release 1.1 the
same endpoint routed at +0.049 ns, and in these runs at -0.054 and -0.049 ns. Neither clock
path holds a buffer of the balance, so the routes from the guides alone moved it, and release
1.1's pass at that endpoint rests on the same 0.1 ns of route-to-route spread.

Report lines
============

First run (commit 9d6f9d5), the ECO's log and sign-off::

   eco: round 0 extracted, clk port registers from 3.789 to 4.179 ns, spread 391 ps
   eco: round 1, 721 delay buffers ahead of port registers
   eco: round 1 extracted slow setup WNS -0.054 TNS -0.054 hold WNS 0.147 TNS 0.000
   eco: round 1 extracted, clk port registers from 4.079 to 4.241 ns, spread 162 ps
   FAIL  slack        61 of 63 items passed, 276 s
   PASS  clocks       24 of 24 items passed, 582 s
   port_register_clock: design FAIL, slow-corner port-register skew 162 ps, over 150 ps

Second run (commit 43751fa)::

   eco: round 1, 634 delay buffers ahead of port registers
   eco: round 1 extracted slow setup WNS -0.049 TNS -0.049 hold WNS 0.152 TNS 0.000
   eco: round 1 extracted, clk port registers from 4.091 to 4.213 ns, spread 122 ps
   FAIL  slack        61 of 63 items passed, 183 s
           fail setup/func/slow_1p08V_125C: -0.049083 ns (at least 0),
           g_input[5].u_read.bus_destination[5]$_DFF_PN0_/Q to u_mbist_ctrl.wait_count[3]$_DFFE_PN0P_/D;
           1 of 24443 endpoints miss, by 0.04908 ns in all
   PASS  clocks       24 of 24 items passed, 388 s
   port_register_clock: design PASS, slow-corner port-register skew 122 ps, within 150 ps

Outcome
=======

The balance with routed stage delays meets the port-register skew (122 ps with sign-off's
extraction), and its clocks, electrical and hold checks pass. Both layouts miss setup by about
0.05 ns at ``u_mbist_ctrl.wait_count[3]`` and are not released. The flow at the project's head
stays release 1.1's, and the port-register skew stays in ``signoff/pending`` with 122 ps as its
best figure, until that path has margin of its own (a path of about 3 mm from slot 5 to the
west end through four-input gates, which the repair does not take past +0.216 ns).

What was not run
================

Neither run had a whole sign-off. The first was stopped while its routing, DRC, LVS and IR
checks ran, since its setup already failed; the second ran only the parasitics, slack, clocks
and electrical checks, in an output folder of its own, and the own port-register check on that
extraction.
