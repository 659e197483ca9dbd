=========================
Synchronous port clear
=========================

The own check of the reset clears (run record *Reset clears at the output ports*) found every
port that the core reset cleared asynchronously too late for the neighbours' setup window at edge
*A* + 2, by up to 3.407 ns at ``out7_valid`` on release 1.2's layout. The tree from the one
synchronizer at the west end takes about 4 ns to the east end, and no flow stage or sign-off
check sees the path.

Commits 9c34762 and aab8992 take the asynchronous clear off the port registers. The
synchronizer's output clears ``out{j}_valid``, its sideband and TREADY synchronously, and closes
the egress data clock gates, while a hold stage clears the rest of the core one edge later
(specification, Resets). The ports then fall just after *A* + 2, on their ordinary clock-to-output
paths, and the logic behind them enters reset only after they have closed. The change was
reviewed before its layout (*Shadbush-VOQ Design Review*, section Review of the synchronous port
clear); aab8992 carries the fixes of S1, S2 and S4. The testbench follows the new edges
(commit 810aeb7) and fails on the RTL before the change.

The layout of commit aab8992 was built from synthesis by ``make final views`` in a clean clone,
on 8 threads, from 23:44 to 03:54.

.. image:: synchronous-port-clear-final.png
   :alt: the final layout of commit aab8992

The picture is the final stage's small view (``6_final_small.png``): the macro columns along the
north edge, the crossbar band in the south and the control column, with both synchronizers and
the hold stage, at the west end.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - stage
     - this layout (aab8992)
     - release 1.2 rebuilt (f8bd68f)
     - the head before the change (352ad41)
   * - synthesis, cells with ABC buffers
     - 135,912
     - 135,350
     - not read
   * - placement, slow setup (estimated)
     - +0.015 ns
     - not read
     - not read
   * - clock tree, slow setup / fast hold
     - -0.019 / +0.028 ns
     - +0.007 / +0.027 ns
     - -0.023 / -0.005 ns
   * - global route after repair, slow setup, TNS
     - -0.169 ns, -0.712 ns, overflow 0
     - -0.136 ns, -0.886 ns
     - -0.172 ns, -0.738 ns, overflow 0
   * - detailed route, slow setup / fast hold
     - -0.063 / -0.120 ns
     - +0.007 / -0.208 ns
     - not routed
   * - ECO, round 1 extracted, slow setup / fast hold
     - +0.091 / +0.036 ns, port-register spread 111 ps (``clk``), 137 ps (``lite_clk``)
     - -0.081 / +0.055 ns, 147 ps, 134 ps (a second round followed)
     - not routed
   * - final, slow setup / fast hold (flow's extraction)
     - +0.091 / +0.036 ns
     - +0.241 / +0.062 ns
     - not routed

The placement gave the 72 port registers' D pins at least +0.645 ns (``in5_tready``), so the gate
that the clear adds there costs no closure (design review S3). In the shift mode the clock-tree
stage's hold repair found the synchronizer's first stage the worst endpoint from ``rst_n``, as
before the change (``u_core_reset.u_sync.stage1/D -0.13 (VIOLATED)``, then ``0.12 (MET)``), so no
port register needed a hold buffer from ``rst_n`` (S6). The ECO stage met setup, hold and the
port-register spread in its first round (``eco: round 1 is the stage's database (setup 0.091
ns)``), after three antenna rounds, the last of which left two nets over the rule.

Reset clears
============

The own check on ``6_final.odb`` with the final stage's extraction, its case included (6
minutes)::

   reset_clear_timing: mode func, core reset reaches the registers behind 108 output ports at a
     data pin, every path timed (worst slow setup 1.121 ns to the register behind out7_src[2],
     judged by sign-off)
   reset_clear_timing: mode func, core reset clears no register behind an output port
   mode  corner check  reset  ports   failing worst port          slack ns   port ns
   func  slow  setup  lite      41         0 axil_rdata[21]         1.282     9.559
   func  fast  hold   lite      41         0 axil_rvalid            0.355     1.901
   reset_clear_timing: design PASS, every clear path to an output port meets its budget
   clear_timing_delayed: fails as expected: ... core reset to out7_valid slack -7.386 ns

``bist`` gave the same figures. The 108 ports are the 72 core port registers and the AXI4-Lite
read and write responses, whose registers read the core's reset as data for SLVERR. The row
``reset_clear_timing`` leaves ``signoff/pending``.

Sign-off, in parts
==================

The whole sign-off was not run on this layout. Parts of it ran from the clone at 810aeb7 (which
changes no flow input), each in a folder of its own:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - ``--only timing`` (13 minutes, 8 jobs)
     - ``PASS slack 63 of 63``, ``PASS clocks 24 of 24``, ``PASS corners``, ``parasitics``,
       ``sdc``, ``constrained``, ``exceptions``; ``FAIL electrical 25 of 28``: ``2 pins over;
       worst g_input[0].u_buffer.u_bank1.u_macro/A_BIST_DIN[30] 0.5983 ns (at most 0.5952)`` in
       each mode at the slow corner. Figures ``setup_slack_ns=0.09055 hold_slack_ns=0.035855``.
   * - ``--only crossings,structure,size`` (4 jobs)
     - ``PASS crossings 6 of 6``, ``PASS structure 7 of 7``, ``PASS size 2 of 2``
       (``synth_cells=1.359e+05``)
   * - ``--only equiv,rtl`` (4 jobs)
     - ``PASS equiv 6 of 6``, ``PASS rtl 6 of 6``
   * - ``--only gatesim`` (6 jobs), testbench of 810aeb7
     - ``FAIL gatesim 0 of 24``: every run on both netlists ``fails from seed1, seed2, seed3, ones:
       BENCH FAIL at edge 1: output 0: valid fell after word 0 of a cell``. The port registers have
       no asynchronous clear, so from a random start ``out0_valid`` is high before the first reset
       acts, and the egress model's pin tracker judged it from time 0.
   * - ``--only gatesim`` (8 jobs), the tracker started at the first core reset
     - ``PASS gatesim 24 of 24`` (every run from seed1, seed2, seed3 and ones on both netlists)
   * - ``--only placement,macros,grid,routing,antenna`` (6 jobs)
     - ``PASS placement 3 of 3``, ``PASS grid 7 of 7``, ``PASS macros 7 of 7``; ``FAIL antenna
       0 of 1``: ``2 nets break an antenna rule: g_input[0].u_ingress.beat_data[13] on Metal2 ...
       (ratio 210.48, at most 200.00), net52199 on Metal2 at
       g_input[0].u_buffer.u_bank1.u_macro/A_BIST_REN (ratio 399.19, at most 200.00)``;
       ``PASS routing 6 of 6`` (640 s)

Own checks on the final layout, run by hand and not through ``make signoff``:

- ``scan_shift.sh --self-test``: ``6_final: 2330 cycles, 0 of 16 chains fail``, its three cases
  failing as expected (``scan_shift: 4 passed, 0 failed``).
- ``reset_four_state.sh --self-test``: ``256 cycles checked, 0 unknown values`` on the RTL and
  on the final netlist, its case failing as expected (``reset_four_state: 3 passed, 0 failed``).
- ``port_register_clock.sh`` with sign-off's parasitics: ``design PASS, slow-corner
  port-register skew 137 ps, within 150 ps`` (``clk`` 111 ps from 3.454 to 3.565 ns,
  ``lite_clk`` 137 ps from 3.578 to 3.716 ns); utilization 43.4% of the core less macros.
- ``reset_clear_timing.sh``: above.
- Not run on the final layout: ``current_density.py`` (it reads sign-off's IR run, which was not
  made), the floorplan rules and the spare-cell check (both pass on the placed database in CI).

What is left
============

Sign-off's ``power``, ``ir``, ``drc``, ``lvs``, ``rebuilt``, ``faults`` and ``record``, and the
release run, were not run on this layout, nor ``make signoff`` with its summary. Two faults of the layout want a
scripted ECO on the routed database before them: the two nets over the antenna rule, which the ECO
stage's third antenna round repaired and routed again without checking once more, and the slew
at two macro BIST inputs of ``g_input[0]`` bank 1, 3 ps over the SDC's limit, which the ECO's
extraction had already reported (``eco: round 1 extracted 2 slew and 0 load violations``).
Both misses stand in ``signoff/pending`` with these figures.

The closing ECO stage mended both on this layout, which then passed sign-off as release 1.4
(run record *Closing ECO*).
