====================
Output disable ECO
====================

The output disable change adds the OUTPUT_DISABLE register and the revision field of CONFIG to
release 1.2 in metal alone (*Shadbush-VOQ Specification* of the patched tree, section Admission).
The ECO stage ``flow/scripts/eco_output_disable.tcl`` reads release 1.2's final database,
connects spare cells to design nets, and routes only the nets that it changed. These runs
decided its form. Each started from release 1.2's final database as a clean clone of commit
0438598 built it (a clean clone of commit 45722b8 rebuilt the same database, byte for byte, and
the same DEF and netlist), ran on 4 to 10 threads, and stopped after the incremental global
route (``ECO_STOP=global_route``) unless it says otherwise. Slack is the global route's estimate
at the slow corner in mode ``func``, which read about 0.6 ns worse than extraction on earlier
passes.

First form: the register file's bits straight to the inputs
===========================================================

The first form gave each input an 8:1 mux of spare ``mux2`` cells on OUTPUT_DISABLE, selected by
the ``tdest`` bits, and cleared two uses of the input's port enable with it: the input
register's ``beat_enable`` and the gate of the ready decision that tells whether the presented
first beat is kept. The bits ran east from spare flip-flops at the register file, with a spare
buffer at each input. The path to input 7 read -5.126 ns::

   Startpoint: spare_column_0_4_flop (lite_clk)   Endpoint: g_input[7].u_ingress.tready (clk)
       3.455  clock network delay
     4  0.260  1.619  1.487   4.942 ^ spare_column_0_4_flop/Q
       ... eight spare buffers, 0.56 to 0.74 ns each ...      10.195 ^ spare_column_6_1_buffer/X
     1  0.077  0.494  0.715  10.910 ^ spare_column_7_6_mux/X
     1  0.098  0.625  0.758  11.668 ^ spare_column_7_3_mux/X
     2  0.139  0.879  0.969  12.637 ^ spare_column_7_8_mux/X
     1  0.073  0.394  0.793  13.430 v spare_band_7_9_mux/X
       ... the ready decision ...                             14.164 ^ tready/D
       9.038  data required time                  -5.126  slack (VIOLATED)

A path from a ``lite_clk`` register to a ``clk`` register has one ``clk`` period, and the
``lite_clk`` leaves arrive 0.84 ns after the ``clk`` leaves at the inputs. That leaves 5.6 ns for
4.1 mm of spare buffers at the groups' places and four mux levels, which no choice of spares
meets: the buffers alone took 5.25 ns.

Second form: a copy in the clk domain
=====================================

A copy of the register in the ``clk`` domain, as two clones of eight spare flip-flops near the
middle of inputs 0 to 3 and of inputs 4 to 7, splits that path into one into the copies and one
out of them, each with a whole period (design review O12). OUTPUT_DISABLE then reaches the
inputs one ``clk`` edge after PORT_ENABLE would, which the specification now states. The worst
path became the ``tdest`` pins' path into the ready decision, -2.830 ns at input 3 and -3.215
ns at input 0, since the pins have a 3.2 ns input delay and pass a hold cell and an input
buffer before the muxes::

   Startpoint: in3_tdest[0] (input port clocked by clk)
       6.762 ^ input external delay
       7.372 ^ hold51767/X (sg13g2_dlygate4sd3_1)
       7.894 ^ input50158/X (sg13g2_buf_2)
       8.680 ... 11.209  four spare muxes
      12.665 ^ g_input[3].u_ingress.tready/D
       9.835  data required time                  -2.830  slack (VIOLATED)

Third form: the ready decision on PORT_ENABLE alone
===================================================

The ready decision reads PORT_ENABLE alone, so a one-beat packet dropped for its output holds
TREADY low for one edge (design review O6, O13). The muxes take the ``tdest`` pins' nets ahead
of their hold cells, with the first level near the pins and the clearing mux beside
``beat_enable``. Every input then met timing with 0.73 to 1.10 ns to spare, and the path into
the east copy failed at -1.956 ns, since its flip-flops sat on early leaves (1.74 ns) and each
register file bit drove 0.22 pF of far loads from a ``sdfrbpq_1`` output (1.38 ns).

Fourth form: leaves chosen by arrival
=====================================

Each register file bit now drives its hold mux and one buffer beside it, which drives the line,
the read data and the scan chain. Each copy's flip-flops take leaves of the register trees whose
arrival on placement estimates is nearest 0.8 ns before that of the inputs that they feed, and
the spare flip-flop nearest each chosen leaf's buffer. At global route::

   eco: 247 spares used, 513 nets changed
   eco: global route slow setup WNS 0.587 hold WNS -0.387
   eco: global route fast setup WNS 2.662 hold WNS -0.315

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - form
     - setup WNS (ns)
     - spares used
     - worst path
   * - register file to the inputs
     - -5.126
     - 178
     - register file to input 7's TREADY
   * - clk copy, ``tdest`` into the ready decision
     - -2.467
     - 249
     - register file to the east copy (-2.830 ns from ``in3_tdest[0]``)
   * - ready decision on PORT_ENABLE alone
     - -1.956
     - 243
     - register file to the east copy
   * - leaves by arrival, local loads on the register file's bits
     - +0.587
     - 247
     - met

Routing the changed nets
========================

The fourth form went on through detailed routing, which took only the changed nets and kept
every other wire of the release (the routing stage's own form of the wires, as design review
C17 describes it)::

   eco: detailed route took 678 s
   eco: 513 changed nets routed, 92866 other wires kept, 159 other wires changed

34 nets then broke the antenna rule, most of them the long new lines. The stage therefore joins
the nearest spare diode to each gate that breaks it and routes those nets again, in up to three
rounds (38 gate pins, then 2, then none). Its final extraction found two new misses. The
read decode had taken its inputs straight from ``nor3_1`` gates that stand far east beside the
read data's logic, whose new long loads made the read data's paths 2.4 to 2.6 ns slower
(``u_csr.axil_rdata[7]`` at -2.554 ns), and the copies' reset came through one ``buf_2`` that
drove 0.43 pF to eight scattered flip-flops (recovery -0.669 ns). A buffer beside each of those
gates now takes the decode's load, each copy takes the nearest net of the core reset tree that
has room, and the inputs take their spares before the register file does. After that the worst
path was a ``lite_clk`` read data path from the core reset, -0.352 ns at ``axil_rdata[6]``, the
register whose old next state had the least slack and whose mux had been taken farther away. The
read data muxes are now taken in the order of the release's slack at their registers.

Checks on the routed form
=========================

The own checks and sign-off's logic checks ran on that routed form (the run before the last
two changes below). Scan shift flushed all 16 chains, chain 0 with 107 flip-flops on
``lite_clk`` (99 before), and the four-state reset check passed. Three findings followed:

- The port-register skew read 325 ps against 150 ps. Each input's ``beat_enable`` register now
  follows the ``tdest`` pins and so is a port register, clocked up to 174 ps before the earliest
  port register of the release. Each one now moves to the nearest net inside the port
  registers' window of arrival, which near the inputs are the ``buf_2`` nets that release 1.2's
  ECO put ahead of the early port registers (from 3.608 to 3.825 ns at input 7 on the release's
  extraction), and ``[frozen]`` lists them under ``except`` with the reason.
- The spare-cell check failed four rules that require each region to hold an unused spare of
  every kind (the control column and slot 0's column have no mux2 left, slots 1 and 2's columns
  no buffer). A region whose kind an ECO used up is now reported as the check reports a register
  whose nearest spare was used, and a region that holds none of a kind still fails.
- Sign-off's ``equiv`` found ``u_csr.axil_bresp[1:0]`` different from the synthesized patched
  netlist, in states of the one-hot state register that hold more than one bit (a simulation of
  both netlists with one-hot states found them equal). The mux on the response's next state
  replaced the whole next state there, whereas the synthesized logic ors the states' branches.
  The ECO now changes the release's decode of a mapped write address and of a core-side one,
  which the response and the write enables share, instead of the response's next state. The
  ``rtl`` check found 25 registers of ``u_mbist_ctrl`` different from the patched RTL; that
  cause is not found yet. ``frozen`` counted 3 added cells, the three tie-high cells that gained
  their first net, while its ``placement`` and ``base_layers`` items found no change; the ECO now
  takes no constant 1 from a tie-high cell.

Eleventh run
============

.. image:: eco-output-disable-eleventh-changed-nets.png
   :alt: the eleventh run's changed nets in red over the macros, from flow/scripts/eco_picture.tcl


With the decode change, no constant 1, the read data's muxes in order of slack and each
``beat_enable`` moved into the port registers' window, the stage routed clean (759 s, then
antenna rounds of 34 gate pins, a few, and none) and kept 92,820 other wires::

   eco: 248 spares used, 541 nets changed
   eco: global route slow setup WNS 0.786 hold WNS -0.387
   eco: 541 changed nets routed, 92820 other wires kept, 176 other wires changed
   eco: shapes changed by layer: Metal2 4154 Metal3 3858 Via2 3660 patch 1272 Metal4 1378
        Via3 1108 Via1 1789 Metal5 1049 Via4 855
   final: slow setup WNS 0.013 TNS 0.000 hold WNS 0.219 TNS 0.000
   final: fast setup WNS 2.330 TNS 0.000 hold WNS 0.059 TNS 0.000

The hold WNS of -0.387 ns at global route is the global route's estimate, on paths that the
reports through the changed nets do not show; the extraction reads +0.059 ns. Sign-off's checks
ran on this layout one group at a time, through a copy of the ECO's configuration that points
at the run's files (so ``lock``, ``design`` and the records were not part of it):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - check
     - result
     - figures
   * - frozen, goals of the ECO
     - pass
     - 0 cells added, removed, resized or moved; 717 nets rerouted; ports, pins, pin order,
       outline, placement, base layers, clock tree (24 changes under ``except``), TopVia1 and
       TopMetal1 unchanged
   * - equiv, rtl, structure, crossings
     - pass
     - 6 of 6, 6 of 6, 7 of 7, 6 of 6
   * - corners, parasitics, slack, clocks, constrained, exceptions, sdc
     - pass
     - slack 63 of 63, clocks 24 of 24
   * - electrical
     - fail, 9 of 28
     - fanout 9 on ``u_csr.read_address[4]`` and ``u_csr.state[1]``; 363 fF on
       ``spare_band_5_7_buffer`` (a ``buf_1`` that starts a branch of the east copy) and 327 fF
       on ``spare_band_0_7_mux`` (``read_five``); 3.6 ns slew on ``_113908_``, which the read
       decode pulled 700 um west; the ``tdest`` pins reach the new muxes with no buffer between
   * - placement, grid, antenna, macros
     - pass
     - 3 of 3, 7 of 7, 1 of 1, 7 of 7

The own checks on it: scan shift flushes all 16 chains (2,351 cycles, chain 0 with 107
flip-flops), the four-state reset, spare-cell and floorplan checks pass, and the port-register
skew reads 163 ps, over 150 ps: the moved ``beat_enable`` of input 3 is now the latest port
register, since its new net was chosen anywhere inside the window. Power, IR drop and
gate-level simulation were not run on the layout.

The next form takes a net at the fanout limit through a buffer that it already drives, takes
the ``tdest`` bits after their delay cells, picks buffers among the five nearest groups, splits
``read_five`` over two buffers, takes ``_113908_`` from its buffer's output that already runs
west, and moves each ``beat_enable`` to the net nearest the window's median.

Twelfth run
===========

.. image:: eco-output-disable-twelfth-changed-nets.png
   :alt: the twelfth run's changed nets in red over the macros, from flow/scripts/eco_picture.tcl


That form (commit after 5a6dd33) routed clean as well::

   eco: u_csr.read_address\[4\] is at the fanout limit, net46646 taken for spare_band_1_5_mux
   eco: u_csr.state\[1\] is at the fanout limit, net46641 taken for spare_band_1_8_mux
   eco: 248 spares used, 542 nets changed
   eco: global route slow setup WNS -0.174 hold WNS -0.387
   eco: 542 changed nets routed, 92830 other wires kept, 166 other wires changed
   final: slow setup WNS -0.096 TNS -0.153 hold WNS 0.219 TNS 0.000
   final: fast setup WNS 2.307 TNS 0.000 hold WNS 0.063 TNS 0.000

Sign-off's checks by group on it: ``frozen`` 10 of 10 (and the ECO's goals met), ``equiv`` and
``rtl`` 6 of 6, ``corners`` and ``parasitics`` pass. ``electrical`` rose to 16 of 28: the fanout
and port-buffer items pass, and three items remain, 378 fF on ``spare_control_3_buffer`` and
343 fF on ``spare_band_1_6_buffer`` against 300 fF, and 2.84 ns of slew on ``_183900_`` and the
spare mux that it drives against 2.507 ns. ``slack`` fell to 61 of 63: the ``tdest`` bits now
pass their delay cells, which cost the ``beat_enable`` paths of inputs 0 and 1 about 0.6 ns
(-0.046 and -0.011 ns on the flow's extraction), and ``u_csr.axil_rdata[2]`` reads -0.096 ns at
sign-off from ``g_input[7].u_queues.queued_cells[2]``. The port-register skew reads 162 ps, since
input 3's ``beat_enable`` took the same net as before, the only one inside the window within
reach.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - eleventh run
     - twelfth run
     - goal
   * - sign-off slack items
     - 63 of 63
     - 61 of 63 (-0.096 ns)
     - all
   * - sign-off electrical items
     - 9 of 28
     - 16 of 28
     - all
   * - port-register skew (own check)
     - 163 ps
     - 162 ps
     - under 150 ps
   * - nets rerouted
     - 717
     - 708
     - at most 1,000
   * - cells added, removed, resized, moved
     - 0
     - 0
     - 0

Sign-off's routing (6 of 6), LVS (10 of 10) and DRC (3 of 3, in 3,880 s, density not checked)
passed on the eleventh run, with placement, grid, antenna and macros. Mutants drawn with other seeds than sign-off's (2 and 3)
caught 22 and 21 of 30 over all modules, under the bar of 26, with the survivors in the
scheduler, the cell buffer, the queue manager, the read port and the memory test's sequencer,
none in the change; the default draw, which sign-off judges, caught 28 of 30 on the patched
design. No draw of the three placed a mutant in the change's logic. The faults that the
testbench's author planted in that logic (the output disable ignored at the inputs, the
revision field at 0, 0x014 answering SLVERR in a core reset, the drop not counted, the select
on ``tdest[1:0]`` alone, the register reaching the inputs at PORT_ENABLE's delay, a dropped
first beat taking a token) each failed the bench.

These misses stand in ``signoff/pending`` with their figures. Still to do on the stage: the two
loads and the slew above, the skew (a later net for input 3's
``beat_enable``, or one nearer the median with a longer reach), and the ``tdest`` paths of
inputs 0 and 1. Then release 1.3: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone, and
the release runs of both configurations.

