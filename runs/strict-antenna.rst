==============
Strict antenna
==============

The layout of record :doc:`macro-diodes` (RTL aab8992, stages of b2631d2) passed the sign-off
command's record and release runs, but the own check ``antenna_gds``, the kit's antenna deck in
its strict form on the GDS, found the two gates of one input of
``g_input[0].u_ingress.beat_data[8]`` at 200.64 against 200 on Metal2 and on each layer above.
The router's antenna check reads a cell's gate area from its LEF and counts a diode joined on any
layer, so it passed the net, and no stage could act on such a miss before the GDS was checked.

The stage
=========

Commit c7f3171 adds the strict antenna stage (``make antenna``, ``flow/scripts/antenna.tcl``)
between the closing and the final stage:

- It writes the closing stage's database as DEF and GDS (the GDS writer is
  ``flow/scripts/gds.tcl``, shared with the final stage) and runs ``scripts/antenna_gds.sh`` on
  it, the own check itself, on the stage's 8 threads.
- For each gate that the check reports it finds the standard cell that holds it and takes the
  gate's centre into the cell's frame. ``flow/scripts/antenna_pins.py`` extracts the kit's cell
  GDS (gate poly, contacts and Metal1, named by the pin labels) into a map of 1,199 gates in 84
  cells, which names the input pin that the gate belongs to. A gate that maps to no connected
  input, or lies inside a macro, stops the stage.
- It puts an ``sg13g2_antennanp`` on that pin's net at the pin, legalizes the new diodes alone
  (every other cell locked), routes the nets of the new and moved cells again, puts every other
  net's wire back from the round's input, and checks the new GDS again.
- It makes up to three rounds of mends and writes the round with the fewest items as
  ``5_antenna.odb``; the final stage reads it. A round that leaves items is reported, and the
  own check at sign-off then fails.

The stage was first run at commit c7f3171 in the clean clone of record :doc:`macro-diodes`,
whose stages through the closing stage it took as they were (their content stamps matched), on
8 threads. Round 0 mapped both reported gates to pin D of the flip-flop (the record had named D
or SCD), added one diode and routed one net, and round 1 found no item. That build was not
signed off.

The layout
==========

``make`` in a clean clone of commit ec6e47f, on 8 threads, from synthesis, 00:05 to 06:06 on the machine's clock through the final stage and to 06:10 with the views. A CI run of
commit 3097478 shared the machine from 00:06 to 00:53. The flow's inputs at ec6e47f are those
of b2631d2 through the closing stage, and each stage up to it gave the figures of record
:doc:`macro-diodes` again:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figures
   * - clock tree, slow setup / fast hold
     - -0.019 / +0.028 ns
   * - global route after repair, slow setup, TNS
     - -0.160 ns, -0.941 ns, overflow 0; 5,504 diodes at the macros, 24 gates without a diode
       within 40 um
   * - detailed route, slow setup / fast hold
     - -0.065 / -0.103 ns; antenna rounds of 51, 5 and 1 nets over the flow's limit
   * - ECO round 0 extracted, slow setup / fast hold, port-register spread
     - -0.451 / +0.004 ns, 240 ps (``clk``), 148 ps (``lite_clk``)
   * - ECO round 1
     - 682 delay buffers ahead of port registers, 96 drivers of long wires sized up, 86 diodes,
       8,833 nets changed; antenna rounds of 23, 2 and 1 nets; extracted +0.072 / +0.050 ns,
       spread 110 ps (``clk``, 3.464 to 3.574 ns) and 148 ps (``lite_clk``, 3.498 to 3.646 ns);
       the stage's database
   * - closing stage
     - 5 drivers resized (slew at ``g_input[1]`` bank 1's ``A_DIN``), 1 macro pin hung on a
       buffer (``g_input[5]`` bank 1 ``A_ADDR[7]``, ratio 383.54), ``net44769`` routed again,
       40 nets routed in all (895 s), 29 diodes; 0 gate pins over the flow's antenna limit after
       it
   * - strict antenna stage
     - round 0: 2 gates over the rule, both mapped to pin D of
       ``g_input[0].u_ingress.beat_data[8]``; 1 diode added, 1 net routed (968 s), 94,085 other
       wires restored; round 1: no item; 91 minutes in all (the checks 2,104 s and 2,219 s)
   * - final, slow setup / hold, fast hold (flow's extraction)
     - +0.071 / +0.230 / +0.037 ns

The strict antenna stage's log::

   antenna_pins: 1199 gates in 84 cells of .../sg13g2_stdcell.gds
   antenna: round 0: child process exited abnormally
   antenna: round 0: the gate at 319.435 923.540 um belongs to g_input\[0\].u_ingress.beat_data\[8\]$_DFF_P_/D
   antenna: round 0: the gate at 319.695 925.140 um belongs to g_input\[0\].u_ingress.beat_data\[8\]$_DFF_P_/D
   antenna: antenna_diode_1 on g_input\[0\].u_ingress.beat_data\[8\]$_DFF_P_/D, net net49933
   antenna: 1 nets to route: net49933
   antenna: stored wires back on 94085 nets, 0 nets with other pins cleared
   antenna: detailed route took 968 s
   antenna: round 1: antenna_gds: PASS, no item over the kit's antenna rules in 31 categories
   antenna: gates reported by round: 2 0; 1 diodes added
   antenna: the database of round 1 is written
   final: slow setup WNS 0.071 TNS 0.000 hold WNS 0.230 TNS 0.000
   final: fast setup WNS 2.241 TNS 0.000 hold WNS 0.037 TNS 0.000

Round 0's check found the two items of record :doc:`macro-diodes` and no other (Ant.b on
Metal2 and each layer above, worst 200.64 against 200). The round 0 line reads ``child process
exited abnormally`` where it should give the check's verdict: the stage prints the last line of
the check's output, and Tcl appends that line to the output of a command that exits with 1. The
items that followed were read correctly. The final picture is byte for byte the one of the
earlier build at c7f3171.

.. image:: strict-antenna-final.png
   :alt: the final layout of commit ec6e47f

The picture is the final stage's small view (``6_final_small.png``); the one new diode is not
visible at this scale.

Own checks
==========

No own check was run on this final layout. The strict antenna stage ran
``scripts/antenna_gds.sh`` (the own check ``antenna_gds``) on the GDS of its own database in each
round, as above; the final stage writes the GDS again from that database. A run of the check on
``6_final.gds`` was started beside the views and stopped before it ended, with no result.

Sign-off
========

``make signoff`` was not run on this layout. The stages took about six hours on this machine,
and the sign-off command's record run (about 70 minutes at this size) and the own checks (about
45 more) would not have ended before these records were written. So this layout is not signed
off, ``antenna_gds`` stays in ``signoff/pending`` with the figures of record
:doc:`macro-diodes`, and the integration notes and the hand-off set were not written for it. The
next step is ``make signoff`` and ``make handoff`` on this layout, which ``make`` rebuilds from
the committed files.
