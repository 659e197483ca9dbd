===========
Release 1.2
===========

Release 1.2 is the final layout of commit 0438598: the RTL, constraints and flow of the work
towards release 1.2 (the block idle without the read ports, the 200 ps window between the clock
pins, the spare cells, the ECO on the stored wires with its port-register balance) and the
ECO's sizing of the drivers of long wires (design review C21). Sign-off passes on it in the
record run and in the release run, and every own check passes on it, the port-register skew
included (147 ps against 150 ps), so ``signoff/pending`` is empty.

.. image:: release-1.2-routed.png

The picture is the final layout drawn from ``6_final.odb`` by ``flow/scripts/picture.tcl``
(supply grid hidden): the 16 macro columns against the north edge, the logic columns between
them, the band in the south and the control column at the west end.

How it was built
================

Two clean clones stood beside the project's checkout, 8 threads each, each with its build
folder under /var/cache:

1. ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 56cab2a (16:38 on the
   machine's clock) ran synthesis, floorplan, scan, grid, placement, tree and routing. Its ECO
   (no sizing step) read on its own extraction: round 1 setup -0.018 ns, ``clk`` port-register
   spread 148 ps; round 2 +0.018 ns, 148 ps, hold +0.060 ns fast. That run was stopped during
   its sign-off, once commit 0438598 had done better on the same routed database.
2. A clean clone of commit 0438598 took that clone's build folder up to routing (its stage
   stamps compared equal by content: commit 0438598 changes ``flow/scripts/eco.tcl`` alone, so
   synthesis to routing have the same inputs), and ``make signoff SIGNOFF_ARGS=--record`` ran
   the ECO, the final stage, the views and sign-off. A mistaken stop of the first ``make
   signoff`` during its sign-off was followed by a second one, which found every stage up to
   date but the views, made them again and ran sign-off whole.
3. ``signoff run signoff/shadbush_voq.toml --release --out build/signoff/release -j 8`` in the
   same clone, after it was brought to commit 6c60dec (the record's ``runs/signoff.csv`` and
   the empty ``signoff/pending``; no flow input changed).
4. ``make handoff`` in the same clone.

The sizing step
===============

The sixth pass's sign-off failed at ``u_csr.axil_rdata[0]``, where the ECO's repair had stopped
short (RSZ-0062). Probes in scratch sessions (4 threads, not part of the flow) read the routing
stage's ``5_route.odb`` of that clone with an extraction of their own, under the ``func`` SDC:

- At the tree stage, on placement parasitics, the path from
  ``g_input[6].u_queues.queued_cells[0]`` read +0.275 ns. Its cells sit from x = 2,490 um to
  x = 76 um, and the flip-flop, ``buf_1``, ``nand2_1`` and ``buf_2`` cells drive 0.07 to 0.15 pF on the way.
- On the routed extraction the same path read -0.341 ns, with these report lines::

     1    0.129    0.817    0.713   12.664 ^ place45117/X (sg13g2_buf_1)
     1    0.106    0.761    0.611   13.573 ^ _193444_/Y (sg13g2_nand2_1)
     1    0.126    0.795    0.721   15.200 ^ place42466/X (sg13g2_buf_1)
     1    0.233    0.746    0.656   17.121 ^ place40809/X (sg13g2_buf_2)
                                    -0.341   slack (VIOLATED)

- With ``place45117``, ``place42466`` and ``place40809`` swapped to ``buf_8`` and
  ``_193441_``, ``_193444_`` and ``_193483_`` to ``nand2_2``, the endpoint read +1.328 ns.
- The step as committed (0438598), on the same extraction::

     test: before -0.7947713823131919 hold 0.0007847056559980522
     test: 185 sized in 5 s
     test: after -0.17321522484403865 hold 0.0007471801167044272

  It left two new slew misses (2.59 ns against 2.51 ns, ahead of a sized cell), which is why
  the step runs ahead of ``repair_design``. In the release ECO, ``repair_timing`` then reached
  its 0.25 ns margin (+0.253 ns on its own view, 0 endpoints left), against +0.113 ns with 23
  endpoints left in the first clone's ECO.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - stage
     - result
   * - placement
     - 2,160 spare cells in 216 groups; legal
   * - clock tree
     - setup +0.007 ns, hold +0.161 ns slow and +0.027 ns fast (placement parasitics)
   * - global route
     - no overflow; setup -0.549 ns on the global routes, -0.136 ns after their repair
   * - detailed route
     - 0 violations; the stage's own antenna rounds repaired 94, then 3 nets, then found 0
   * - ECO round 0
     - extraction of the routed database: setup -0.795 ns (``A_DIN[26]`` of ``g_input[4]``
       bank 1), hold +0.001 ns fast, 5 slew and 1 load misses, ``clk`` port registers 3.495
       to 3.713 ns (218 ps)
   * - ECO round 1
     - 515 delay buffers ahead of port registers, 176 drivers of long wires sized up (setup
       -0.173 ns after sizing, on the extraction), repair to +0.253 ns on the resizer's view;
       4,184 nets changed, 88,561 other wires kept, 542 other wires changed; detailed route
       655 s, antenna rounds of 32, 3 and 0 nets; extraction: setup -0.081 ns, hold +0.055 ns
       fast, 0 slew and load misses, spread 147 ps
   * - ECO round 2
     - no balance (spread met), 20 drivers sized; 65 nets changed, 93,211 other wires kept,
       14 other wires changed; extraction: setup +0.240 ns, hold +0.062 ns fast, spread 147
       ps; kept as the stage's database
   * - final
     - setup +0.241 ns, hold +0.219 ns slow and +0.062 ns fast

The ECO's second round is a small ECO on a routed block: the router routed the 65 changed
nets and left 93,211 of 93,290 wires as they were.

Runs
====

The record run (``make signoff SIGNOFF_ARGS=--record``, 19:09 to 20:19) printed::

   SIGNOFF PASS shadbush_voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its own checks (``build/signoff/summary.txt``)::

   commit 0438598
   scan_shift pass
   reset_four_state pass
   port_register_skew pass
   port_register_skew: passes, so its row in signoff/pending must go
   current_density pass
   floorplan_final pass
   spare_cells pass

The release run (20:19 to 20:45, DRC in 778 s) printed::

   SIGNOFF PASS shadbush_voq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed in both (2 of 2), and the record check of the release run passed (17 of
17 figures against ``runs/signoff.csv``, the record run's). The release run notes that the kit's extra DRC
rules were not run (a release of over 10,000 cells) and that density was not checked.

Figures by class
================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - class
     - release 1.2 (record run)
     - release 1.1
   * - setup
     - +0.2405 ns, ``u_scheduler.output_partner_flag[0]`` to ``grant_passed[62]`` (slow,
       ``func`` and ``bist``)
     - +0.0492 ns
   * - hold
     - +0.0617 ns, ``g_input[1].u_ingress.drop_count[14]`` to ``u_csr.axil_rdata[14]`` (fast),
       with the 250 ps hold window between the clocks
     - +0.0485 ns, no window
   * - electrical, clocks, slack, corners
     - 28 of 28, 24 of 24, 63 of 63, 15 of 15
     - pass
   * - routing, antenna, DRC, LVS
     - 6 of 6, 1 of 1, 3 of 3 (3,407 s), 10 of 10 (macros as black boxes)
     - pass
   * - power
     - 177.06 mW
     - 174.26 mW
   * - IR drop (sign-off, ideal supplies)
     - 4.55 mV on VDD, 5.06 mV on VSS; at 1.25 times the power 6.32 and 7.02 mV (0.59% and
       0.65% of 1.08 V)
     - 6.24 and 7.31 mV at 1.25 times
   * - current density
     - worst strap 41.4% (Metal1 on VSS at 2,055.88, 631.26 um), worst via 11.0% (Via4 on
       VSS)
     - 38.4%
   * - port-register skew
     - ``clk`` 147 ps (3.616 to 3.762 ns), ``lite_clk`` 134 ps, slow corner, sign-off's
       extraction
     - 399 ps (fails)
   * - scan shift, four-state reset
     - 16 of 16 chains flush (2,330 cycles); 0 unknown values on the RTL and the final netlist
     - pass
   * - spare cells
     - 216 of each kind unused; worst register-to-spare distance 92.0 (flip-flop) to 92.8 um
       (buffer)
     - none
   * - utilization
     - 43.4% of the core less macros on the final layout
     - 42.8%

The setup figure is over the aim of +0.1 ns, so the pass does not rest on one route's spread:
the same routed database without the sizing step read +0.018 ns.

Hand-off set
============

``make handoff`` wrote ``build/handoff`` in the clone (20:22, not committed). Its manifest names
the sign-off run's files with commit 0438598 and the stage outputs and its own reports with the
clone's head, 6c60dec, although the final stage and the ``func`` views ran at 0438598 (the
``shift`` and ``bist`` views ran under ``make handoff`` at 6c60dec; the two commits have the
same flow inputs), and it quotes the record run's verdict. It holds the GDS, the final netlist, the LEF, the slow and fast Liberty
each from a session with its corner alone, the SDC of each mode, the sign-off extraction at the
slow, typical and fast corners, the grid and IR reports of each rail, the current density report
and the tables of the integration notes. It quotes from the sign-off run's gate-level simulation
of the final netlist ``FIGURE throughput_pct 100.0``, ``FIGURE uncontended_latency_cycles 9`` and
``BENCH PASS`` of the march over all 16 macros, and the scan check's flush of 16 chains with 0
failing. Its table comparison found the integration notes different from this layout in the
supply pads, the clock arrival at the port registers, the port timing and the layers. The
notes' tables were then written again from this layout by ``scripts/integration_tables.py
--document`` (two timing sessions, one a corner, on the record run's extraction), and their
prose brought to it. The clock window measured there: with the 200 ps window already in the
constraints, the paths between the clocks keep +0.062 ns of hold into the ``lite_clk``
registers and +0.294 ns into the ``clk`` registers at the fast corner, so ``lite_clk`` may lag
``clk`` at the pins by 262 ps and lead it by 494 ps.

What is open
============

- DRC density and the kit's extra rules are not run by sign-off at this size (the release
  run's note).
- The weaknesses that the README lists (V14, V24, DRT-1231 not understood, the ECO's closing
  checks reading the last round's database).
