===============================
Shadbush-VOQ Integration Notes
===============================

``shadbush_voq`` is placed as one hard block between the eight link-layer blocks to the north
and the eight egress reassembly blocks to the south. Its core is about 4:1 with the long edges
east-west. At the planned cell area the die is about 4,404 um by 1,111 um. The synthesized area
(1.008 mm2 of standard cells) gives the outline that the flow builds, 4,581.12 um by 1,164.24 um
at 48% utilization (see *Shadbush-VOQ Specification*, section Floorplan). Ports, budgets and
protocols are given in *Shadbush-VOQ Interface*.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - edge
     - layer
     - pins
   * - north
     - Metal4
     - ``in0_*`` to ``in7_*``, 42 pins each, port *i* above slot *i*, in port order from west to
       east, so each link-layer block connects straight down to its port
   * - south
     - Metal4
     - ``out0_*`` to ``out7_*``, 73 pins each, port *j* under slot *j*, in port order from west
       to east, so each egress block connects straight up to its port
   * - west
     - Metal3
     - ``clk`` at the middle, then packed at 3.36 um pitch: ``lite_clk``, ``lite_rst_n``,
       ``rst_n``, the write channels, ``axil_araddr`` and ``axil_arvalid`` to the north, the
       rest of the read channel, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` to the
       south
   * - east
     -
     - none

Within a port on the north and south edges the pins follow the order of the port tables in
*Shadbush-VOQ Interface*, lowest bit westmost. The slot pitch is 557.76 um on the built outline
(535.68 um at the planned one), so port *i* is centred near *x* = 108.96 + 557.76 (*i* + 0.5) um
from the die's west edge. The LEF view gives the exact pin positions.

Layers
======

Signals inside the block use Metal2 to Metal5. The block's grid uses Metal1 followpins, Metal5
and TopMetal1, so the chip must route nothing on Metal1 to TopMetal1 over the block. TopMetal2 is
left whole to the chip, for its supply straps and for any routing that crosses the block.

Supply
======

The block's only supply pins are twelve TopMetal1 pads, 20 um by 20 um, on its centerline
(*y* = *H* / 2), at *x* = (*k* + 0.5) *W* / 12 for *k* = 0 to 11, where *W* and *H* are the die's
width and height. VDD is at even *k* and VSS at odd *k*. On the built outline the pads are
381.76 um apart, from *x* = 190.88 um (VDD) to *x* = 4,390.24 um (VSS), and at the planned one
367.0 um apart, from *x* = 183.5 um to *x* = 4,220.5 um. The chip's TopMetal2 straps cross the block
north-south, one over each pad, and drop onto it through TopVia2. Each pad must be fed by a strap
of its own net.

At 1.25 times the peak workload's power the busiest tap carries about 31 mA and the inner taps
about 25 mA (*Shadbush-VOQ Specification*, section Power grid). The block's static drop limit
(1.6% per rail at the workload's power, 2% at 1.25 times it) is measured from its pads inward.
The drop along the chip's straps down to the pads adds to it and must be budgeted at chip level.

Clocks
======

``clk`` runs at 140 MHz. ``lite_clk`` is ``clk`` divided by two from the same source, and its
rising edge must arrive aligned with every other rising edge of ``clk`` at the block's pins. The
block times every path between the two as synchronous, with no synchronizer, and balances its
``lite_clk`` tree to the core tree's insertion delay. In shift mode the tester drives both clock
pins in phase at 20 MHz.

The port budgets count from the mean clock arrival at the block's port registers. The block's
Liberty model gives the insertion delay that the chip's clock tree must match at the neighbours'
registers.

Resets
======

``rst_n`` must be asserted together with the resets of the link-layer and egress neighbours, so
that packets are not cut on one side only and credits start from a known state. The block's
credit counters start at zero, and each egress neighbour advertises its free cell buffers after
its own reset, one ``out{j}_credit`` pulse per buffer.

The block keeps its core in reset for two ``clk`` edges after ``rst_n`` rises, and a third when
the rise falls in the synchronizer's setup window. A credit pulse sampled before the core leaves
reset is lost, and the neighbour never repeats it. The egress neighbours' resets must therefore
be released at least 4 ``clk`` cycles after ``rst_n`` rises, so that no credit pulse is sampled
before the fourth rising edge of ``clk`` after ``rst_n`` rises.

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``lite_rst_n`` for at least 4
``lite_clk`` cycles, with both clocks running. Either may be applied alone. A core reset alone
loses the cells in flight, can cut packets at both sides and can lose credits, but never
overruns a neighbour. A lite reset alone disables every input and corrupts nothing in flight.

Credit advertisement
====================

A neighbour may hold at most 15 cell buffers, because each output counts at most 15 credits.
Each pulse lasts one ``clk`` cycle, and a level held high for *n* cycles returns *n* credits. An
output runs at its full rate of one cell per 8 cycles when its neighbour holds at least four
buffers and returns each credit within 8 cycles of receiving the cell's last word. The
starvation bound of the specification assumes that rate. A slower neighbour is served at its own
pace.

Test
====

The chip's test controller drives ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]`` (16 chains, one of them on ``lite_clk``), and both clocks in phase in shift
mode. The memory test of the 16 macros is started and read through the AXI4-Lite registers
BIST_CONTROL and BIST_STATUS.

Hand-off views
==============

``make views`` writes the views from the final layout into the flow's ``handoff`` folder, beside
the final GDS, netlist and SPEF (``6_final.gds``, ``6_final.v`` and ``6_final.spef``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``shadbush_voq.lef``
     - outline, pins, the twelve supply pads on TopMetal1, and obstructions of Metal1 to
       TopMetal1
   * - ``shadbush_voq_slow.lib``, ``shadbush_voq_fast.lib``
     - timing models of the ``func`` mode at the slow and fast corner, each written with only
       its own corner loaded, with the clock insertion delay on ``clk`` and ``lite_clk``
   * - ``shadbush_voq.sdc``
     - the ``func`` constraints as the timing tool read them, with every reference resolved

The SDC's port delays refer to the clock pins of registers inside the block, and its case
analysis and load limits to the macros' pins. It applies to the block's netlist with its SPEF,
not to the Liberty models. The constraints of the ``shift`` and ``bist`` modes are in the
repository's ``constraints`` folder.
