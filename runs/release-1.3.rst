===========
Release 1.3
===========

Release 1.3 is revision 1 of the block: release 1.2's layout with the output disable change
made in metal alone (*Shadbush-VOQ Specification* of the patched tree, section Admission). Its
final layout is the ECO's, built by ``make`` from release 1.2's final database, which the same
clone rebuilt from synthesis; its record run is at commit 09cb9ba.

.. image:: release-1.3-changed-nets.png
   :alt: the ECO's changed nets in red over release 1.2's macros and logic

The picture is the ECO's final layout drawn by ``flow/scripts/eco_picture.tcl`` (``make
eco-picture``) with the nets that the ECO and its antenna stage routed again in red.

How it was built
================

One clean clone of the project, with its build folder under /var/cache and 8 threads for
every stage:

1. A clean clone of commit 45722b8 built release 1.2 with ``make`` from synthesis to its final
   database (22:06 to 00:24 on the machine's clock, the day before), the same bytes (``cmp``) as the
   release 1.2 database that the ECO's trial runs started from. The clone was then brought forward with ``git pull``, each
   time to a commit whose inputs to release 1.2's stages have the same content, which the
   stamps compare, so none of those stages ran again.
2. ``make build/signoff/summary.txt SIGNOFF_ARGS=--record``, started at commit 7c0f413 once a
   clean run had shown that the stamps of ``build/signoff/arguments`` and of the patched copy
   were not prerequisites of the stamps that read them, ran release 1.2's sign-off and own
   checks (04:35 to 06:15). The clone was brought forward while that run went on; its summary
   names commit 789e725, whose sign-off inputs for release 1.2 are the same by content.
3. The ECO's stages ran several times in the clone as the stage changed (run record *Output
   disable ECO*), each through ``make eco-final`` on 8 threads. At commit e3d1146 the ECO stage
   ran from release 1.2's final database (07:10 to 07:50), and at commit 1decaed its antenna
   stage and the final stage (08:49 to 09:01). No later commit changes their scripts.
4. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` at commit 09cb9ba (09:02 to
   10:18 for the sign-off, 10:35 with its own checks) found release 1.2's summary and every ECO stage current by content, made the
   patched copy and its synthesis again, and ran the ECO's sign-off (14 jobs, 4,477 s of it in
   DRC) and own checks.
5. ``signoff run signoff/shadbush_voq.toml --release --out build/signoff/release -j 6`` on
   release 1.2's results, at commit 789e725.
6. The release run of the ECO's configuration was not made: it takes about 80 minutes after
   the record run, which ended too late in the session for it.

Verdicts
========

As printed, last lines:

- Release 1.2 record run: ``SIGNOFF PASS shadbush_voq: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``, every own check passing.
- Release 1.2 release run: ``SIGNOFF PASS shadbush_voq: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``.
- ECO record run: ``SIGNOFF PASS shadbush_voq-output_disable: 30 passed; not applicable:
  rebuilt, levels, faults, record``, and its own checks' summary (10:35)::

     commit 09cb9ba
     SIGNOFF PASS shadbush_voq-output_disable: 30 passed; not applicable: rebuilt, levels, faults, record
     scan_shift_output_disable pass
     reset_four_state_output_disable pass
     port_register_skew_output_disable pass
     current_density_output_disable pass
     floorplan_final_output_disable pass
     spare_cells_output_disable pass
- ECO release run: not run.

Frozen figures and masks
========================

Sign-off's ``frozen`` check against release 1.2's final database (``[frozen]`` of
``signoff/shadbush_voq_output_disable.toml``) passed 10 of 10 items: ports, pins, pin order,
outline, placement and base layers unchanged, the clock tree unchanged but for the spare
flip-flops and the eight clock buffers under ``except``, and no shape on TopVia1 or TopMetal1
changed. Its figures, the ECO's goals:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - goal
     - release 1.3
   * - cells added, removed, resized, moved
     - at most 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 1,000
     - 797

The shapes that changed, as the two stages counted them, are on Metal2 to Metal5 and Via1 to
Via4 alone, so the change needs those eight masks::

   eco: shapes changed by layer: Metal2 4358 Via1 1879 patch 1331 Metal3 4235 Via2 3884 Metal4 1626
        Metal5 1197 Via3 1284 Via4 1040
   eco antenna: shapes changed by layer: Metal2 87 Metal3 97 Via2 84 patch 34 Via3 64 Metal4 100
        Via1 45 Metal5 92 Via4 75

Spares used
===========

The spare-cell check (``scripts/spare_cells.sh``) on the final layout lists 344 spares in use:
168 buffers, 90 mux2 cells, 24 flip-flops, 56 antenna diodes and 6 inverters, no nand2 and no
delay cell. Every group still holds every kind in the sense of the check, which reports a
register whose nearest spare of a kind is now used (8,069 registers for buffers) and fails a
region that holds none of a kind (none does).

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 12 12

   * - region
     - flip-flops
     - mux2
     - buffers
     - inverters
     - diodes
   * - control column
     - 6
     - 8
     - 8
     - 0
     - 4
   * - column 0
     - 2
     - 13
     - 13
     - 0
     - 5
   * - column 1
     - 4
     - 13
     - 14
     - 0
     - 7
   * - column 2
     - 4
     - 8
     - 14
     - 2
     - 7
   * - column 3
     - 0
     - 8
     - 14
     - 0
     - 3
   * - column 4
     - 0
     - 8
     - 11
     - 0
     - 2
   * - column 5
     - 2
     - 8
     - 14
     - 4
     - 9
   * - column 6
     - 4
     - 8
     - 14
     - 0
     - 4
   * - column 7
     - 0
     - 8
     - 10
     - 0
     - 2
   * - band 0 to 6
     - 2
     - 8
     - 56
     - 0
     - 13

Figures by class against release 1.2
====================================

Both from the record runs of the same clone (release 1.2's configuration on release 1.2's
layout, the ECO's on release 1.3's), as ``report.json`` gives them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class, figure
     - release 1.2
     - release 1.3
   * - function: bench, gatesim, coverage, mutants
     - 16, 24, 3 and 2 items pass; 100% throughput, 9 cycles; 99.5% lines, 99.4% branches;
       28 of 30 and 20 of 20
     - 16, 24, 3 and 2 items pass on the patched RTL; 100% throughput, 9 cycles; 99.5% lines,
       99.4% branches; 28 of 30 and 20 of 20
   * - logic: size, equiv, rtl, structure, crossings
     - 63,018 logic cells; 2, 6, 6, 7 and 6 items pass
     - 63,215 logic cells (the spares now in use count as logic); 2, 6, 6, 7 and 6 items pass
   * - timing: worst setup, worst hold
     - +0.2405 ns, +0.0617 ns (fast corner)
     - +0.1517 ns (``g_input[7].u_ingress.beat_enable`` to ``g_input[7].u_queues.in_flight[5]``),
       +0.0478 ns (fast corner, ``spare_column_6_2_flop`` to ``spare_band_6_8_flop/SCD``)
   * - timing: clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - 24, 28, 30, 26, 3, 15, 3 items pass; worst clock slew 98.0 ps
     - 24, 28, 30, 26, 3, 15, 3 items pass; worst clock slew 145.9 ps (against 150 ps, at
       the new clock buffers)
   * - layout: placement, macros, grid, routing, antenna, drc, lvs
     - 3, 7, 7, 6, 1, 3, 10 items pass; 8,027,749 um of wire
     - 3, 7, 7, 6, 1, 3, 10 items pass; 8,218,381 um of wire
   * - power and drop: power, ir
     - 177.06 mW; worst drop 5.06 mV (0.42%)
     - 177.52 mW; worst drop 5.08 mV (0.42%)
   * - frozen and goals
     - not applicable; 4 goals pass
     - 10 items pass; 9 goals pass (0 cells added, removed, resized or moved, 797 nets
       rerouted)

Own checks
==========

Each own check passed in the record run (summary above); the figures are from the same checks
run on the same final layout outside ``make`` while the record run's own checks were going,
with the record run's sign-off extraction where a check reads one:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - release 1.3
   * - scan shift
     - 16 chains flush in 2,351 cycles; chain 0 has 107 flip-flops on ``lite_clk`` (99 on
       release 1.2), chains 3 and 10 have 773 (765)
   * - four-state reset
     - passes on the final netlist
   * - port-register skew
     - 147 ps for ``clk`` at the slow corner (3.618 to 3.765 ns over 950 registers), 134 ps for
       ``lite_clk``: passes
   * - current density
     - worst strap 41.4% (Metal1 on VSS), worst via 11.0% (Via4 on VSS) of the LEF limit; drop
       6.31 mV on VDD and 7.03 mV on VSS at 1.25 times the workload's 177.5 mW and 1.08 V
   * - floorplan and pin rules
     - pass, against release 1.2's floorplan stage, which the ECO keeps
   * - spare cells
     - pass: 216 groups, none without a kind, 344 spares in use, 8,069 registers reported whose
       nearest spare buffer within 100 um is now used

On release 1.2's layout every own check passed in its record run (summary of commit 789e725).
