===============================
Shadbush-VOQ Integration Notes
===============================

``shadbush_voq`` is placed as one hard block between the eight link-layer blocks to the north
and the eight egress reassembly blocks to the south. Its core is 4:1 with the long edges
east-west. The plan's cell area gave a die of about 4,404 um by 1,111 um and a slot pitch of
535.68 um. The synthesized area (1.008 mm\ :sup:`2` of standard cells) fixed the outline that is
built, 4,581.12 um by 1,164.24 um with a slot pitch of 557.76 um (see *Shadbush-VOQ
Specification*, section Floorplan). Ports, budgets and protocols are given in *Shadbush-VOQ
Interface*.

This is revision 2 of the notes. Its figures and tables are those of release 1.4's final layout:
the RTL of revision 1 (section Revision 1) with the mends of the AXI4-Lite slave at a lite reset
and of the core reset's clear at the output ports, laid out from synthesis at commit ffbc446 (run
record *Closing ECO*). **Release 1.4 is not signed off and must not be taped out.** It passed the
sign-off command's runs, but its GDS breaks the kit's antenna rule, counted in its strict form, at
six macro inputs on Metal3 (ratios 221 to 249 against 200), which that command does not read. No
layout of this RTL is signed off yet. Its pins, their order, the outline, the layers, the supply
pads, the clocks and the port budgets are fixed by the specification and the interface, and the
tables that come from the layout (wire by layer, pad currents, clock arrival and port slack) will
change with the next layout. The tables of outline, pins,
layers, supply pads, clock arrival and port timing are written by
``scripts/integration_tables.py`` (with ``scripts/integration_tables.tcl`` for the timing) from
the final database and the sign-off run of the same layout. ``make handoff`` writes them again
for each run, and its manifest says whether this document still holds them.

.. table:: Outline

   ==== ==================== ====================== ============
   area width by height (um) lower left corner (um) mm\ :sup:`2`
   ==== ==================== ====================== ============
   die  4,581.12 by 1,164.24 (0.00, 0.00)           5.334
   core 4,560.96 by 1,141.56 (10.08, 11.34)         5.207
   ==== ==================== ====================== ============

Revision 1
==========

Revision 1 adds the register OUTPUT_DISABLE at 0x014 and the revision field in bits 19:16 of
CONFIG, which reads 1 (0 on release 1.2). Bit *j* of OUTPUT_DISABLE set drops, at every
input, each packet whose first beat carries ``tdest`` *j*, as a disabled port drops it, and
counts it in that input's DROP_COUNT; the register and its timing are given in *Shadbush-VOQ
Interface*, section Register map. Firmware writes OUTPUT_DISABLE before PORT_ENABLE after a
``lite_clk`` reset.

Release 1.3 made the change in metal alone on release 1.2's layout (run record *Release 1.3*);
release 1.4 carries it in its RTL and lays it out with the rest, so its pins, their order and
the outline are release 1.2's and its placement is new.

Each input's ``beat_enable`` register depends on its ``tdest`` pins, so it is a port register of
those pins and counts in the clock arrival table below.

Pins and edges
==============

Ingress port *i* stands on the north edge above the logic column of slot *i*, and egress port
*j* on the south edge under slot *j*, both in port order from west to east, so that each
neighbour connects straight down or up to its port. The AXI4-Lite slave, the clocks, the resets
and the test pins are on the west edge, and no pin is placed on the east edge. Within a port the
pins follow the order of the port tables in *Shadbush-VOQ Interface*, lowest bit westmost, and
on the west edge the groups of the table run from north to south. Positions are pin centres, as
*x* on the north and south edges and as *y* on the west edge, from the die's lower left corner.
The LEF abstract gives every pin's shape.

.. table:: Signal pins

   ========================== ===== ====== ==== ========== ========= ================
   interface                  edge  layer  pins first (um) last (um) usual pitch (um)
   ========================== ===== ====== ==== ========== ========= ================
   ``in0_*``                  north Metal4 42   243.36     532.32    7.20
   ``in1_*``                  north Metal4 42   801.12     1,090.08  7.20
   ``in2_*``                  north Metal4 42   1,358.88   1,647.84  7.20
   ``in3_*``                  north Metal4 42   1,916.64   2,205.60  7.20
   ``in4_*``                  north Metal4 42   2,474.40   2,763.36  7.20
   ``in5_*``                  north Metal4 42   3,032.16   3,321.12  7.20
   ``in6_*``                  north Metal4 42   3,589.92   3,878.88  7.20
   ``in7_*``                  north Metal4 42   4,147.68   4,436.64  7.20
   ``out0_*``                 south Metal4 73   122.88     652.80    7.20
   ``out1_*``                 south Metal4 73   680.64     1,210.56  7.20
   ``out2_*``                 south Metal4 73   1,238.40   1,768.32  7.20
   ``out3_*``                 south Metal4 73   1,796.16   2,326.08  7.20
   ``out4_*``                 south Metal4 73   2,353.92   2,883.84  7.20
   ``out5_*``                 south Metal4 73   2,911.68   3,441.60  7.20
   ``out6_*``                 south Metal4 73   3,469.44   3,999.36  7.20
   ``out7_*``                 south Metal4 73   4,027.20   4,557.12  7.20
   AXI4-Lite read address     west  Metal3 13   790.44     830.76    3.36
   AXI4-Lite write            west  Metal3 56   602.28     787.08    3.36
   ``rst_n``                  west  Metal3 1    598.92     598.92
   ``lite_rst_n``             west  Metal3 1    595.56     595.56
   ``lite_clk``               west  Metal3 1    592.20     592.20
   ``clk``                    west  Metal3 1    582.12     582.12
   AXI4-Lite read data        west  Metal3 37   451.08     572.04    3.36
   ``test_mode``, ``scan_en`` west  Metal3 2    444.36     447.72    3.36
   ``scan_in``                west  Metal3 16   390.60     441.00    3.36
   ``scan_out``               west  Metal3 16   336.84     387.24    3.36
   ========================== ===== ====== ==== ========== ========= ================

Layers
======

Signals inside the block are routed on Metal2 to Metal5. The grid uses Metal1 followpins, Metal5
and TopMetal1, and the LEF abstract obstructs Metal1 to TopMetal1 over the block, so the chip
must route nothing on those layers over it. TopMetal2 is left whole to the chip, for its supply
straps and for any routing that crosses the block.

.. table:: Layers

   ========= ================ ===========
   layer     signal wire (mm) supply grid
   ========= ================ ===========
   Metal1    none             VDD, VSS
   Metal2    1,849            none
   Metal3    3,201            none
   Metal4    1,469            none
   Metal5    1,637            VDD, VSS
   TopMetal1 none             VDD, VSS
   TopMetal2 none             none
   ========= ================ ===========

Supply
======

The block's only supply pins are twelve TopMetal1 pads, 20 um by 20 um, on its centerline (*y* =
*H* / 2), at *x* = (*k* + 0.5) *W* / 12 for *k* = 0 to 11, where *W* and *H* are the die's width
and height. VDD is at even *k* and VSS at odd *k*. At the planned outline the pads were 367.0 um
apart, from *x* = 183.5 um to *x* = 4,220.5 um, and on the built outline they are 381.76 um
apart. The chip's TopMetal2 straps cross the block north-south, one over each pad, and drop onto
it through TopVia2. Each pad must be fed by a strap of its own net.

The peak workload draws 174.8 mW on the final netlist of release 1.4 (sign-off power check,
activity of the workload run, typical corner at 1.2 V). The pad currents below are at 1.25 times
that power, 218.6 mW, from the sign-off IR run's currents scaled by the ratio of the powers. In
the IR run the six pads of each rail carry 145.7 mA, which is the run's 175.0 mW at 1.2 V, and at
1.25 times the workload's power each rail carries 182.0 mA. The VSS pad at *k* = 7 and the VDD
pad at *k* = 6 carry the most, above the plan's estimate of 31.3 mA for the busiest pad, which
assumed 130 mW for the workload.

.. table:: Supply pads

   === === ======== ======== ========= ========= ===============================================
   *k* net *x* (um) *y* (um) size (um) layer     current at 1.25 times the workload's power (mA)
   === === ======== ======== ========= ========= ===============================================
   0   VDD 190.88   582.12   20 by 20  TopMetal1 19.1
   1   VSS 572.64   582.12   20 by 20  TopMetal1 33.1
   2   VDD 954.40   582.12   20 by 20  TopMetal1 29.4
   3   VSS 1,336.16 582.12   20 by 20  TopMetal1 32.0
   4   VDD 1,717.92 582.12   20 by 20  TopMetal1 33.5
   5   VSS 2,099.68 582.12   20 by 20  TopMetal1 34.2
   6   VDD 2,481.44 582.12   20 by 20  TopMetal1 36.1
   7   VSS 2,863.20 582.12   20 by 20  TopMetal1 36.9
   8   VDD 3,244.96 582.12   20 by 20  TopMetal1 33.2
   9   VSS 3,626.72 582.12   20 by 20  TopMetal1 29.4
   10  VDD 4,008.48 582.12   20 by 20  TopMetal1 30.6
   11  VSS 4,390.24 582.12   20 by 20  TopMetal1 16.3
   === === ======== ======== ========= ========= ===============================================

At the same 1.25 times the workload's power, as ``scripts/current_density.py`` scales the
sign-off IR run to the slow corner's 1.08 V, the static drop from the pads inward is 6.42 mV on
VDD and 6.46 mV on VSS (0.59% and 0.60% of 1.08 V, against the specification's 2%). In the IR
run the worst points are the fillers ``FILLER_7_4374`` at (2,110.08, 37.80) um on VDD and
``FILLER_3_5259`` at (2,534.64, 26.46) um on VSS, both at the south edge. The highest current
density on a grid strap is 38.7% of the technology LEF's DC limit, on a VSS Metal1 rail at
(2,721.05, 336.42) um, and on a via 11.7%, on a VSS Via4 at (2,901.55, 571.83) um, against the
specification's 70%. The block's Metal5 straps reach 24.7% beside the VDD pad at *k* = 6.
The drop along the chip's straps down to the pads adds to the block's own and must be budgeted
at chip level.

Clocks
======

``clk`` enters at the middle of the west edge, on the block's centerline, with ``lite_clk`` just
north of it. ``clk`` runs at 140 MHz. ``lite_clk`` is ``clk`` divided by two from the same
source, and its rising edge must arrive at the block's pin within 200 ps of every other rising
edge of ``clk`` at its own pin, either one first, at both corners (*Shadbush-VOQ Interface*,
section Clocks and timing). Every mode's constraints hold the block to that window, as 200 ps
of uncertainty between the two clocks on top of each clock's own (400 ps for setup and 250 ps
for hold in all). The block times every path between the two as synchronous, with one
``clk`` period from a register of one clock to the next edge of the other and no synchronizer,
and its ``lite_clk`` tree is balanced to the core tree at the registers where the domains meet.
A lag of ``lite_clk`` behind ``clk`` at the pins takes hold from the paths into the ``lite_clk``
registers and setup from the paths into the ``clk`` registers, and a lead does the reverse. The
last two rows of the port timing table, whose slack is after the 200 ps window, therefore
bound the skew that the chip may leave between the two pins. On this layout they allow
``lite_clk`` 236 ps of lag (200 ps and the +0.036 ns hold of the paths into the ``lite_clk``
registers at the fast corner; setup of the paths into the ``clk`` registers leaves 531 ps at the
slow corner) and 407 ps of lead (200 ps and the +0.207 ns hold of the paths into the ``clk``
registers at the fast corner; setup the other way leaves 1,933 ps), so the 200 ps window holds
either way at both corners. In shift mode the tester drives both
clock pins in phase at 20 MHz.

The port budgets count from the mean clock arrival at the block's port registers, the first
register behind each input and the last ahead of each output. The chip's clock tree must
therefore clock each neighbour's registers that face the block that long after the edge at the
block's own clock pin, at every corner. The table gives the arrivals in the ``func`` mode, as
``scripts/port_register_clock.sh`` reads them with the sign-off run's extraction. The ``shift``
and ``bist`` modes read the same arrivals.

.. table:: Clock arrival at the port registers

   ============ ====== ========= ============= ========= =========== ===========
   clock        corner registers earliest (ns) mean (ns) latest (ns) spread (ps)
   ============ ====== ========= ============= ========= =========== ===========
   ``clk``      slow   953       3.454         3.523     3.565       111
   ``clk``      fast   953       1.501         1.539     1.565       64
   ``lite_clk`` slow   104       3.578         3.638     3.716       137
   ``lite_clk`` fast   104       1.519         1.554     1.583       64
   ============ ====== ========= ============= ========= =========== ===========

The spread is 111 ps for ``clk`` and 137 ps for ``lite_clk``, within the specification's 150 ps,
with the sign-off extraction. The tree stage balances those registers on estimated clock wires,
which the routed wires reach earlier at some taps (240 ps for ``clk`` and 171 ps for
``lite_clk`` on the routed extraction of release 1.4 before its ECO stage); the ECO stage then
puts delay buffers ahead of the clock pins of the earliest port registers (723 on release 1.4)
and routes only the nets it changes. The closing stage after it changed one clock leaf net and
left the arrivals as the ECO stage left them. The Liberty models carry the earliest and the
latest arrival over every register of each clock, not the mean at the port registers, so the
chip's tree is matched to the table above.

Port budgets
============

The budgets of every interface are those of *Shadbush-VOQ Interface*, section Ports, measured
from the mean arrival above. The table gives the worst slack against them on the final layout,
from one timing session per corner with the sign-off run's extraction and the ``func``
constraints. Those constraints drive every input through a ``sg13g2_buf_4`` and load every
output with 10 fF. Hold is checked with minimum input and output delays of zero. At an input the
neighbour's clock-to-output delay and wire add to the slack shown, and at an output the wire
adds to it while the neighbour's hold time is taken from it. The scan rows hold the tester's strobe at 40% of
the functional period.

.. table:: Port timing

   ================================= ===== ================== ================ =============== =============== ============================== ====================================
   interface                         ports budget (ns)        setup, slow (ns) hold, slow (ns) hold, fast (ns) worst setup at                 worst fast hold at
   ================================= ===== ================== ================ =============== =============== ============================== ====================================
   ingress data, ``in{i}_t*``        328   input delay 3.200  +0.327           +0.324          +0.050          ``in6_tdest[1]``               ``in6_tdest[2]``
   ``in{i}_tready``                  8     output delay 2.900 +3.123           +0.567          +0.209          ``in5_tready``                 ``in4_tready``
   egress data, ``out{j}_*``         576   output delay 3.600 +0.443           +0.541          +0.188          ``out0_data[58]``              ``out3_data[34]``
   ``out{j}_credit``                 8     input delay 2.900  +1.684           +0.355          +0.114          ``out5_credit``                ``out2_credit``
   AXI4-Lite inputs                  65    input delay 7.100  +2.073           +0.455          +0.158          ``axil_wvalid``                ``axil_wstrb[0]``
   AXI4-Lite outputs                 41    output delay 7.100 +4.285           +0.470          +0.159          ``axil_rdata[21]``             ``axil_awready``
   ``rst_n``                         1     max delay 7.142    +6.046           not timed       not timed       ``rst_n``
   ``lite_rst_n``                    1     max delay 14.284   +13.175          not timed       not timed       ``lite_rst_n``
   ``scan_in``                       16    input delay 2.857  +1.197           +0.477          +0.117          ``scan_in[15]``                ``scan_in[6]``
   ``scan_out``                      16    output delay 2.857 +1.394           +0.989          +0.327          ``scan_out[14]``               ``scan_out[1]``
   ``clk`` to ``lite_clk`` registers       next edge, 7.142   +1.733           +0.478          +0.036          ``u_csr.bist_request``         ``u_csr.axil_rdata[15]``
   ``lite_clk`` to ``clk`` registers       next edge, 7.142   +0.331           +1.037          +0.207          ``u_mbist_ctrl.wait_count[1]`` ``g_input[1].u_ingress.beat_enable``
   ================================= ===== ================== ================ =============== =============== ============================== ====================================

Resets
======

``rst_n`` must be asserted together with the resets of the link-layer and egress neighbours, so
that packets are not cut on one side only and credits start from a known state. The block's
credit counters start at zero, and each egress neighbour advertises its free cell buffers after
its own reset, one ``out{j}_credit`` pulse per buffer.

The block's credit counters stay in reset until three ``clk`` edges after ``rst_n`` rises, and a
fourth when the rise falls in the synchronizer's setup window, and they count a pulse one edge
after it is sampled. A credit pulse sampled at the first two edges after the rise (three when
late) is lost, and the neighbour never repeats it. The egress neighbours' resets must therefore
be released at least 4 ``clk`` cycles after ``rst_n`` rises, so that no credit pulse is sampled
before the fourth rising edge of ``clk`` after ``rst_n`` rises. The link-layer neighbours may
leave reset with ``rst_n`` or later, because every TREADY stays low until the core has left
reset (*Shadbush-VOQ Interface*, section Resets).

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``lite_rst_n`` for at least 4
``lite_clk`` cycles, with both clocks running and ``test_mode`` low. Either may be applied
alone, and the two may be released in either order. A core reset alone loses the cells in
flight, can cut packets at both sides and can lose credits, but never overruns a neighbour. A
lite reset alone disables every input and corrupts nothing in flight.

At a core reset, ``out{j}_valid``, its sideband and ``in{i}_tready`` fall just after edge
*A* + 2 through their registers' synchronous clear, and rise again only from a ``clk`` edge, so the
neighbours see them change on the block's ordinary clock-to-output paths, which the Liberty
views carry. The AXI4-Lite outputs fall at a lite reset through their registers' asynchronous
clear, whose arcs the views leave out. The block's own check of that clear times it on the final
layout against the AXI4-Lite budget: on release 1.4 it meets by 1.34 ns (setup, slow corner)
and 0.36 ns (hold, fast corner), with the sign-off run's extraction (run record *Closing ECO*).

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

The chip's test controller drives the scan pins, the resets and both clocks in the ``shift``
mode. It holds ``test_mode`` high, which bypasses both reset synchronizers and the core's hold
stage so that ``rst_n`` and ``lite_rst_n`` act on their domains directly (the core's port
registers take ``rst_n`` at a ``clk`` edge), and ``scan_en`` high, which selects the scan input
of every flip-flop and opens every clock gate. Both clocks run in phase at 20 MHz, within the
same 200 ps window as in operation, every input and output other than the clocks, ``test_mode``
and ``scan_en`` is constrained at 20 ns against the 50 ns cycle, and the tester strobes at 40% of
the cycle. The 16 chains run from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan chains of release 1.4
   :header-rows: 1
   :widths: 25 25 50

   * - chains
     - clock
     - flip-flops
   * - 0
     - ``lite_clk``
     - 107, the eight bits of OUTPUT_DISABLE among them
   * - 1, 4, 8 and 12
     - ``clk``
     - 765 each
   * - the other eleven
     - ``clk``
     - 766 each

A flush of all 16 chains, 2,330 shift cycles, passes on the final netlist of release 1.4
(``scripts/scan_shift.sh``); the 216 unused spare flip-flops stand outside the chains. Sign-off
times the ``func``, ``shift`` and ``bist`` modes. A capture cycle with ``test_mode`` high and
``scan_en`` low is not timed as a mode of its own, and no test patterns are delivered with the
block.

The memory test of the 16 macros runs in the ``bist`` mode, which is functional clocking with
``test_mode`` and ``scan_en`` low. The controller first disables every input in PORT_ENABLE and
lets the queues drain, then writes 1 to bit 0 of BIST_CONTROL (0x00C). The write completes with
OKAY when the test starts and with SLVERR, and no effect, while the block is not idle.
BIST_STATUS (0x010) reads busy for 2,577 ``clk`` cycles and then done, with pass set when no
macro failed and bit 16 + 2\ *i* + *b* set for a fault in bank *b* of input *i*. The registers,
the idle rule and the timing are given in *Shadbush-VOQ Interface*, section Memory test. The
march over all 16 macros passes on the final netlist of release 1.4 in the sign-off run's
gate-level simulation.

Hand-off set
============

``make handoff`` writes the set into ``build/handoff`` from the final database, its views and
the sign-off run of the same layout, and runs the whole sign-off first when that run's report
is missing or older than the database. It stops when the sign-off run read another database or when a file
is missing or empty. Its ``manifest.txt`` lists every file with the commit and the run that made
it, gives the sign-off verdict, and quotes the exit-criteria lines of the final netlist with
their logs: the peak workload's throughput (100.0% on release 1.4), the uncontended latency (9
cycles), the march test and the scan flush.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``shadbush_voq.gds``
     - the final layout, with the kit's cell and macro layouts merged in
   * - ``shadbush_voq.lef``
     - outline, pins, the twelve supply pads on TopMetal1, and obstructions of Metal1 to
       TopMetal1
   * - ``shadbush_voq.v``
     - the final netlist, without supply connections
   * - ``shadbush_voq_slow.lib``, ``shadbush_voq_fast.lib``
     - timing models of the ``func`` mode at the slow and the fast corner, each written in a
       session with only its own corner loaded, from the flow's own extraction of that corner
       and without the driving cell of the constraints
   * - ``shadbush_voq_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the sign-off run's extraction at each corner
   * - ``shadbush_voq_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - the constraints of each mode as the timing tool read them, with every reference resolved
   * - ``reports/grid_*.log``, ``reports/ir_*.log``
     - the sign-off run's grid connectivity and static IR reports of each rail, at the
       workload's power
   * - ``reports/current_density.txt``
     - current density of every grid layer and the worst IR drop of each rail at 1.25 times the
       workload's power, naming the worst strap, via and drop location
   * - ``reports/integration_tables.rst``
     - the tables of this document for the run

The SDC's port delays refer to the clock pins of registers inside the block, and its case
analysis and load limits to the macros' pins. It applies to the block's netlist with its SPEF,
not to the Liberty models. The fast model takes the macro's -55 C view, because the kit has no
-40 C view of the macro.
