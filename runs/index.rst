====
Runs
====

Every run that decided something has a record beside this table. Figures are at the slow
corner (1.08 V, 125 C) in mode ``func`` unless a column says otherwise. Hold before the clock
tree is measured with ideal clocks and is repaired after it, so it is given but not judged.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 10 12 10 8 12

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - :doc:`synth-c64`
     - af0f90c
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 71,464 cells, 3.34 mm2 with ABC buffers
   * - :doc:`grid-taps`
     - bddacd4
     - power grid
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 41,292 cells
   * - :doc:`place-c40`
     - 3ef3979
     - placement
     - +0.033
     - 0.000
     - -0.447
     - not routed
     - not run
     - 62,370 cells, 1.008 mm2
   * - :doc:`cts-first`
     - 3ef3979
     - clock tree
     - -0.005
     - -0.005
     - +0.105 (fast +0.020)
     - not routed
     - not run
     - 3.016 mm2 placed area with macros, 58%
   * - :doc:`groute-first`
     - 3ef3979
     - global route (failed)
     - not timed
     - not timed
     - not timed
     - 2,651 at best (Metal3 and Metal5)
     - not run
     - as cts-first
   * - :doc:`groute-first` (route.tcl)
     - 3ef3979
     - global route (stopped)
     - -2.600
     - -230
     - -0.363 (fast -0.189)
     - 8,016 in 4,964 gcells
     - not run
     - as cts-first
   * - :doc:`groute-layers` (chosen reserves)
     - 3ef3979
     - global route (experiments)
     - -2.613
     - -730.9
     - -0.438 (fast -0.444)
     - 777 in 694 gcells
     - not run
     - 3.020 mm2 placed area with macros, 58%
   * - :doc:`first-pass`
     - 3ef3979
     - whole sign-off of the final layout
     - -2.637 sign-off (flow -1.895)
     - -263.7
     - -0.010 (shift -0.243)
     - 773 in 680 gcells
     - 0 (sign-off; density not checked)
     - 3.032 mm2 with macros, 58%
   * - :doc:`second-pass` (flow at bf0753e)
     - 3ef3979
     - whole sign-off of the final layout
     - -4.574 sign-off (flow -3.633)
     - -153.6
     - -0.048 fast (scan_in[4])
     - 910 in 811 gcells
     - 0 (sign-off; density not checked)
     - 3.069 mm2 with macros, 59%
   * - :doc:`groute-slots` (scripts unchanged; core at 42%)
     - 3ef3979
     - global route (experiments)
     - -2.311; -3.691
     - -979.9; -315.1
     - not judged (no tree)
     - 378 in 367 gcells; 19
     - not run
     - core 4,560.96 x 1,141.56 um; 4,888.32 x 1,217.16 um
   * - :doc:`metal5-macros` (router settings; grid of commit a9f50ce)
     - 3ef3979
     - global route (experiments, no tree)
     - -3.87; -0.70
     - -1,858.3; -144.1
     - not judged (no tree)
     - 388 in 380 gcells; 0
     - not run
     - as second-pass placement
   * - :doc:`floorplan-budget` (input fences)
     - 3ef3979
     - global route (experiment, no tree)
     - -3.772
     - -6,791.6
     - not judged (no tree)
     - 0
     - not run
     - 79,630 cells, 1.339 mm2 of standard cells, 4,249 ties
   * - :doc:`third-pass` (flow at be99640)
     - fa96445
     - detailed route (not converged, stopped)
     - -0.143 at global route (tree -0.993)
     - -1.36 at global route
     - -0.133 (fast -0.116) at global route
     - 0
     - 944 router violations after 11 iterations
     - 62,876 cells, 1.013 mm2, 48.1%
   * - :doc:`third-pass` (routing stage with no Metal5 in the dense grid windows, 10 threads)
     - fa96445
     - detailed route (end of the routing stage)
     - -0.164 (global-route parasitics)
     - -0.57
     - -0.093 (fast -0.090)
     - 0
     - 3 router violations (Metal5 shorts) after 30 iterations; 90 antenna pins
     - as third pass
   * - :doc:`dense-window-edge` (global route only, 4 threads, on the windows run's repair)
     - fa96445
     - global route
     - not read
     - not read
     - not read
     - 0 (with the window's north edge one gcell higher)
     - not run
     - as third pass
   * - :doc:`fourth-pass` (8 threads, sign-off recorded at a89ceb6)
     - fa96445
     - sign-off
     - -0.1825 (sign-off)
     - -1.248
     - +0.058
     - 0
     - routing and DRC fail on lost router patches (minimum area); the ECO's route 0 violations
     - 62,876 cells; 59% of the core with macros
   * - :doc:`release-1.0` (candidate: the fourth pass with the ECO of 5c03e4c, sign-off at 1159459)
     - fa96445
     - sign-off and release run
     - -0.1825 (sign-off)
     - -1.248
     - +0.058
     - 0
     - routing and DRC pass every rule item (fail only on stale pending rows)
     - 62,876 cells; 59% of the core with macros
   * - :doc:`fifth-pass` (8 threads, flow at 13f27db, sign-off recorded at 7aa15b1; release 1.0)
     - fa96445
     - sign-off and release run
     - -0.1871 (sign-off)
     - -0.874
     - +0.050
     - 0
     - router: 6 violations on one net after the ECO; sign-off's routing, DRC and LVS pass every
       rule item
     - 62,876 cells synthesized; 1,026 port buffers
   * - :doc:`fifth-pass` (the ECO of 18fa87d on the fifth pass's routed database, 8 threads,
       sign-off recorded at 56f76e9); :doc:`release-1.1`
     - fa96445
     - sign-off and release run, both SIGNOFF PASS
     - +0.0492 (sign-off)
     - 0
     - +0.0485
     - 0
     - the ECO's route 0 violations; sign-off's routing, DRC and LVS pass
     - 40 rebuffer cells removed; port-register skew 399 ps (own check, fails)
   * - :doc:`eco-port-balance` (commit 9d6f9d5 on release 1.1's routed database, 8 threads)
     - fa96445
     - ECO and final; sign-off stopped during DRC, its slack check failed
     - -0.0543 (sign-off)
     - -0.054
     - +0.047 (flow, fast)
     - 0
     - the ECO's route 0 violations
     - 721 clock buffers at port registers; port-register skew 162 ps (own check)
   * - :doc:`eco-port-balance` (commit 43751fa on release 1.1's routed database, 8 threads)
     - fa96445
     - ECO and final; sign-off's parasitics, slack, clocks and electrical checks only
     - -0.0491 (sign-off)
     - -0.049
     - +0.0557 (sign-off)
     - 0
     - the ECO's route 0 violations
     - 634 clock buffers at port registers; port-register skew 122 ps (own check, passes)
   * - :doc:`eco-stored-wires` (the ECO of 50bc143 on the fifth pass's flow routed database,
       rebuilt at 2960802, 4 threads)
     - fa96445
     - ECO
     - -0.182 (flow's extraction, the 40-cell chain that database holds)
     - -0.756
     - +0.049 (fast, with the window)
     - 0
     - the ECO's route 0 violations; 89,536 of 94,386 wires kept
     - 634 clock buffers at port registers; port-register spread 122 ps (flow)
   * - :doc:`sixth-pass` (first run, 224b341, 8 threads)
     - 8fb84e8
     - detailed route; database not written (script edited during the run)
     - -0.231 at global route after repair (tree +0.001)
     - -0.38 at global route
     - +0.011 (fast) at global route
     - 0
     - 0 router violations
     - the same netlist as the second run
   * - :doc:`sixth-pass` (128cf43 to routing, the ECO of 50bc143 and the final stage, sign-off
       at 50bc143, 8 threads)
     - 8fb84e8
     - sign-off
     - -0.0472 (sign-off, 1 endpoint)
     - -0.047
     - +0.058 (flow, fast)
     - 0
     - router 0 violations in the routing stage and the ECO; sign-off's LVS passes
     - 1,044 spare cells (first form); 776 clock buffers at port registers; spread 154 ps (flow)
   * - :doc:`sixth-pass` (c9a7b1e to routing, the ECO of 66f3039 with two rounds and the final
       stage, sign-off at 66f3039, 8 threads)
     - 8fb84e8
     - sign-off (DRC and the own checks never ended: the build folder was lost before they
       did)
     - +0.0217 (sign-off)
     - 0
     - +0.051 (flow, fast)
     - 0
     - router 0 violations; sign-off's routing, antenna and LVS pass
     - 2,160 spare cells (second form); 498 clock buffers at port registers; spread 154 ps (flow)
   * - :doc:`release-1.2` (56cab2a to routing in a clean clone, its ECO without sizing; 8
       threads; stopped in sign-off)
     - 8fb84e8
     - ECO, final
     - +0.018 (flow's extraction, round 2)
     - 0
     - +0.060 (flow, fast)
     - 0
     - router 0 violations, stage antenna rounds 94, 3, 0 nets
     - 515 clock buffers at port registers; spread 148 ps (flow)
   * - :doc:`release-1.2` (0438598, record and release runs, 8 threads)
     - 8fb84e8
     - sign-off, hand-off
     - +0.2405 (sign-off)
     - 0
     - +0.0617 (sign-off, fast)
     - 0
     - router 0 violations; DRC, LVS, routing, antenna pass
     - 2,160 spare cells; 515 clock buffers at port registers; 176 and 20 drivers sized;
       port-register skew 147 ps (own check, passes)
   * - :doc:`eco-output-disable` (first form, the register file's bits straight to the inputs, 4 threads)
     - patch of 2cd5924
     - global route
     - -5.126 (global route)
     - not read
     - not judged
     - none
     - not routed
     - 178 spares; worst path register file to input 7's TREADY
   * - :doc:`eco-output-disable` (second form, a copy in the clk domain, 4 threads)
     - patch of 2cd5924
     - global route
     - -2.467 (global route)
     - not read
     - not judged
     - none
     - not routed
     - 249 spares; worst path into the east copy; -2.830 from in3_tdest[0]
   * - :doc:`eco-output-disable` (third form, the ready decision on PORT_ENABLE alone, 4 threads)
     - patch of 2cd5924
     - global route
     - -1.956 (global route)
     - not read
     - not judged
     - none
     - not routed
     - 243 spares; worst path into the east copy
   * - :doc:`eco-output-disable` (fourth form, release 1.2's final database, 4 threads)
     - patch of 2cd5924
     - global route
     - +0.587 (global route)
     - 0
     - -0.387 (global route)
     - none
     - not routed
     - 247 spares, 513 nets changed
   * - :doc:`eco-output-disable` (eighth run, routed, 6 threads)
     - patch of 2cd5924
     - final
     - -0.352 (flow)
     - -0.422
     - +0.059 (flow, fast)
     - none
     - router 0 violations; antenna rounds 38, 4, 0 pins
     - 525 changed nets, 183 other wires moved; port-register skew 325 ps
   * - :doc:`eco-output-disable` (eleventh run, routed, 10 threads)
     - patch of 2cd5924
     - final, sign-off checks by group
     - +0.013 (flow); sign-off slack 63 of 63
     - 0
     - +0.059 (flow, fast)
     - none
     - router 0 violations; antenna rounds 34, then 0 after three; sign-off routing, DRC, LVS pass
     - 248 spares, 717 nets rerouted, 0 cells added, removed, resized or moved; electrical fails;
       port-register skew 163 ps
   * - :doc:`eco-output-disable` (twelfth run, routed, 10 threads)
     - patch of 5a6dd33
     - final, sign-off checks by group
     - -0.096 (sign-off, 3 endpoints)
     - -0.153 (flow)
     - +0.063 (flow, fast)
     - none
     - router 0 violations; antenna rounds 28, 3, 0 pins
     - 248 spares, 708 nets rerouted, 0 cells added, removed, resized or moved; electrical 16 of
       28; port-register skew 162 ps
   * - :doc:`eco-output-disable` (runs 13 to 19, global route, 8 threads)
     - patch of be49a60
     - global route
     - -0.124 to +0.428 (global route's estimate)
     - not read
     - -0.465 (global route's clock estimate)
     - none
     - not routed
     - run 19: no slew, load or fanout miss; 282 spares, 589 nets changed
   * - :doc:`eco-output-disable` (thirteenth form, first routed attempt, record clone)
     - patch of be49a60
     - final
     - -0.733 (flow)
     - -1.007 (flow)
     - +0.034 (flow, fast)
     - none
     - router 0 violations; antenna rounds to 0 pins
     - 764 nets rerouted; lines into the east copy on ``buf_1`` cells
   * - :doc:`release-1.3` (record run of the ECO's configuration, record clone)
     - patch of be49a60 and later documents
     - final, sign-off
     - +0.1517 (sign-off)
     - 0
     - +0.0478 (sign-off, fast)
     - none
     - sign-off DRC, LVS, antenna pass
     - 797 nets rerouted, 0 cells added, removed, resized or moved; 344 spares in use;
       SIGNOFF PASS (30 passed)
   * - :doc:`release-1.3` (release 1.2's record and release runs, record clone)
     - 45722b8 (release 1.2's RTL)
     - final, sign-off
     - +0.2405 (sign-off)
     - 0
     - +0.0617 (sign-off, fast)
     - none
     - sign-off DRC, LVS, antenna pass
     - SIGNOFF PASS in the record run (29 passed, every own check passing) and the release run
       (30 passed)
   * - :doc:`reset-clear-timing` (release 1.2 rebuilt from synthesis, clean clone of f8bd68f)
     - 0438598 (release 1.2's RTL)
     - final
     - +0.241 (flow's extraction)
     - 0
     - +0.062 (fast)
     - none
     - not run
     - reset clears at the output ports: core -3.407 ns slow (72 of 72 ports), lite +2.232 ns
   * - :doc:`reset-clear-timing` (the head's RTL, clean clone of 352ad41)
     - 352ad41
     - global route
     - -0.172 (global route, repaired)
     - -0.738
     - -0.004 (fast, before the routing stage's hold repair)
     - 0
     - not routed
     - reset clears at the clock-tree stage: core -3.853 ns slow (72 of 72 ports), lite +1.753 ns
   * - :doc:`synchronous-port-clear` (the head's RTL, clean clone of aab8992)
     - aab8992
     - final
     - +0.0906 (sign-off's extraction)
     - 0
     - +0.0359 (sign-off, fast)
     - 0
     - not run; two nets over the antenna rule after the ECO stage
     - sign-off in parts: timing passes but for two macro pins' slew (3 ps over); reset clears pass
       (no asynchronous clear behind a core-reset output, lite +1.282 ns)
   * - :doc:`closing-eco` (release 1.4: the layout of aab8992 with the closing ECO stage, clean
       clone at ffbc446)
     - aab8992
     - final, passes sign-off; its GDS breaks the kit's antenna rule at six macro inputs
       (:doc:`macro-diodes`), so not signed off
     - +0.0907 (sign-off's extraction)
     - 0
     - +0.0359 (sign-off, fast)
     - 0
     - passes (3 of 3, the kit's extra rules included)
     - 135,896 cells synthesized with ABC buffers, 43.4% of the core less macros; SIGNOFF PASS in
       the record run (29 passed, every own check passing) and the release run (30 passed); hand-off
       written at 605e16a
   * - :doc:`macro-diodes` (the layout of aab8992 with a diode at every macro input and
       macro-driven gate, clean clone, stages of b2631d2)
     - aab8992
     - final, passes sign-off, one own check misses
     - +0.0713 (sign-off's extraction)
     - 0
     - +0.0488 (sign-off, fast)
     - 0
     - passes (3 of 3, the kit's extra rules included)
     - 44.2% of the core less macros, 5,619 macro diodes; SIGNOFF PASS in the record run (29
       passed) and the release run (30 passed); ``antenna_gds`` misses (200.64 against 200 at one standard-cell input)
   * - :doc:`strict-antenna` (the layout of aab8992 by the head's flow with the strict antenna
       stage, clean clone of ec6e47f)
     - aab8992
     - final; sign-off not run
     - +0.071 (flow's extraction)
     - 0
     - +0.037 (flow, fast)
     - 0
     - not run
     - stages through the closing stage as :doc:`macro-diodes`; the strict antenna stage added one
       diode and its last round found no item over the kit's antenna rule in its strict form;
       ``make signoff`` not run, so not signed off
