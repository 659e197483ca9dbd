================================
Reset clears at the output ports
================================

The interface holds ``out{j}_valid`` and its sideband low from edge *A* + 2 of a core reset and
``in{i}_tready`` from the same edge, and the AXI4-Lite outputs from edge *A* + 2 of a lite reset.
Each of those outputs comes from a register that the synchronizer's last stage clears
asynchronously just after edge *A* + 1, so the clear must reach the pin before the neighbour's
setup window at *A* + 2. Sign-off times recovery and removal at the clear pins but no path through
a clear pin, since the timer leaves the RESET_B to Q arcs out, and no flow stage enables them.

The own check ``scripts/reset_clear_timing.sh`` (commits d5283db to 352ad41) times those paths.
It follows each synchronizer's tree from every register of ``u_core_reset`` and
``u_lite_reset`` through buffers and gates to the RESET_B pins that it reaches, enables the clear
arcs, and reports for every output whose register it clears (``scan_out`` aside, which the
tester reads only in shift mode, where the reset comes from its pin) the worst setup and hold
path from the synchronizer through the clear to the pin, in ``func`` and ``bist`` at both
corners, against the port's own output delay and uncertainty. A port without a timed path, a
reset that reaches no output register, or a negative slack fails it. Its case
``tests/cases/clear_timing_delayed.tcl`` puts four delay cells on the clear of ``out0_valid``.

Clock-tree stage of release 1.2
===============================

Release 1.2's ``4_cts.odb``, rebuilt from synthesis in a clean clone of commit f8bd68f
(parasitics estimated from placement)::

   mode  corner check  reset  ports  worst port    slack ns
   func  slow   setup  core      72  out7_src[0]     -3.437
   func  fast   setup  core      72  out7_src[0]     +0.434
   func  slow   setup  lite      41  axil_rdata[22]  +2.656
   func  fast   hold   lite      41  axil_rdata[6]   +0.719
   func  fast   hold   core      72  in0_tready      +1.268

``bist`` gave the same figures. The path to ``out7_valid`` shows where the time goes: the
synchronizer's clock arrives at 4.10 ns, its output at 4.49, the test mux (``nor2``, ``nand2b``,
``inv_2`` driving 0.23 pF) at 5.38, six buffers of the tree at RESET_B at 8.52, the register's Q at
9.37 and the pin, through two port buffers, at 10.71 ns, against 7.37 ns required. The register's
own data path to the pin has +0.87 ns of slack, so even a clear at the register's clock edge would
leave little room.

Final layout of release 1.2
===========================

.. image:: reset-clear-timing-release-1.2-final.png
   :alt: release 1.2's final layout as the rebuilt final stage drew it

The picture is the final stage's own small view of the rebuilt layout (``6_final_small.png``),
with the control column and its synchronizers at the west end and the egress pins along the
south edge, ``out7`` at the east end.

The same clone ran the routing, ECO and final stages (done at 22:05) and the check on
``6_final.odb`` with the final stage's extraction (``6_final_slow.spef``, ``6_final_fast.spef``;
sign-off's own extraction of this layout was not run this session). The stage read ``final: slow
setup WNS 0.241 TNS 0.000 hold WNS 0.219`` and ``fast ... hold WNS 0.062``, as in release 1.2's
record. The check, with its case, took 6 minutes::

   mode  corner check  reset  ports  failing  worst port      slack ns  clear pin ns  port ns
   func  slow   setup  core      72       72  out7_valid        -3.407         8.003   10.478
   func  fast   setup  core      72        0  out7_valid        +0.691         3.467    4.305
   func  slow   setup  lite      41        0  axil_rdata[21]    +2.232         6.721    8.713
   func  fast   hold   lite      41        0  axil_rdata[4]     +0.782         2.175    2.367
   func  fast   hold   core      72        0  in0_tready        +1.386         2.624    2.932
   design: FAIL, 144 clear paths to output ports miss their budget
   clear_timing_delayed: fails as expected: ... core reset to out0_valid slack -5.441 ns

``bist`` gave the same figures. Every one of the 72 ports that the core reset clears misses at the
slow corner: the egress ports by 1.0 to 3.4 ns, the TREADY outputs by 0.18 ns (``in0_tready``,
beside the synchronizer) to 1.21 ns (``in4_tready``). The lite reset's 41 AXI4-Lite outputs pass.

The head's RTL
==============

A clean clone of commit 352ad41 (revision 1 with the AXI4-Lite fix) ran ``make cts`` and ``make
route`` on 8 threads; the routing stage was stopped in detailed routing, unfinished, to leave
the machine to CI. At its clock-tree
stage the check gives, with parasitics estimated from placement::

   mode  corner check  reset  ports  failing  worst port      slack ns
   func  slow   setup  core      72       72  out0_valid        -3.853
   func  fast   setup  core      72        0  out0_valid        +0.204
   func  slow   setup  lite      41        0  axil_rdata[27]    +1.753
   func  fast   hold   lite      41        0  axil_awready      +0.721
   func  fast   hold   core      72        0  in5_tready        +1.736

``bist`` gave the same figures. The stage's own figures were close to release 1.2's at the same
stages: clock tree ``cts: slow setup WNS -0.023`` (release 1.2 +0.007) and ``fast hold WNS
-0.005`` before the shift mode's repair, and at global route after repair ``route: repaired slow
setup WNS -0.172 TNS -0.738`` (release 1.2 -0.136 and -0.886) with ``overflow 0 in 0 gcells``.

Mend
====

A second synchronizer stage beside each port's registers, sampling the one first stage, was
proposed and reviewed (*Shadbush-VOQ Design Review*, section Review of the reset clears at the
ports, R1 to R8). The review found that the clear would still miss at ``out7``, that no flow
stage would see the path, and that the copies could take a reset one edge apart after a late
resolution of the first stage, which would let an input accept a beat into logic in reset. The
change was not made, and the miss stands in ``signoff/pending`` with its figure. A mend must make
the clear paths visible to the flow's repairs and keep one second stage.
