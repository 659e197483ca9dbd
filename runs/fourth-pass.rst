==============================================
Fourth pass: the first closure layout to GDS
==============================================

The fourth pass runs the closure changes from synthesis to sign-off. It ran on 8 threads in a
clean clone with its own build folder. Synthesis to the routed database ran at commit 8d0f691.
The ECO stage ran three times, since the first two stopped in detailed routing, and its third
form is that of commit b3a6ae0. The later commits that the clone took before the final stage
and sign-off change documents, the current density check and the test scripts only, so every
stage's inputs have the content that they have at the sign-off commit.

Synthesis to detailed route
===========================

The synthesized netlist is identical to the third pass's (62,876 cells). From synthesis to the
routed database the flow took 65 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - floorplan
     - the frozen outline, 48.1% with the macros
   * - placement
     - setup +0.002 ns at the slow corner after repair (590 endpoints at -1.301 ns before it)
   * - clock tree
     - 89 clock gates drive their trees through a buffer beside them; clk port registers 4.263
       to 4.393 ns (130 ps), lite_clk 4.225 to 4.351 ns; macro lead 0.76 to 0.84 ns, macro pins
       hold +0.187/+0.086 ns with no delay cell; setup WNS -1.157 ns, hold +0.049 ns slow and
       -0.125 ns fast; shift hold +0.198/+0.100 ns after its repair
   * - global route
     - no overflow; setup -1.957 ns on the first routes, -0.181 ns (TNS -2.03 ns) after the
       repair on them; antennas 1,132 to 0 with 690 diodes and 548 jumpers
   * - detailed route
     - 5 violations after 30 iterations (3 Metal5 shorts and 2 Metal5 spacing, x 149.56 to
       229.57 um, y 641.9 to 642.7 um); 72 antenna nets left for the ECO; setup -0.181 ns on
       global-route parasitics, hold -0.070 ns fast

The five violations are those of the third pass's windows run, at the same place, between
``g_input[0].u_queues.in_flight[6]``, ``clknet_4_6__leaf_lite_clk`` and the VSS strap. Their
cause is in run record *Metal5 shorts at a window's edge*.

ECO
===

The ECO stage of commit 8d0f691 read the routed database's extraction and repaired it, but its
route of the changed nets never ran. The detailed router, starting in the ECO's own session,
reads every stored wire back, and stopped at 111 wires that it read as diagonal (DRT-1010) on
106 nets: 80 at the macro pins on the columns' vertical edges, 59 of them ``A_BIST_DIN`` nets
that tie several pins of one macro together, and 31 at ports. The stored wires themselves are
orthogonal: each such line joins the start of a pin stub to the far end of the segment that
turns at the stub's end, and 4,991 stubs of the same shape read back without an error. The pins
are on the tracks across the preferred direction of their layer (the macro pins' y offsets
against the Metal3 tracks spread from -0.205 to +0.210 um, and no column shift puts more than 10
of 346 on a track). After the stage cleared the 5,585 nets at macro pins and ports, the router
stopped at a pin without an access point (DRT-1231 at ``_184166_/A1``). With the nets of that
cell and its neighbours cleared as well (commit bacbe27), the next attempt counted 311,628
violations at 40% of its first iteration and stopped at another such pin (``_155794_/A1``), and
the run was stopped.

Since commit b3a6ae0 the session's first route starts from the guides with every signal wire
removed, as on the second pass. With that rule the first round ran as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - extraction of the routed database
     - setup WNS -0.531 ns (TNS -13.74 ns), hold -0.127 ns slow and -0.113 ns fast; 8 slew and
       2 load misses
   * - repair
     - slew and load: 16 buffers, 1 cell sized; setup: 66 endpoints, 5 buffers, 16 cells
       sized, 7 pin swaps; hold (margin 60 ps): 13 endpoints, 14 buffers; 575 nets changed
   * - antennas on the global routes
     - 103 diodes, then 2 in each of four rounds
   * - detailed route from the guides
     - 43,887 violations after the first iteration, 743 after the fourth, 94 and 5 in the next
       reports, then 1, and 0 at the end
   * - antennas on the detailed routes
     - 50 nets (57 diodes), routed again to 0 violations; 2 nets (2 diodes), routed again to 0;
       then 0 nets
   * - extraction
     - setup WNS -0.183 ns (TNS -1.25 ns), hold +0.140 ns slow and +0.058 ns fast; 0 slew and 1
       load miss

A second round followed, as the stage's rule then asked for one after a gain of more than 50
ps. Its ``repair_design`` read -0.801 ns (TNS -106.2 ns) on Steiner estimates of the nets that
it changed, and its route on the router's own state stood at 1,325 violations after three
iterations and then stopped at the router's connectivity check (DRT-0206), so the route had to
start from the guides again. The stage has no way back to a better round, so it was stopped, and
since commit a89ceb6 the ECO makes one round. The figures below are from that ECO.

Final layout
============

The final stage read the ECO's database at -0.182 ns (TNS -1.25 ns) at the slow corner, hold
+0.140 ns slow and +0.058 ns fast, with 59% of the core used, macros included. The ECO and final stages of commit a89ceb6 took
83 minutes (10:45 to 12:08 on the machine's clock).

.. image:: fourth-pass-routed.png

The worst path after the ECO starts at slot 6's read port and ends at the BIST sequencer's wait
counter at the west end. Its capture clock arrives at 3.823 ns and its launch clock at 4.213
ns::

   4.213  g_input[6].u_read.bus_destination[7]$_DFF_PN0_/CLK
   5.118  fanout47566/X (sg13g2_buf_1, 8 loads, 0.114 pF, slew 0.588)
   6.134  _123439_/Y (sg13g2_inv_1, 6 loads, 0.144 pF, slew 0.935)
   7.193  _123447_/Y (sg13g2_nand4_1)
  10.706  u_mbist_ctrl.wait_count[3]$_DFFE_PN0P_/D
  10.524  data required time
  -0.182  slack (VIOLATED)

The ECO repaired on the routing stage's extraction and then routed the whole layout from its
guides, so these two weak drivers met wires that the repair had not seen.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran on the final layout from the clean clone at commit
a89ceb6 (8 jobs). The command's lock check reads the lock beside the project's own checkout, so
it was not applicable in the clone; ``signoff lock`` passes in the project's checkout.

The verdict, as printed::

   SIGNOFF FAIL shadbush_voq (not signed off): 23 passed; failed: routing, drc, clocks;
   open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - check
     - result
     - second pass
   * - slack
     - setup -0.1825 ns in ``func`` and ``bist``, 27 of 24,443 endpoints, TNS -1.248 ns; hold
       met everywhere (worst +0.058 ns); recovery met
     - -4.574 ns (867 endpoints); hold -0.048 ns
   * - clocks
     - 24 of 25 items pass; port skew and clock slew pass, and the one failure is the pending
       row that no longer holds anything
     - port skew 0.540 ns, clock slew 177 ps
   * - electrical
     - slew met; load 303.8 fF at one pin (``g_output[2].u_egress.out_data[4]``); 325 ports with
       no buffer
     - 161 slew and 54 load pins; 299 ports
   * - routing
     - 16,464 Metal2, 2,234 Metal3 and 909 Metal4 minimum-area violations, 3 Metal2 spacing on
       ``bus_data[244]``; the command notes that no wire has a patch
     - passed
   * - drc
     - minimum area on Metal2, Metal3 and Metal4 at 70,885, 8,095 and 3,178 places; M2.a at 3
       and M2.b at 2 places near (230.4, 530.0) and (2,406.6, 337.5) um
     - passed
   * - antenna, lvs, ir, power, gatesim, equiv, bench, coverage, mutants and the rest
     - pass; IR drop 4.47 mV on VDD and 5.24 mV on VSS at 1.2 V; power 173.7 mW
     - pass, except antenna

Own checks on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - scan shift
     - passes: 16 chains flush on the final netlist, with its bad cases
   * - four-state reset
     - failed in the run: its bad case (``axil_bvalid``'s register losing its reset) could not
       be applied, since the ECO had put a hold delay cell between the port and the register.
       The case now walks past delay cells (commit 3b13917), and the check then passes 3 of 3 on
       the same layout (no unknown control output, and the case fails as it should)
   * - port-register skew
     - fails: 389 ps for ``clk`` at the slow corner with sign-off's parasitics (130 ps after the
       tree), earliest at ``in3_tdest[1]``, latest at ``out1_data[56]``
   * - current density
     - passes at 1.25 times the workload's power and 1.08 V: worst strap 38.3% (Metal1 on VSS at
       4,322.57, 593.46 um), worst via 10.6% (Via4 on VSS at 2,901.55, 571.83 um); IR drop at that
       basis 6.20 mV on VDD and 7.27 mV on VSS (0.57% and 0.67%)
   * - floorplan rules
     - pass

The release run (``signoff run signoff/shadbush_voq.toml --release``) was started on the same
result beside it and stopped when the ECO's lost patches were found, so it has no verdict.

The ECO again
=============

The ECO of commit 5c03e4c, which writes its database before it extracts, ran again on the same
routed database in a second clone (8 threads), followed by the final stage.

Its figures are those of the first ECO, as the thread count and inputs are the same: setup
-0.183 ns extracted (TNS -1.25 ns), hold +0.140 ns slow and +0.058 ns fast, 0 slew and 1 load
miss, and the final stage read -0.182 ns and +0.058 ns. The stages took 77 minutes (12:25 to
13:42 on the machine's clock, beside the sign-off run). Sign-off's ``routing`` and ``antenna``
checks alone on its final layout (``--only routing,antenna``, own output folder, 4 jobs)::

   PASS  antenna      1 of 1 items passed, 71 s
   PASS  routing      6 of 6 items passed, 242 s
   SIGNOFF PARTIAL shadbush_voq (not signed off): 2 passed; not run: ...

The minimum-area and Metal2 spacing violations of the routing check are gone. Sign-off's DRC
alone on the same layout (``--only drc``, own output folder, 12 jobs, 58 minutes) passes, with
the macros as black boxes and density not checked::

   PASS  drc          3 of 3 items passed, 3487 s

Whole sign-off of the ECO of commit 5c03e4c
===========================================

``make signoff SIGNOFF_ARGS=--record`` then ran on that final layout from a clean clone of
commit 1159459 beside the project's checkout (so that the lock check applies), with the build
folder of the ECO's rerun copied in and every stage's content stamp unchanged; only the timing
views were written again. 6 jobs, 15:08 to 16:31 on the machine's clock. The verdict, as
printed::

   SIGNOFF FAIL shadbush_voq (not signed off): 25 passed; failed: routing, drc;
   open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing and DRC fail only on their pending rows, under which nothing fails any more (6 of 7 and 3
of 4 items; every rule item passes). Slack (-0.1825 ns at 27 endpoints, hold +0.058 ns) and
electrical (one pin at 303.8 fF, 325 ports without a buffer) are as in the record above; lock
passes. The own checks: scan shift, four-state reset (3 of 3), current density (38.3% strap,
10.6% via) and the floorplan rules pass; port-register skew fails as before. runs/signoff.csv, which the run wrote again, did
not change.

``signoff run signoff/shadbush_voq.toml --release`` ran on the same result beside it (own output
folder, 3 jobs, 40 minutes) and printed::

   SIGNOFF FAIL shadbush_voq (not signed off): 26 passed; failed: routing, drc, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults

with the same items; the release also notes that the kit's extra DRC rules were not run (a
release of over 10,000 cells) and that density was not checked.

What was not run
================

No ECO on the wires that stay (the router cannot read them back), no second repair round, and no
port buffers (these came with the fifth pass).
