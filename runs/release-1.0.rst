===========
Release 1.0
===========

Release 1.0 is the final layout of the fifth pass, as built from a clean clone of commit
7aa15b1, whose flow stages are those of commit 13f27db (run record *Fifth pass: port buffers and
an ECO margin*). It is **not signed off**: the release run's verdict is SIGNOFF FAIL.

.. image:: fifth-pass-routed.png

Runs
====

``make signoff SIGNOFF_ARGS=--record`` ran in that clone (8 jobs, 18:31 to 19:36 on the
machine's clock) and printed::

   SIGNOFF FAIL shadbush_voq (not signed off): 25 passed; failed: routing, drc; open: slack;
   not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run signoff/shadbush_voq.toml --release --out build/signoff/release -j 6`` on the same
result (19:38 to 19:55) printed::

   SIGNOFF FAIL shadbush_voq (not signed off): 26 passed; failed: routing, drc, slack;
   not applicable: lock, frozen, rebuilt, levels, faults

Its slack item is the record run's (-0.1871 ns at 7 endpoints); routing and DRC fail only on the
pending rows, as in the record run, with every rule item passing; the record check passes (17 of
17 figures within 2% of runs/signoff.csv). It notes that the kit's extra DRC rules were not run
(a release of over 10,000 cells) and that density was not checked.

The clone stood under the build cache, where the lock check is not applicable; ``signoff lock``
passes in the project's checkout. ``make handoff`` wrote the hand-off set from that layout and
the record run (19:40).

Figures by class
================

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - class
     - result
     - status
   * - setup
     - -0.1871 ns in ``func`` and ``bist``, 7 of 24,443 endpoints, TNS -0.874 ns; worst
       ``g_input[6].u_queues.count[1]`` to ``head[2]`` through 40 rebuffer cells in series
     - fails
   * - hold, recovery
     - met in every mode and corner (sign-off's hold figure +0.0499 ns)
     - passes
   * - electrical
     - slew, load and fanout within limits at every corner; a buffer at every switching port
     - passes
   * - clocks
     - port skew and clock slew within sign-off's bars
     - passes
   * - routing, drc
     - every rule item passes; each check fails on its pending row, which expected six router
       violations that sign-off does not see (the rows are removed since)
     - fail on the rows
   * - antenna, lvs, ir, power
     - pass; LVS with the macros as black boxes; power 174.3 mW
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl and the other checks
     - pass; throughput 100.0% and uncontended latency 9 cycles on the final netlist
     - pass

Own checks on the same layout (``make signoff``): scan shift passes (16 chains, 2,330 cycles),
the four-state reset check passes (3 of 3), current density passes (38.3% strap, 10.6% via at
1.25 times the workload's power and 1.08 V; IR drop 6.25 mV on VDD and 7.31 mV on VSS), the
floorplan rules pass, and the port-register skew fails (381 ps for ``clk`` against 150 ps).

Hand-off set
============

``make handoff`` wrote ``build/handoff`` (not committed), its manifest naming commit 7aa15b1
for every file: ``shadbush_voq.gds``, ``shadbush_voq.v``, ``shadbush_voq.lef``,
``shadbush_voq_slow.lib`` and ``_fast.lib`` (each from a session with its corner alone),
``shadbush_voq_func.sdc``, ``_shift.sdc`` and ``_bist.sdc``, the sign-off extraction at the
slow, typical and fast corners, the grid and IR reports of each rail, the current density
report (worst strap Metal1 on VSS at 4,322.57, 593.46 um, worst via Via4 on VSS at 2,901.55,
571.83 um, worst IR drop at ``FILLER_32_9207`` on VDD and ``FILLER_125_5`` on VSS), and the
tables of the integration notes. The manifest quotes, from the sign-off run's gate-level
simulation of the final netlist: ``FIGURE throughput_pct 100.0``, ``FIGURE
uncontended_latency_cycles 9``, ``BENCH PASS`` of the march over all 16 macros, and the scan
flush of 16 chains with 0 failing. The integration notes' tables were written again from this
layout by ``scripts/integration_tables.py --document``, and their prose brought to it.

The earlier candidate
=====================

The fourth pass's layout with the ECO of commit 5c03e4c was built and signed off first from a
clean clone of commit 1159459 beside the project's checkout (lock check passing). Its record
run printed SIGNOFF FAIL (failed: routing, drc on stale rows; open: slack, electrical) and its
release run SIGNOFF FAIL (failed: routing, drc, slack, electrical): setup -0.1825 ns at 27
endpoints, one pin at 303.8 fF, 325 ports without a buffer. ``make handoff`` ran on it too. The
fifth pass replaced it, since it closes the electrical class.

What is open
============

- Setup -0.1871 ns at 7 endpoints (the ECO of commit 18fa87d removes the chain behind it; see
  the fifth pass's record for how far it ran).
- Port-register skew 381 ps against 150 ps (own check).
- DRC density and the kit's extra rules are not run by sign-off at this size.
