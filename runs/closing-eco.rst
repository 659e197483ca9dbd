===========
Closing ECO
===========

The layout of commit aab8992 (run record *Synchronous port clear*) passed sign-off's timing but
for two faults that its ECO stage left: the slew at two BIST data inputs of ``g_input[0]`` bank 1
(``A_BIST_DIN[29]`` and ``[30]``, 0.5983 ns against the SDC's 0.5952 ns, in every mode at the
slow corner) and two gates over the antenna rule on Metal2 (``low_data[13]/D`` of input 0 at a
ratio of 210.48 and bank 1's ``A_BIST_REN`` at 399.19, against 200).

Cause of the antennas, read from the routed database: each net had diodes, placed by the ECO
stage's antenna rounds, but the detailed router joined them to the net through Metal3. The rule
is judged layer by layer, so at Metal2 the long run that reaches the gate (about 390 um along
the macro's pin edge for ``A_BIST_REN``, 227 um for ``low_data[13]``) carried no diode. The
ECO stage's third antenna round inserts diodes and routes without checking again, so the stage
ended with them (``eco: round 1, antenna round 3, 2 nets over the limit``).

The mend is a new stage, ``close`` (``flow/scripts/close.tcl``, commit 573d8e4), between the ECO
stage and the final stage. It reads the ECO stage's database with that round's extraction, gives
each pin within 30 ps of its slew limit the next size of its driver, and hangs each gate over the
antenna rule on a buffer beside it, whose gate area brings the worst ratio to half the limit
should the long wire end at it in the same way. It legalizes the new and resized cells alone,
routes only their nets on the ECO stage's stored wires, and checks the antennas again, for up to
three rounds. The stage ran in the clean clone of the synchronous port clear's layout, whose
earlier stages it kept (their inputs are unchanged), then ``make final views``.

The kit's antenna deck in a strict form, which reads the macros' own metal and gates and counts a
diode only from the metal that joins it, later found six macro inputs of this layout's GDS over
the rule on Metal3 (run record *Macro diodes*). Neither sign-off nor this stage's check reads
them.

.. image:: closing-eco-final.png
   :alt: the final layout after the closing ECO

The picture is the final stage's small view (``6_final_small.png``); the stage's changes are a
few cells and wires at input 0 and are not visible at this scale.

The stage
=========

From ``build/flow/logs/5_close.log`` (8 threads)::

   close: the ECO stage's round 1 and its extraction
   close: before slow setup WNS 0.091 TNS 0.000 hold WNS 0.225 TNS 0.000
   close: before fast setup WNS 2.236 TNS 0.000 hold WNS 0.036 TNS 0.000
   close: 2 pins within 0.030 ns of their slew limit: ...A_BIST_DIN[30] {0.5952 0.5983 -0.0031}
     ...A_BIST_DIN[29] {0.5952 0.5983 -0.0031}
   close: 2 gate pins over the antenna limit: ...low_data[13]$_DFF_P_/D ... 210.48,
     ...u_bank1.u_macro/A_BIST_REN {net52199 399.19}
   close: place47906 from sg13g2_buf_2 to sg13g2_buf_4
   close: ...low_data[13]$_DFF_P_/D ... (ratio 210.48, gate area 0.2262) now hangs on
     close_antenna_1 (sg13g2_buf_8)
   close: ...A_BIST_REN on net52199 (ratio 399.19, gate area 0.2009) now hangs on close_antenna_2
     (sg13g2_buf_16)
   close: 6 nets to route: ...
   close: stored wires back on 93870 nets, 0 nets with other pins cleared
   close: detailed route took 867 s
   close: round 2, 0 gate pins over the antenna limit:
   close: 1 routing rounds, 1 drivers resized, 2 gates buffered
   close: 6 nets routed again, 93900 other wires kept, 1 other wires changed:
     {clknet_4_3__leaf_g_input\[0\].u_buffer.bank1_capture_clk}
   close: 0 gate pins over the antenna limit after the stage

The router moved one clock leaf net beside the changed ones; the final stage's figures are those
of the ECO stage's extraction to the picosecond::

   final: slow setup WNS 0.091 TNS 0.000 hold WNS 0.225 TNS 0.000
   final: fast setup WNS 2.236 TNS 0.000 hold WNS 0.036 TNS 0.000

Its report of limits (``6_final.txt``) lists no slew or load violation; it lists the fanout of
``wire52231/X`` (10 against 8), as on the layout before the stage, whose loads include antenna
diodes, which sign-off counts as capacitance and not as fanout.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran in the clean clone at commit ffbc446
(which adds the stage and empties ``signoff/pending``; no flow input changed since), 07:08 to
09:58 on the machine's clock, the kit's extra DRC rules taking most of it::

   PASS  antenna      1 of 1 items passed, 190 s
   PASS  gatesim      24 of 24 items passed, 740 s
   PASS  electrical   28 of 28 items passed, 746 s
   PASS  slack        63 of 63 items passed, 752 s
   PASS  clocks       24 of 24 items passed, 1233 s
   PASS  routing      6 of 6 items passed, 1558 s
   PASS  lvs          10 of 10 items passed, 1944 s
   PASS  drc          3 of 3 items passed, 8032 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shadbush_voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too (lock, design, size, structure, placement, bench, grid, equiv,
coverage, mutants, macros, crossings, parasitics, corners, power, exceptions, constrained, sdc,
rtl, ir, goals). Figures: setup +0.0907 ns (``recovery/func/slow``: the hold stage
``u_core_reset.held_n`` into ``u_scheduler.service_count[52]``; the worst data setup +0.1457 ns,
``u_scheduler.output_due[1]`` to ``grant_valid[5]``), hold +0.0359 ns (fast corner,
``g_input[6].u_ingress.drop_count[15]`` into ``u_csr.axil_rdata[15]``), worst macro-pin slew
0.5496 ns against 0.5952 ns (``g_input[1]`` bank 1, ``A_DIN[26]``), clock slew 95.9 ps, power
174.85 mW on the workload (typical corner), static IR drop 4.63 mV (VDD) and 4.65 mV (VSS), 0
antenna nets. DRC notes: the macros are black boxes, and density was not checked.

The own checks in the same run (``build/signoff/summary.txt``)::

   commit ffbc446
   SIGNOFF PASS shadbush_voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_shift pass
   reset_four_state pass
   port_register_skew pass
   reset_clear_timing pass
   current_density pass
   floorplan_final pass
   spare_cells pass

- scan shift: ``6_final: 2330 cycles, 0 of 16 chains fail``; four-state reset: 0 unknown values
  in 256 cycles on the RTL and the final netlist.
- port-register skew at the slow corner: ``clk`` 111 ps (3.454 to 3.565 ns), ``lite_clk`` 137
  ps; 64 ps each at the fast corner; utilization 43.4% of the core less macros.
- reset clears: the core reset reaches the registers behind 108 output ports at a data pin, every
  path timed (worst +1.121 ns); the lite reset's clear +1.341 ns (slow setup) and +0.355 ns (fast
  hold).
- current density: worst strap 38.7% of the LEF limit (Metal1 on VSS), worst via 11.7% (Via4);
  IR drop at 1.25 times the workload's power 6.42 mV (VDD) and 6.46 mV (VSS), 0.59% and 0.60%.
- floorplan rules and spare cells pass on the final layout, each with its cases failing as
  expected; spares: 216 of each kind unused, every kind within 92.8 um of every register.

Release run
===========

``runs/signoff.csv`` from the record run was committed (1ee0d93), and ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=14`` ran in the same clone at that commit, 10:01 to
11:03, own checks included::

   PASS  lvs          10 of 10 items passed, 1893 s
   PASS  drc          3 of 3 items passed, 1912 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shadbush_voq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record run's. The own checks passed again in the same run
(``build/signoff/summary.txt``: ``commit 1ee0d93``, the verdict above, and ``pass`` for scan_shift,
reset_four_state, port_register_skew, reset_clear_timing, current_density, floorplan_final and
spare_cells).

The layout is release 1.4.

Hand-off
========

``make handoff`` at 1ee0d93 stopped at once: "the sign-off run in build/signoff/shadbush_voq did
not read this /work/l15/build/flow/6_final.odb". make exports the flow folder as an absolute path,
and the sign-off run keys the files that it read by the relative paths of its configuration, so
the script looked the layout up under a name that the run does not use. Commit 97d3f64 matches
the entry by resolved path and adds the closing stage to the stages whose stamps name the
layout's commit. With a flow folder whose ``6_final.odb`` is the closing stage's database (the
same GDS), the script stops with the same message, as it should.

``scripts/handoff.sh`` then ran on the build that the release run had signed off (with the
absolute flow folder, as make passes it), in 4 minutes, and ``make handoff`` at 97d3f64 after it
wrote the same set without running the sign-off again (the release run's report is newer than the
final database), exit status 0::

   Hand-off of shadbush_voq from the build in /var/cache/shadbush_voq/l15/build, written 2026-12-28 15:26 UTC at commit 97d3f64.
   Layout: build/flow/6_final.odb (sha256 9bf0b64f0f51a9f9), which the sign-off run read.
   Sign-off run: build/signoff/shadbush_voq at commit 1ee0d93.
   Verdict: SIGNOFF PASS shadbush_voq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Integration notes: doc/integration.rst differs in: Supply pads, Clock arrival at the port registers, Port timing, Layers

   FIGURE throughput_pct 100.0
   FIGURE uncontended_latency_cycles 9
   BENCH PASS          (bist, seed 7)
   6_final: 2330 cycles, 0 of 16 chains fail

The four tables that differed still held release 1.2's figures. ``scripts/integration_tables.py
--document`` then rewrote them in the integration notes from the same database and release run
(two timing sessions, one per corner, with the run's slow and fast extraction); its tables are
byte for byte the set's ``reports/integration_tables.rst``. The notes' figures in the text
(power, pad currents, IR drop and worst points, current density, the clock window, the spread and
its balance) were rewritten from the set's reports and the ECO stage's log: the window now
allows ``lite_clk`` 236 ps of lag and 407 ps of lead.

``make handoff`` at 605e16a, which carries those notes, wrote the set again from the same build
(exit status 0, 15:41 UTC) with ``Integration notes: doc/integration.rst holds these tables``.
