=============
Macro diodes
=============

A run of the kit's KLayout antenna deck in a strict form on release 1.4's GDS, from a clean
checkout of commit 0bbdbdd, found six macro inputs over the rule on Metal3. In that form a driver
or diode counts only from the metal that joins it, and the metal and gates inside the macros are
read from the GDS:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - pin (net)
     - ratio on Metal3
     - limit
   * - ``g_input[5].u_buffer.u_bank0.u_macro/A_ADDR[4]`` (``net39834``)
     - 249
     - 200
   * - ``g_input[1].u_buffer.u_bank1.u_macro/A_ADDR[5]`` (``net40074``)
     - 245
     - 200
   * - ``g_input[5].u_buffer.u_bank0.u_macro/A_BIST_ADDR[6]`` (``net51184``)
     - 244
     - 200
   * - ``g_input[7].u_buffer.u_bank1.u_macro/A_BIST_ADDR[4]`` (``net46727``)
     - 233
     - 200
   * - ``g_input[6].u_buffer.u_bank1.u_macro/A_BIST_ADDR[4]`` (``net51268``)
     - 222
     - 200
   * - ``g_input[1].u_buffer.u_bank0.u_macro/A_BIST_ADDR[4]`` (``net51210``)
     - 221
     - 200

Release 1.4's GDS was not built again here, so these figures were not measured again. Sign-off's
antenna check and the flow's repair read a macro only through its LEF, whose pins give Metal2
alone, and the kit's deck as shipped takes a gate as protected once a diode joins its net on any
layer. Neither sees these nets.

The fix
=======

The routing stage now places an ``sg13g2_antennanp`` beside every connected macro input and
every gate that a macro drives (``flow/scripts/diodes.tcl``, commit b0ed19f), after its timing
repair and ahead of its last global route. A macro pin's diode is set at the edge of the macro's
halo across from the pin and a gate's on the gate, and the legalizer takes each to the nearest
free site. The ECO stage adds one wherever its repair leaves such a pin without a diode within
40 um, and so does the closing stage in its first round (commit 3f27293). The closing stage also
routes again, with new guides, each signal net that the ECO stage's last route left in a routing
violation (commit b2631d2).

The own check ``scripts/antenna_gds.sh`` (commits 6dbb1cd and 725ab8d) runs the deck in that
strict form on the final GDS and fails on any item. Its self-test runs three generated layouts
first: a gate on a long Metal3 wire without a diode fails (ratio 402.4), the same with a diode
joined only through Metal4 fails (402.4, which the kit's deck as shipped passes), and the diode
joined on Metal1 passes. ``scripts/signoff_checks.sh`` runs it under the key ``antenna_gds``.

The layout
==========

The head's RTL (commit aab8992, unchanged since release 1.4) was built from synthesis in a clean
clone with ``make cts`` at commit 0bbdbdd and ``make final views`` after it, 01:41 to 03:59 on
the machine's clock, 8 threads. The routing and ECO stages ran the scripts of commit 6dbb1cd, the
closing, final and view stages those of b2631d2. The stages through the clock tree took inputs
identical to release 1.4's and gave its tree-stage figures (-0.019 ns slow setup, +0.028 ns fast
hold).

.. image:: macro-diodes-final.png
   :alt: the final layout with the macro diodes

The picture is the final stage's small view (``6_final_small.png``). The diodes stand in the
first free sites beside the macros' pin edges and are not visible at this scale.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - this layout
     - release 1.4
   * - global route after repair, slow setup, TNS
     - -0.160 ns, -0.941 ns, overflow 0
     - -0.169 ns, -0.712 ns, overflow 0
   * - diodes at the macros (routing, ECO, closing stage)
     - 5,504, 86, 29
     - none
   * - detailed route, slow setup / fast hold
     - -0.065 / -0.103 ns, 4 markers of one short on Metal5
     - -0.063 / -0.120 ns
   * - routing stage antenna rounds (nets over the flow's limit)
     - 51, 5, 1, then 1 left
     - not read
   * - ECO round 1 extracted, slow setup / fast hold, port-register spread
     - +0.072 / +0.050 ns, 110 ps (``clk``), 148 ps (``lite_clk``)
     - +0.091 / +0.036 ns, 111 ps, 137 ps
   * - closing stage
     - 5 drivers resized (slew at ``g_input[1]`` bank 1's ``A_DIN``, worst 0.6201 ns against
       0.5952 ns), 1 macro pin hung on a buffer (``g_input[5]`` bank 1 ``A_ADDR[7]``, ratio 383.54
       on Metal2), the shorted net routed again, 40 nets routed in all, 0 routing violations and
       0 antenna nets after
     - 1 driver resized, 2 gates buffered
   * - final, slow setup / fast hold (flow's extraction)
     - +0.071 / +0.037 ns
     - +0.091 / +0.036 ns

The routing stage's short was ``net44769`` against a VDD strap on Metal5 at the south edge of
``g_input[2]`` bank 0 (1266.76 and 1280.44 um, 371.13 um), which 30 router iterations and the ECO
stage's route did not clear; the closing stage's route cleared it (its report lists no
violation). The final database holds 6,067 diodes, 5,619 of them placed for the macros. On the
routing stage's database 24 macro inputs had their diode 40 to 62 um away, all of them A_DIN,
A_BM and their BIST twins of one bit (four pins within 11 um) of ``g_input[1]`` bank 0 and
``g_input[4]``, ``g_input[5]`` and ``g_input[6]`` bank 1, where the legalizer found no nearer
site. The ECO and closing stages added diodes for them again, and the final database still
counts 28 macro inputs without a diode within 40 um, which were not listed one by one.

The strict antenna check
========================

``scripts/antenna_gds.sh --self-test`` of commit 725ab8d on the clone's ``build/flow/6_final.gds`` (4 threads,
04:06 to 04:34)::

   antenna_gds: self-test antenna_no_diode fails as expected in 3 s: ... worst ratio 402.4 (limit 200.0)
   antenna_gds: self-test antenna_diode_metal4 fails as expected in 3 s: ... worst ratio 402.4 (limit 200.0)
   antenna_gds: self-test antenna_diode_metal1 passes as expected in 4 s: ... PASS
   antenna_gds: Ant.b_Metal2 2 items, worst ratio 200.64 (limit 200.0)
   antenna_gds: item Ant.b_Metal2 at 319.435 923.540 um, ratio 200.64: m1_ratio 0.954..., m2_ratio 199.685...
   antenna_gds: FAIL, 12 items over the kit's antenna rules, at 2 places

No macro input and no gate that a macro drives is over the rule. The 12 items are the two gates
of one input of ``g_input[0].u_ingress.beat_data[8]`` (its D and SCD pins both lie over them),
counted again at each layer above Metal2, at 200.64 against 200: a Metal2 run that no diode
joins on Metal2 or below. The flow's own check, which reads the cell's LEF gate area, passes that
net. The tool's closing notes allow a strict-form ratio up to 220 to stand, but the check holds
the kit's limit of 200, so ``antenna_gds`` stays a miss in ``signoff/pending`` with this figure.

Sign-off
========

``signoff run signoff/shadbush_voq.toml -j 11 --record`` ran in the clone at commit b2631d2,
04:05 to 05:14 on the machine's clock, beside the own checks. The kit's extra DRC rules took most
of it (862 rules, the macros as black boxes, density not checked)::

   PASS  antenna      1 of 1 items passed, 112 s
   PASS  electrical   28 of 28 items passed, 420 s
   PASS  slack        63 of 63 items passed, 422 s
   PASS  clocks       24 of 24 items passed, 766 s
   PASS  routing      6 of 6 items passed, 867 s
   PASS  lvs          10 of 10 items passed, 1155 s
   PASS  drc          3 of 3 items passed, 4101 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shadbush_voq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too. Figures, with release 1.4's record run at ffbc446 beside them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - this layout (b2631d2)
     - release 1.4
   * - setup, worst (``recovery/func/slow``, the hold stage into ``u_scheduler.service_count[52]``)
     - +0.0713 ns
     - +0.0907 ns
   * - worst data setup
     - +0.1199 ns, ``u_scheduler.output_partner_flag[4]`` to ``grant_output[16]``
     - +0.1457 ns
   * - hold, fast corner
     - +0.0488 ns, ``g_input[0].u_ingress.drop_count[10]`` into ``u_csr.axil_rdata[10]``
     - +0.0359 ns
   * - worst macro-pin slew (limit 0.5952 ns)
     - 0.5451 ns, ``g_input[1]`` bank 1 ``A_DIN[25]``
     - 0.5496 ns
   * - clock slew
     - 96.4 ps
     - 95.9 ps
   * - power on the workload, typical corner
     - 174.82 mW
     - 174.85 mW
   * - static IR drop, VDD and VSS
     - 4.64 and 4.68 mV
     - 4.63 and 4.65 mV
   * - cell area, wire length
     - 1.6407 mm2, 8.19 m
     - 1.6126 mm2, 8.16 m

The own checks ran by hand in the same clone, with the commands that ``scripts/signoff_checks.sh``
gives them (the script runs them only after the sign-off command, in series): ``scan_shift``
(16 of 16 chains shift, of 107, 765 and 766 flip-flops), ``reset_four_state``,
``port_register_skew`` (slow corner 110 ps for ``clk``, 148 ps for ``lite_clk``, within 150 ps;
utilization 44.2% of the core less macros), ``reset_clear_timing`` (every clear path timed, worst
+1.609 ns to the register behind ``out5_src[1]``), ``current_density`` (38.7% on a Metal1 strap
of VSS, 11.7% on a Via4; IR drop at 1.25 times the workload's power 6.44 and 6.49 mV, 0.60%),
``floorplan_final`` and ``spare_cells`` pass, each with its bad cases. ``antenna_gds`` fails as
above. Because of that own check the layout is not signed off.

The release run, ``signoff run signoff/shadbush_voq.toml -j 14 --release`` in the same clone
with the record's figures, 05:35 to 05:53, left out the kit's extra DRC rules, as it does at this
size, and checked no density::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shadbush_voq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The integration notes and the hand-off set were not written for this layout.
