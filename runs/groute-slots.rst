=================================================
Global route: detours across the macro pairs
=================================================

The first full pass met setup after placement (+0.008 ns) and missed it by 2.975 ns once routed
and extracted, on single weak drivers whose nets were routed up to 3.8 times their bounding box.
These runs measured where the routes detour and tried placement and floorplan changes against
it. All ran on 4 threads in scratch folders from the scripts of commit a0cbc73 (the stages up to routing as at the first full pass) and the grid
database of the first full pass. Each run placed with ``flow/scripts/place.tcl`` (changed where
stated) and routed globally with the settings of ``flow/scripts/route.tcl`` (Metal2 to Metal5 at
0.5, 0.2, 0.1 and 0.05, 30 congestion iterations) on the placed database, without a clock tree.
Setup is at the slow corner on global-route parasitics with ideal clocks, so it reads better
than the first pass (-2.841 ns with its tree). Detailed routing was not run.

Where the detours are
=====================

A net of two or three pins routed without a detour is as long as its bounding box (HPWL). In
the routed database of the first pass, 235 of the 10,385 such nets with an HPWL of 50 um or
more are 1.5 times that long or longer, and 102 of them twice. The table sorts them by where
their pins lie.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pins
     - nets
     - 1.5 times HPWL or more
     - excess length (mm)
   * - one logic column
     - 3,906
     - 7
     - 11.7
   * - band and one logic column
     - 1,618
     - 26
     - 44.2
   * - band only
     - 4,350
     - 23
     - 49.6
   * - logic columns of two slots, or control column and a slot
     - 511
     - 179
     - 156.1

Nets between two logic columns make up 5% of these nets and 60% of their excess length. They
cross a macro pair, where only Metal5 runs east-west. The global router takes very few of them
over the macros: its guides cross each pair over the macros on Metal5 for 31 to 38 nets (93 at
the slot 3/4 pair, with overflow), against 130 to 670 on each of Metal3 and Metal5 in the band
under the same pair. The others go down into the band, along it and up again, which is the
detour of ``_019074_`` (slot 6 to slot 7 at y = 900 um, 489 um HPWL, 1,862 um routed).

A probe with one rotated SRAM and no power grid, with twelve two-pin nets in every gcell row
forced across it, gave the router's east-west capacity over the macro as 0 to 8 a 7.2 um gcell
(the gcell holds 17 Metal5 tracks). It is zero in 44 of the 109 rows, and in 86 of them in the
gcell column about 45 um from the pin edge, where the macro's LEF fills Metal4 with obstruction
between the VDD! and VDDARRAY! pins. The zero-capacity columns of the first pass's congestion
report (x = 2,253.6 and 2,412 um, 50 rows each) lie at that place in slot 3 bank 1 and slot 4
bank 0. It does not depend on the Metal5 straps, which agrees with the run without them in
:doc:`groute-layers`. The rule in the router that removes this capacity was not found.

Nets between columns exist because placement puts part of a slot's logic into its neighbour's
logic column. In the baseline below, 2,260 cells of ``g_input[6]`` stand in slot 7's column
(486 of the 686 flip-flops of its ``u_queues``), 1,395 of ``g_input[2]`` in slot 1's
and 591 of ``g_input[3]`` in slot 4's. Cells without a unit's name were given the unit of the
named cells nearest to them over nets of up to 16 pins. A slot has about 160,000 um2 of cells,
195,000 um2 with the placer's padding, and its logic column (233,000 um2 between the keep-outs)
holds about 140,000 um2 at the 0.6 target. The rest must go elsewhere, and the middle of the
band is taken by the scheduler (141,000 um2) and the egress ports. Net detours in the band
itself come from the overflow under the slot 3/4 pair, where the crossbar, the scheduler and
the detoured nets meet (``_105746_``, 692 um HPWL, 1,343 um routed).

Runs
====

The length figures count nets of two or three pins with an HPWL of 50 um or more, and their
global-route length. The three runs that move slot cells were stopped once their placement
had shown itself worse.

.. list-table::
   :header-rows: 1
   :widths: 26 10 13 14 10 15 12

   * - run
     - placed WNS (ns)
     - overflow (gcells)
     - setup WNS / TNS (ns)
     - failing endpoints
     - nets at 1.5 / 2 times HPWL
     - routed / HPWL (m)
   * - baseline, scripts unchanged
     - +0.008
     - 378 (367)
     - -2.311 / -979.9
     - 1,160
     - 464 / 149 of 9,878
     - 10.02 / 7.22
   * - target density 0.75
     - +0.006
     - 1,548 (1,355)
     - -4.522 / -1,247.0
     - 1,235
     - 558 / 173 of 9,253
     - 10.04 / 7.12
   * - slot cells started at random in their own column
     - -13.626 before repair
     - not run
     -
     -
     -
     -
   * - cells in a neighbour's column moved by whole slots into their own, legalized
     - -4.218
     - not finished in 19 min
     -
     -
     -
     -
   * - as above, spread again from there
     - -1.156
     - not finished in 13 min
     -
     -
     -
     -
   * - core at 42% utilization (was 48%)
     - 0.000
     - 19 (19)
     - -3.691 / -315.1
     - 673
     - 368 / 98 of 9,377
     - 9.72 / 7.17

- Fences (``odb::dbRegion`` of each slot's logic column and the band under it, macros and
  keep-outs left out of the box) are no use with this placer. It still gave each region the area of all fixed
  instances (1,657,146 um2 against a region of 339,226 um2, utilization -10.9%), and the
  regions' overflow stalled at 1.24, so the run was stopped before placement ended.
- Target density 0.75 packs more of each slot into its column, and the denser columns
  overflowed four times as much.
- Started at random in its own column (52,446 cells), the placement ended at 18.7 m of HPWL
  against 6.6 m, and setup was -13.6 ns before repair.
- Moving the 6,932 cells that stood in a neighbour's column into the same place of their own
  column raised the legalized HPWL from 7.29 to 8.46 m. Spreading again from there
  (``global_placement -skip_initial_place -init_density_penalty 100``, 32 iterations) left it at
  9.04 m. Both global routes ran well past the baseline's 8 minutes and were stopped. The placer
  keeps these cells next to what they connect to, so moving them costs more wire than the
  crossings.
- At 42% the core is 4,888.32 by 1,217.16 um (14% more area), the logic column 358.60 um wide
  (317.32) and the band 432.68 um tall (357.08). Global route took 241 s (467), overflow fell
  from 378 to 19, TNS to a third and the detours of twice the HPWL by a third. Slots still
  spill (2,241 cells of ``g_input[3]`` in slot 4's column), and its 499 nets between columns
  still detour as before (208 at 1.5 times). Its worst paths are long broadcasts that the longer
  die stretches and that global routing does not repair: ``u_mbist_ctrl.bist_active`` to
  ``A_DIN[62]`` of slot 4 bank 0 (-3.691 ns) and the core reset tree to ``g_input[0]``
  (recovery, -2.307 ns).

What was chosen
===============

Only the larger core cut both the overflow and the detours. Its change is one value
(utilization 0.42 in ``flow/scripts/floorplan.tcl``) and is not taken into the repository as it
stands. It changes the plan's core area, its worst slack at global route is 1.4 ns worse on the
BIST and reset broadcasts, which have not been repaired, and the clock tree, detailed routing
and extraction have not been run on it. Placement changes that move cells into their own slot
cost more than they saved. The crossings themselves remain, limited by the router's capacity
over the SRAM rather than by the placement.

.. image:: groute-slots-congestion.png

The congestion maps of the baseline (top) and of the core at 42% (bottom), at global route.
