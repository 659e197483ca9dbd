# Shadbush-VOQ

Shadbush-VOQ is the switching core of a satellite payload router ASIC: an eight-port
virtual-output-queued cell switch with exhaustive dual round-robin matching. Each input takes
AXI4-Stream packets, segments them into 64-byte cells and keeps them in eight virtual output
queues in two SRAM macros. A scheduler matches inputs to outputs once per cycle, and an 8x8
crossbar of 72-bit words sends each output one word per cycle against credits from its egress
neighbour. The block is one flat level, `shadbush_voq`, in IHP SG13G2 at 140 MHz, with 16
RM_IHPSG13_1P_256x64_c2_bm_bist macros, an AXI4-Lite register file on a 70 MHz clock, memory
BIST and full scan.

![Routed layout of the fifth pass, supply grid hidden](runs/fifth-pass-routed.png)

The picture is the final layout of the fifth pass ([fifth-pass](runs/fifth-pass.rst)): the 16
macro columns against the north edge, the logic columns between them, the south band that
carries the crossbar, and the Metal5 crossings over the macros.

## Targets and results

**The design is not signed off.** Release 1.0 is the fifth pass's layout
([fifth-pass](runs/fifth-pass.rst), [release-1.0](runs/release-1.0.rst)): its flow stages at
commit 13f27db (port buffers at placement, a setup margin in the ECO), `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 7aa15b1, verdict SIGNOFF FAIL (failed:
routing, drc; open: slack), and the release run (`signoff run signoff/shadbush_voq.toml
--release`) on the same result, verdict SIGNOFF FAIL (failed: routing, drc, slack). Routing and DRC failed only on
pending rows under which nothing failed (every rule item passes; the rows are removed since).
Setup misses by 0.187 ns at 7 endpoints. `make handoff` wrote the hand-off set from that layout
and run. The table's layout figures come from that run unless a row names another; bench,
coverage and mutant figures come from the same run and from CI.

| target | specification | measured | run |
|---|---|---|---|
| throughput, peak workload | at least 95% | 100.0% on the RTL and on the final netlist | bench `+test=workload`, sign-off `gatesim` |
| uncontended latency | at most 11 cycles | 9 cycles on the RTL and on the final netlist | bench `+test=latency`, sign-off `gatesim` |
| clock | 140 MHz (7.142 ns), 200 ps setup uncertainty, 5% OCV | release 1.0: -0.187 ns in `func` and `bist`, 7 of 24,443 endpoints, TNS -0.874 ns, worst from `g_input[6].u_queues.count[1]` to `head[2]` through 40 rebuffer cells in series (4.7 ns); first release candidate (1159459) -0.1825 ns at 27 endpoints; the ECO of 18fa87d on the same routed database +0.049 ns on the flow's extraction, not yet signed off | fifth-pass, sign-off `slack` |
| hold, every corner | 50 ps uncertainty | met in every mode and corner (sign-off's worst +0.0499 ns, at a macro data pin at the fast corner) | fifth-pass, sign-off `slack` |
| clock skew at the port registers | under 150 ps, slow corner | 381 ps for `clk` on the final layout with sign-off parasitics (own check, fails); 130 ps after the tree; sign-off's port skew passes (500 ps) | fifth-pass, `scripts/port_register_clock.sh`, sign-off `clocks` |
| clock slew | 150 ps | passes | sign-off `clocks` |
| clock fanout | Liberty's 8 | no clock buffer over 8 | sign-off `electrical` |
| slew, load | Liberty limits | met at every corner (first release candidate: one pin at 303.8 fF) | fifth-pass, sign-off `electrical` |
| a buffer at each switching port | sign-off's rule | met: 1,026 port buffers from placement (first release candidate: 325 ports without) | fifth-pass, sign-off `electrical` |
| global route | no overflow | no overflow; setup -0.625 ns after the repair on the global routes | fifth-pass |
| detailed route | clean | the routing stage: 0 violations; the ECO's route of the whole layout from its guides: 6 router violations on one net (`net44196`) across slot 5's macro column | fifth-pass |
| routing rules on the final database | clean | every rule item passes (6 of 6); the check failed on its pending row, which expected the router's 6 violations (removed since) | fifth-pass, sign-off `routing` |
| antennas | clean | clean | sign-off `antenna` |
| DRC | clean | every rule item passes (3 of 3; macros as black boxes, density and the kit's extra rules not run at this size); the check failed on its pending row (removed since) | sign-off `drc` |
| LVS | clean | clean (the macros as black boxes) | sign-off `lvs` |
| static IR drop | 2% per rail at 1.25 x peak power | 6.25 mV on VDD and 7.31 mV on VSS (0.58% and 0.68% of 1.08 V) at 1.25 times the workload's 174.3 mW; sign-off's IR check passes | sign-off `ir`, `scripts/current_density.py` |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.4% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; the two survivors change no port (reasons at their nearest bench checks) | sign-off `mutants` |
| gate-level simulation | every run on the synthesized and final netlists | passes on both (24 of 24 items) | sign-off `gatesim` |
| equivalence, RTL to final netlist | equivalent | passes (with `scan_en` low) | sign-off `equiv`, `rtl` |
| scan shift through every chain | 16 chains | all 16 flush (2,330 cycles) on the placed and final netlists | `make scan-check` (CI), `make signoff` |
| no control output unknown after reset | four-state simulation | none on the RTL, the placed and the final netlists (3 of 3 with its bad case) | `make reset-check` (CI), `make signoff` |
| size | planned about 32,000 cells | 62,876 cells synthesized, 1.013 mm2, at `CELLS_PER_INPUT` = 40 (62,370 and 1.008 mm2 at freeze, before each cell buffer took its own copy of the BIST flag) | third-pass, fifth-pass |
| utilization | 48% at the floorplan, 4:1 | 48.1% at the floorplan of the frozen outline (core 4,560.96 x 1,141.56 um, die 4,581.12 x 1,164.24 um, inside the locked die-area goal) | fifth-pass |
| current density | under 70% of the LEF limit | 38.3% (Metal1 rail on VSS at 4,322.57, 593.46 um), worst via 10.6% (Via4 on VSS at 2,901.55, 571.83 um), at 1.25 times the workload's power and 1.08 V | `make signoff` (`scripts/current_density.py`) |
| march test on all 16 macros | passes on the final netlist | passes on the RTL, the synthesized and the final netlists | sign-off `bench`, `gatesim` |

## What is closed and what is open

Closed: the specification, interface and integration documents, the design review tables, the
reference model, the full RTL at full size, the self-checking testbench (all twelve runs pass on
the RTL and on the synthesized and final netlists, with coverage and both mutant bars met), the
constraints of the `func`, `shift` and `bist` modes, and the flow as scripted stages in `make`:
synthesis, floorplan, scan, grid, placement with port buffers, clock tree, routing, ECO, final
(GDS, netlist, SPEF per corner), hand-off views and `make handoff`. On the fifth pass's final
layout sign-off passes hold in every mode and corner, the clock checks, the electrical check
(slew, load, fanout and a buffer at every port), antennas, LVS with the macros as black boxes,
IR drop, gate-level simulation, equivalence, crossings and every check of the RTL and the
constraints.

Open (the port-register skew with its row in `signoff/pending`; the setup row was removed for
the sign-off of the ECO below, which had not ended):

- On release 1.0 setup misses by 0.187 ns at 7 endpoints in `func` and `bist` (TNS -0.874 ns), all in
  `g_input[6].u_queues`. The worst path runs through 40 rebuffer cells in series (4.7 ns) that
  the clock tree stage's setup repair strung and that no later repair removed, since the flow
  barred buffer removal to keep the port buffers (design review C13; the fourth pass's final
  layout also kept 63 such cells). The ECO of commit 18fa87d removes every such chain before its
  repair; on the fifth pass's routed database its repair reached +0.216 ns on the routing
  stage's extraction (-0.095 ns without the removal), its route from the guides ended with 0
  violations, and its final layout reads setup +0.049 ns (TNS 0) and hold +0.048 ns at the fast
  corner, 0 slew and 0 load misses, on the flow's extraction (run record
  [fifth-pass](runs/fifth-pass.rst), section The ECO of commit 18fa87d). Its whole sign-off
  started at commit f1c1b0e, whose pending list drops the slack row on those figures. At 21:00
  on the machine's clock every check of that run but DRC had passed, slack among them (worst
  setup +0.0492 ns and hold +0.0485 ns in its timing reports), and DRC was still running: that
  layout has no verdict yet and is not released.
- The ECO's route left 6 router violations on one net across slot 5's macro column (design
  review C14). Sign-off's routing rules, DRC and LVS find nothing there on the final layout.
- Own check: port-register skew 381 ps for `clk` against 150 ps on the final layout (130 ps
  after the tree), earliest at `in3_tdata[0]`, latest at `out1_data[61]`. Sign-off's own
  port-skew bar (500 ps) passes.

The ECO keeps no stored wires: the router reads some of the routing stage's wires back as
diagonal (DRT-1010) and, with those nets cleared, stops at pins without access points
(DRT-1231), so the ECO's first route starts from its guides. Weaknesses known and not yet
mended: clock insertion at the port registers is about 4.1 ns at the slow corner (mean 4.077 ns); the `bist_mode`
assertion is shown to fire only on a flag copy that stays set, since a lag of one or two cycles
passes the bench. The locked size limit (`cells = 64000`) is twice the requirements' estimate
of 32,000; the design comes to 62,876 cells at the smallest legal `CELLS_PER_INPUT`, which the
size check allows. Sign-off does not run the kit's extra DRC rules or the density check at this
size, as its release run notes.

The outline is frozen as the locked die-area goal holds it: a core of 4,560.96 x 1,141.56 um in a
die of 4,581.12 x 1,164.24 um, which the floorplan stage keeps for any netlist. The RTL changed
once since the freeze, with its reason from the second pass's sign-off extraction: A_MEN of
`g_input[3]` bank 0 missed setup by 2.39 ns on a path from the BIST sequencer at the west end
through 17 cells, so each cell buffer blocks its bank accesses by its own registered copy of the
BIST flag (specification, Memory test).

Release 1.0's exit criteria on the final netlist, from the record run at commit 7aa15b1 and
quoted in the hand-off manifest: throughput 100.0% on the peak workload, uncontended latency 9
cycles, the march over all 16 macros passing (BENCH PASS with BIST_STATUS done and pass), and
all 16 scan chains flushing. The integration notes (doc/integration.rst) carry tables written
from its layout by `scripts/integration_tables.py`. A first release candidate, the fourth
pass's layout at commit 1159459, was signed off and released first (SIGNOFF FAIL on setup
-0.1825 ns, one pin at 303.8 fF and 325 ports without a buffer) and is superseded.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `shadbush_voq.sv` is the top |
| `tb/` | the self-checking testbench (twelve runs, listed in `design.json`) |
| `model/` | the Python reference model; `tests/test_model.py` holds it to the documents |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS synthesis settings and the team's Tcl stages (floorplan, macros, pins, scan, grid, placement, clock tree, routing, ECO, final, views, reports, picture) |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | the project's own checks: floorplan and pin rules, scan shift, four-state reset, port-register clock, current density and the assertions' bad RTL copies, each with bad cases in `tests/cases/`, and `signoff_checks.sh`, which `make signoff` runs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the reference model's tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis through placement
with the flow's own checks (no untimed endpoint, no constraint that matches nothing, macros
legal, every supply pin connected), the early sign-off on the placed database, the floorplan
rule check, the scan and reset checks, each own check with its bad cases, and the bad RTL copies
that named assertions must stop (`make assertion-cases`). It passed from a clean clone with an
empty HOME at commit e5bed4a in 15.5 minutes on 8 threads ("ci: 8 passed, 0 failed"), while
an ECO run and the release run shared the machine; the commits after it change documents, run records and
`signoff/pending` only.

`make` builds every stage into `build/flow` (`synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `final`, `views`), rerunning a stage only when the content of its inputs changes. `make
signoff` then runs `signoff run signoff/shadbush_voq.toml` and the own checks on the final
layout and writes `build/signoff/summary.txt`; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make handoff` writes the hand-off set (GDS, LEF, Liberty per corner, final
netlist, SPEF per corner, SDC per mode, grid, IR and current-density reports, integration tables
and a manifest of each file's commit and run) into `build/handoff` from the final layout and its
sign-off run, running the sign-off first where it is missing or older than the layout. `make
report`, `make picture`, `make scan-check` and `make reset-check` work on the placed database.
The whole flow runs for hours.

Tools used, as installed on the machine: OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest for
the model's tests, and the `signoff` command, which is the project's sign-off.
