# Shadbush-VOQ

Shadbush-VOQ is the switching core of a satellite payload router ASIC: an eight-port
virtual-output-queued cell switch with exhaustive dual round-robin matching. Each input takes
AXI4-Stream packets, segments them into 64-byte cells and keeps them in eight virtual output
queues in two SRAM macros. A scheduler matches inputs to outputs once per cycle, and an 8x8
crossbar of 72-bit words sends each output one word per cycle against credits from its egress
neighbour. The block is one flat level, `shadbush_voq`, in IHP SG13G2 at 140 MHz, with 16
RM_IHPSG13_1P_256x64_c2_bm_bist macros, an AXI4-Lite register file on a 70 MHz clock, memory
BIST and full scan.

![Placed layout: placement density over the 16 macro columns](doc/images/3_place.png)

The picture is the placed design (placement density, supply nets hidden) of the first full pass
([first-pass](runs/first-pass.rst)).

## Targets and results

Bench, coverage and mutant figures come from the CI run of commit a20b7c4 (a clean clone, empty
HOME). Layout figures come from the first full pass, `make signoff` on a clean clone of commit
f6f5fdf with the routing-stage fixes of commits 3bcfae2, 16f89c2 and a40800c, on 8 threads. The
design is not signed off: the pass had routed the design (0 router violations) and was in the
ECO stage when these figures were taken, and every check that needs a routed layout or a GDS is open (listed in `signoff/pending`).

| target | specification | measured | run |
|---|---|---|---|
| throughput, peak workload | at least 95% | 100.0% | bench `+test=workload` |
| uncontended latency | at most 11 cycles | 9 cycles | bench `+test=latency` |
| clock | 140 MHz (7.142 ns), 200 ps setup uncertainty, 5% OCV | placed setup WNS +0.008 ns; after the tree -0.005 ns (placement parasitics); at global route -2.841 ns | first-pass |
| hold, fast and slow corners | 50 ps uncertainty | after the tree +0.105 ns slow, +0.020 ns fast; at global route -0.331 ns slow, -0.360 ns fast, not yet repaired | first-pass |
| clock skew at the port registers | under 150 ps, slow corner | 153 ps after the tree (placement parasitics), 135 ps fast | first-pass, `scripts/port_register_clock.sh` |
| macro input hold without delay cells (review R6) | no delay cells at the macro pins | 0 delay cells; macro clock lead 0.76 to 0.84 ns; macro pins hold +0.105 ns slow, +0.060 ns fast | first-pass |
| global route | no overflow | 773 overflows in 680 gcells, 402 of them over the slot 3/4 macro pair | first-pass, groute-layers |
| detailed route | clean | 0 router violations after 32 minutes, from a global route with 773 overflows | first-pass |
| DRC, LVS, antennas in the GDS | clean | not reached | |
| timing in every mode with extracted parasitics | all met | flow's extraction before ECO: setup -2.975 ns, hold -0.026 ns slow, -0.046 ns fast; sign-off not reached | first-pass |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.4% branches | sign-off `coverage` (CI) |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; the two survivors change no port (reasons at their nearest bench checks) | sign-off `mutants` (CI) |
| gate-level simulation | every run on the synthesized and final netlists | every run passes on the synthesized netlist; no final netlist yet | sign-off `gatesim` |
| scan shift through every chain | 16 chains | all 16 flush at 20 MHz on the placed netlist | `make scan-check` (CI) |
| no control output unknown after reset | four-state simulation | none on the RTL and the placed netlist | `make reset-check` (CI) |
| size | planned about 32,000 cells | 62,370 cells, 1.008 mm2, at `CELLS_PER_INPUT` = 40 | synth-c64, place-c40 |
| utilization | 48% at the floorplan, 4:1 | 48.0% at the floorplan (core 4,560.96 x 1,141.56 um); 58.0% with macros after the tree | place-c40, first-pass |
| static IR drop | 2% per rail at 1.25 x peak power | estimate 0.63% (VDD), 0.59% (VSS) at the floorplan | grid-taps |
| current density | under 70% of the LEF limit | estimate 32% (worst Metal5 strap) at the floorplan; the own check from the sign-off IR run is written and not yet run on one | grid-taps |
| march test on all 16 macros | passes on the final netlist | passes on the RTL and the synthesized netlist; no final netlist yet | sign-off `bench`, `gatesim` |

## What is closed and what is open

Closed: the specification, interface and integration documents, the design review table, the
reference model, the full RTL at full size, the self-checking testbench (all twelve runs pass on
the RTL and on the synthesized netlist, with coverage and both mutant bars met and coverage in
CI), constraints for the `func`, `shift` and `bist` modes, and the flow as scripted stages in
`make`: synthesis, floorplan, scan, grid, placement (macro-pin cells relocated there), the clock
tree (trunk, leaf trees, early macro branch, port-register and `lite_clk` balance), routing,
ECO, final (GDS, netlist, SPEF) and hand-off views (LEF, Liberty per corner, SDC), and
`make signoff`, which runs the whole sign-off and the own checks (scan shift, four-state reset,
port-register clock, current density, floorplan rules) on the final layout.

Open: the routed design misses setup by about 3 ns. Global routing leaves 773 overflows, most of them over the
slot 3/4 macro pair, where the router gives east-west no capacity, and in the band under it, and
setup reads -2.841 ns there; detailed routing then finished without violations, but the ECO,
final and view stages and `make signoff` had not finished on it, so no sign-off figure of the final layout exists. The port-register skew is
153 ps against 150 ps, since the tree's balance leaves out the registers that end the scan
chains. The RTL is not yet ready to freeze: timing after routing may still call for registers
on the crossbar, grant and BIST-status paths. Each open item stands in `signoff/pending`. The
locked size limit (`cells = 64000`) is twice the requirements' estimate of 32,000; the design
comes to 62,370 cells at the smallest legal `CELLS_PER_INPUT`, which the size check allows.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `shadbush_voq.sv` is the top |
| `tb/` | the self-checking testbench (twelve runs, listed in `design.json`) |
| `model/` | the Python reference model; `tests/test_model.py` holds it to the documents |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS synthesis settings and the team's Tcl stages (floorplan, macros, pins, scan, grid, placement, clock tree, routing, ECO, final, views, reports, picture) |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | the project's own checks: floorplan and pin rules, scan shift, four-state reset, port-register clock, current density, each with bad cases in `tests/cases/`, and `signoff_checks.sh`, which `make signoff` runs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the reference model's tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis through placement
with the flow's own checks (no untimed endpoint, no constraint that matches nothing, macros
legal, every supply pin connected), the early sign-off on the placed database, the floorplan
rule check, and the scan and reset checks, each own check with its bad cases. It took 15 minutes
on 8 threads at commit a20b7c4.

`make` builds every stage into `build/flow` (`synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `final`, `views`), rerunning a stage only when the content of its inputs changes. `make
signoff` then runs `signoff run signoff/shadbush_voq.toml` and the own checks on the final
layout and writes `build/signoff/summary.txt`; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make report`, `make picture`, `make scan-check` and `make reset-check` work
on the placed database. The whole flow runs for hours.

Tools used, as installed on the machine: OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest for
the model's tests, and the `signoff` command, which is the project's sign-off.
