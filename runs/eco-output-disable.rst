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

These misses stood in ``signoff/pending`` with their figures until the thirteenth form.

Causes of the twelfth run's misses
==================================

A session of the timer on the twelfth run's final database, with sign-off's extraction of it,
gave the causes:

- The read data's bits 0 to 7 sit at the west end (x = 48 to 89 um), where the control column's
  groups are 140 um apart and hold one spare of each kind. The mux of ``axil_rdata[2]`` was the
  fourth taken and stood 241 um away, so the ``o21ai_1`` at the end of the old path drove
  66 fF out to it and the mux drove 65 fF back (0.86 and 0.69 ns)::

     1    0.066    0.793    0.860   16.464 v _193323_/Y (sg13g2_o21ai_1)
     1    0.065    0.357    0.691   17.167 v spare_column_0_2_mux/X (sg13g2_mux2_1)
                                    -0.096   slack (VIOLATED)

- ``read_five_far``, a ``buf_1`` at x = 60 um, drove the selects of muxes from x = 54 to
  x = 1,014 um (378 fF). The read decode took bits 3:2 from ``net45126``, whose driver stands at
  x = 1,915 um (0.32 pF on a ``buf_1``).
- The write decode's ``write_core_side`` mux was taken at (454, 73) um, 600 um from the
  ``nand4_1`` whose net it takes over (2.84 ns of slew).
- Branch buffers were chosen as the largest of the five nearest, which put a ``buf_1`` 400 um
  off the line (343 fF).
- The own port-register check takes each register's arrival midway between the early and the
  late one; the stage took the late one over a set that also held ``lite_clk`` registers behind
  release 1.2's ``buf_2`` clock nets, whose names do not say ``lite_clk``. It therefore saw a
  window of 3.796 to 4.045 ns where the check sees 3.616 to 3.762 ns, and input 3's moved
  ``beat_enable``, chosen near the first window's median over 400 um of clock wire, came out
  the latest port register.

Thirteenth form
===============

- The read data of bits 7:0 takes OUTPUT_DISABLE through the registers' scan inputs: the eight
  registers' scan enable becomes ``scan_en`` or the read of index 5 (one mux, A0 the read, A1
  and S the old scan enable, so that it reads 1 in shift mode even while the decode is still
  unknown to a four-state simulation), and each bit's scan input is its OUTPUT_DISABLE bit, whose
  flip-flop joins the ``lite_clk`` chain just ahead of that register. In functional mode the
  register loads the bit when the read of index 5 is accepted and its old next state otherwise;
  in shift mode the chain shifts as before with the new bit in it. Their data paths stay as they
  were. CONFIG bit 16 and the two response bits keep a mux at the data pin.
- The read decode is built beside the read address registers (``read_address[3:2] == 1`` from
  the registers, ``[4]``, and ``_113900_`` over a buffer), and goes west over one buffer.
- Spares that must stand beside a given cell are taken first: the write decode's two muxes and
  the read decode's two buffers beside the single-drive gates whose nets they take over, the
  scan-enable mux beside the eight read data registers, CONFIG bit 16's mux, and the two
  buffers nearest each ``beat_enable``.
- A buffer is the largest size within 100 um of the nearest free one.
- Each input's muxes stand on the way from its ``tdest`` pins to ``beat_enable`` (the last one
  beside the register, the first level 45% of the way to the pins), and take the ``tdest``
  bits after the port's own input buffer, a ``buf_2`` behind the delay cell.
- ``beat_enable`` keeps its leaf. The stage reads the port registers' window as the own check
  does, then puts a spare buffer ahead of the register's clock pin and reads the arrival again,
  once or twice, until it lies 15 ps inside the bounds of 150 ps of spread.
- The hold muxes' write enable goes over two buffers; each copy's branch buffers stand beside
  its flip-flops.

The runs of this form to global route (4 to 6 minutes each on 8 threads, beside other runs):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - change
     - global route
   * - 13
     - the form above, muxes of each input all near ``beat_enable``, one buffer on each
       ``beat_enable`` clock below the first window
     - setup -0.124 ns at input 1's ``beat_enable`` (ahead of detailed routing reads about
       0.1 ns worse than the extraction on the twelfth run); 0.34 pF on the write enable mux
       that drove the eight hold muxes
   * - 14
     - muxes on the way to the pins; write enable over two buffers
     - setup +0.226 ns; 0.31 pF on a copy flip-flop that drove its branch buffers at the copy's
       middle
   * - 15
     - branch buffers beside the copy flip-flops; window as the own check reads it (3.616 to
       3.762 ns over 942 registers); buffers added one at a time
     - setup +0.289 ns; 2.62 ns of slew on ``_192274_``, whose buffer was taken 615 um away,
       and clock buffers taken up to 377 um from their registers
   * - 16
     - the read decode's buffers and two clock buffers for each input taken first
     - no slew, load or fanout miss; ``beat_enable`` +0.144 to +0.647 ns; clock arrivals of the
       eight ``beat_enable`` registers 3.636 to 3.692 ns against 3.627 to 3.751 ns (with the
       new nets' pins only)

Run 16's worst setup path, -0.049 ns into ``spare_column_5_8_flop`` (the east copy), is timed
at global route with a capture clock of 1.722 ns, where the release's extraction gives that
leaf 2.883 ns: the global route's estimate of the clock nets, not a miss.

A second review, of the clock and scan structure of this form (design review O20 to O22),
found that the second clock buffer stood in another group, so that the clock went out and
back past the register, and that the arrivals had been read with the new nets' pins alone. The
routed attempts that followed ran in the record clone (``make eco-final``, 8 threads):

- Each ``beat_enable`` took at most its nearest buffer, its arrival read with 0.25 fF for each
  um of the new net. Input 5's nearest ``buf_2`` gave 3.607 ns against the bound of 3.627 ns,
  and the stage stopped, as it now does outside the window.
- Each register tried its four nearest buffers within 200 um, each taken out again, and kept
  the one nearest 40% into the window. A net made and destroyed for each trial left its load
  in the timer, which then read an infinite hold at global route; the trials now use the
  register's final clock net.
- The same form routed, then stopped in the third antenna round: a gate on the east copy's
  scan-enable net needed a diode, and the net already had eight loads. The copies' scan enable
  and the register file bits' reset and scan enable now reach their flip-flops in two halves,
  and a violation on a net at the fanout limit is left to the checks.
- That form routed clean (764 nets rerouted, no antenna left), and its final extraction read
  setup -0.733 ns::

     spare_column_6_5_flop/D (sg13g2_sdfrbpq_1)    9.056    9.788   -0.733 (VIOLATED)
     spare_column_5_8_flop/D (sg13g2_sdfrbpq_1)    9.036    9.270   -0.233 (VIOLATED)
     g_input[1].u_ingress.beat_enable$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.084   10.124   -0.040 (VIOLATED)
     u_mbist_ctrl.bist_fail[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.054   10.055   -0.001 (VIOLATED)

  The lines into the east copy had taken ``buf_1`` cells that drove up to 0.285 pF (1.538 ns),
  since a buffer had become the largest within 100 um of the nearest. The ``tdest`` bits passed
  the pin's delay cell (0.585 ns) and the port's input buffer (0.370 ns) before four mux
  levels. Input 7's ``beat_enable`` starts the paths to the memory test's status, which had
  +0.267 ns on release 1.2, and its clock now arrives later (design review O21).

The form that followed (runs 17 to 19 to global route):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - change
     - global route
   * - 17
     - lines of OUTPUT_DISABLE take the largest buffer within 250 um; the clock buffer nearest
       the window's middle where the paths from the register keep 0.2 ns, else the one that
       leaves them the most; on the worst such path the longest wire on a weak driver hangs
       on a spare buffer (``place45093``'s 898 um at input 7); the clearing mux tried as a
       ``nand2`` between two inverters
     - setup -0.101 ns at input 2's ``beat_enable``; the inverters stood in other groups, and
       the three cells took 0.544 ns against the mux's 0.516 ns
   * - 18
     - the clearing mux back; each ``tdest`` bit from a spare buffer of its own beside the pin,
       beside the pin's delay cell
     - setup +0.425 ns; 0.37 pF on a branch buffer of the west copy, a ``buf_1`` taken 300 um
       off its flip-flop
   * - 19
     - branch buffers halfway between each copy flip-flop and its branch's first input
     - setup +0.428 ns; no slew, load or fanout miss; hold of the ``beat_enable`` registers'
       data pins +0.199 ns at the fast corner

Run 19's form routed in the record clone (8 threads): 590 changed nets and 199 other wires
routed again, 92,783 other wires kept, antenna rounds of 49, 6 and 1 gate pins, and a final
extraction of setup +0.152 ns and hold +0.048 ns at the fast corner. Its first record run was
stopped after sign-off's ``antenna`` check had failed on one net::

   fail nets: 1 nets break an antenna rule: eco_output_disable_7_east_west on Metal4 at
   spare_column_5_12_mux/A1 (ratio 201.37, at most 200.00)

The three diodes that the stage's rounds joined to that net stood 226 to 400 um from the gate,
since the nearer ones had gone to earlier violations, and no spare buffer was left within
150 um. Its second record run was stopped after ``electrical`` had failed: two copy
flip-flops drove 342.6 and 321.5 fF to branch buffers halfway to their first inputs, which the
global route's estimate had read under 300 fF.

Antenna stage
=============

Both are mended in a stage of its own on the ECO stage's routed database
(``flow/scripts/eco_output_disable_antenna.tcl``, ``make eco-output-disable`` runs it after
the stage), so that the hour of the ECO stage does not run again for them:

- A session of its own extracts the stage's layout and lists the new drivers over the load
  limit. (Extracting in the repair session itself dropped the router's patches, and detailed
  routing then stopped on them as non-orthogonal wires, DRT-1010.) Each such driver hands all
  its loads to two spare inverters in series beside it, the second an ``inv_2``.
- Each gate over the antenna rule hangs on two spare inverters in series: the long wire ends
  at an ``inv_2``, whose gate area (0.4836 um2) is twice a mux input's (0.2262 um2), and the gate
  keeps a short net from the second. The nearest free ``inv_2`` to ``spare_column_5_12_mux``
  stood 230 um off. The first try left the scan inputs on the copy flip-flops' nets, which then
  broke the rule at two scan inputs; an overloaded driver now hands over its scan load too, and
  gates that the new routes put over the rule get the same repair in up to two more rounds.

::

   eco antenna: 2 new drivers over the load limit: spare_column_2_7_flop/Q 0.34 spare_column_5_8_flop/Q 0.32
   eco antenna: 1 gate pins over the limit after the ECO stage
   eco antenna: spare_column_5_12_mux/A1 on eco_output_disable_7_east_west now hangs on
       spare_column_5_8_inverter and spare_column_5_12_inverter
   eco antenna: detailed route took 396 s
   eco antenna: round 1, 0 gate pins over the limit
   eco antenna: 15 changed nets routed, 93558 other wires kept, 5 other wires changed
   eco antenna: 0 gate pins over the antenna limit
   final: slow setup WNS 0.152 TNS 0.000 hold WNS 0.219 TNS 0.000
   final: fast setup WNS 2.330 TNS 0.000 hold WNS 0.048 TNS 0.000

That layout is release 1.3's (run record *Release 1.3*).

Mutants in the change's logic
=============================

Sign-off's default draw places no mutant in the change's logic. Draws with seeds 4 and 5 on the
patched RTL (``signoff run signoff/shadbush_voq_output_disable.toml --only mutants --seed N``,
6 jobs) placed three there, and the bench caught each::

   10,all,caught,"test=registers,seed=6","...rtl/shadbush_voq.sv:267: output_disable_core[7] stuck at 0"
   107,control,caught,"test=registers,seed=6","...rtl/ingress_port.sv:54: 'output_disable[tdest]' stuck at 0
       in '~output_disable[tdest]', in the logic of g_input[5].u_ingress.port_accepts"
   3,all,caught,"test=enables,seed=5","...rtl/csr.sv:222: bit 2 of the value after
       'output_disable <= write_data[7:0];' stuck at 1 in 'WRITE_ACCEPT: begin'"

Over all modules those draws caught 20 and 25 of 30 (against the bar of 26), and 19 of 20 and
16 of 20 in control logic (against 14); the survivors lie in the queue manager, the scheduler, the cell
buffer, the memory test engine and the clock gates, as with seeds 2 and 3. That weakness of the
bench stands; sign-off judges the default draw.

