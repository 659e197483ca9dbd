===========
Release 1.1
===========

Release 1.1 is the final layout of the ECO of commit 18fa87d on the fifth pass's routed
database (run record *Fifth pass: port buffers and an ECO margin*, section The ECO of commit
18fa87d), built and signed off from a clean clone of commit 56f76e9 beside the project's
checkout. Its flow stages are those of commit 18fa87d. Sign-off passes on it, in the record run
and in the release run. The project's own port-register skew check fails on it (399 ps against
150 ps), and that row stays in ``signoff/pending``.

.. image:: eco-18fa87d-routed.png

Runs
====

``make signoff SIGNOFF_ARGS=--record`` ran in that clone (8 jobs, 21:19 to 22:22 on the
machine's clock) and printed::

   SIGNOFF PASS shadbush_voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/shadbush_voq.toml --release --out build/signoff/release -j 6`` on the same
layout (22:22 to 22:39) printed::

   SIGNOFF PASS shadbush_voq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed in both (2 of 2), and the record check of the release run passed (17 of
17 figures within 2% of runs/signoff.csv). The release run notes that the kit's extra DRC rules
were not run (a release of over 10,000 cells) and that density was not checked.

Figures by class
================

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - class
     - result
     - status
   * - setup
     - worst +0.0492 ns over 63 slack items (every mode at both corners)
     - passes
   * - hold, recovery
     - worst +0.0485 ns
     - passes
   * - electrical
     - 28 of 28 items: slew, load and fanout at every corner, a buffer at every switching port
     - passes
   * - clocks
     - 24 of 24 items, port skew and clock slew within sign-off's bars
     - passes
   * - routing, drc, antenna, lvs
     - 6 of 6, 3 of 3, 1 of 1, 10 of 10 (the macros as black boxes)
     - pass
   * - power, ir
     - 174.3 mW; IR drop passes
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl and the rest
     - throughput 100.0% and uncontended latency 9 cycles on the final netlist
     - pass

Own checks on the same layout (``make signoff``): scan shift passes (16 chains, 2,330 cycles),
the four-state reset check passes (3 of 3), current density passes (38.4% on a VSS Metal1 rail;
IR drop 6.24 mV on VDD and 7.31 mV on VSS at 1.25 times the workload's power and 1.08 V), the
floorplan rules pass, and the port-register skew fails: 399 ps for ``clk`` at the slow corner
(3.790 to 4.189 ns), 117 ps for ``lite_clk``.

Hand-off set
============

``make handoff`` wrote ``build/handoff`` in the clone (22:52, not committed), its manifest
naming commit 56f76e9 for every file and quoting the record run's verdict: the GDS, the final
netlist, the LEF, the slow and fast Liberty each from a session with its corner alone, the SDC
of each mode, the sign-off extraction at the slow, typical and fast corners, the grid and IR
reports of each rail, the current density report and the tables of the integration notes. The
manifest quotes from the sign-off run's gate-level simulation of the final netlist ``FIGURE
throughput_pct 100.0``, ``FIGURE uncontended_latency_cycles 9`` and ``BENCH PASS`` of the march
over all 16 macros, and from the scan check the flush of 16 chains with 0 failing. Its table
comparison found the integration notes different from this layout in the supply pads, the clock
arrival at the port registers, the port timing and the layers. The notes' tables were then
written again from this layout by ``scripts/integration_tables.py --document`` (two timing
sessions, one a corner, on the record run's extraction), and their prose brought to it. The
manifest labels the scan flush ``placed:``, the scan check's name for the netlist that it writes
from any database; the check now names it after the database.

What is open
============

- Port-register skew 399 ps against 150 ps (own check).
- DRC density and the kit's extra rules are not run by sign-off at this size.
