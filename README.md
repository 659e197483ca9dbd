# Shadbush-VOQ

Shadbush-VOQ is the switching core of a satellite payload router ASIC: an eight-port
virtual-output-queued cell switch with exhaustive dual round-robin matching. Each input takes
AXI4-Stream packets, segments them into 64-byte cells and keeps them in eight virtual output
queues in two SRAM macros. A scheduler matches inputs to outputs once per cycle, and an 8x8
crossbar of 72-bit words sends each output one word per cycle against credits from its egress
neighbour. The block is one flat level, `shadbush_voq`, in IHP SG13G2 at 140 MHz, with 16
RM_IHPSG13_1P_256x64_c2_bm_bist macros, an AXI4-Lite register file on a 70 MHz clock, memory
BIST and full scan.

![Routed layout of the first full pass, supply grid shown](runs/first-pass-routed.png)

The picture is the routed layout of the first full pass after its ECO stage
([first-pass](runs/first-pass.rst)): the 16 macro columns against the north edge, the logic
columns between them, and the south band that carries the crossbar.

## Targets and results

Bench, coverage and mutant figures come from the CI run of commit a20b7c4 (a clean clone, empty
HOME). Layout figures come from the first full pass, `make signoff` on a clean clone of commit
f6f5fdf, restarted with the routing-stage fixes of commits 3bcfae2, 16f89c2 and a40800c and the
ECO-stage fixes up to commit b5e4e33, on 8 threads. Sign-off figures are from the whole sign-off
run of that pass on its final layout (GDS, final netlist, extracted parasitics). The design is
not signed off: the open checks stand in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, peak workload | at least 95% | 100.0% | bench `+test=workload` |
| uncontended latency | at most 11 cycles | 9 cycles | bench `+test=latency` |
| clock | 140 MHz (7.142 ns), 200 ps setup uncertainty, 5% OCV | placed setup WNS +0.008 ns; sign-off after the ECO -2.637 ns in `func` (1,334 endpoints) and -1.639 ns in `bist`; the flow's extraction reads -1.895 ns | first-pass, sign-off `slack` |
| hold, every corner | 50 ps uncertainty | -0.010 ns at one register in `func` and `bist`; -0.243 ns from `rst_n` in `shift` | first-pass, sign-off `slack` |
| reset recovery | met | -0.063 ns, 7 endpoints of `g_input[0]` | first-pass, sign-off `slack` |
| clock skew at the port registers | under 150 ps, slow corner | 242 ps for `clk` (166 ps for `lite_clk`) on the final layout with sign-off parasitics; 153 ps after the tree; the balance on the finished trees (commit 8cdfe3f) gives 134 ps on the same placement, not yet routed | first-pass, `scripts/port_register_clock.sh` |
| clock slew | 150 ps | 273 ps at 19 register-file clock pins, typical corner | sign-off `clocks` |
| macro input hold without delay cells (review R6) | no delay cells at the macro pins | 0 delay cells; macro clock lead 0.76 to 0.84 ns; macro pins hold +0.105 ns slow, +0.060 ns fast after the tree | first-pass |
| global route | no overflow | 773 overflows in 680 gcells, 402 of them over the slot 3/4 macro pair | first-pass, groute-layers |
| detailed route | clean | 0 router violations, after the routing stage (32 minutes) and after the ECO (42 minutes) | first-pass |
| antennas | clean | 98 nets, worst cumulative ratio 745 on Metal4 (limit 200) | sign-off `antenna` |
| slew, load, fanout | Liberty limits | slew over at 130 pins, load over at 63, fanout 16 against 8 at 7 leaf clock buffers (slow corner) | sign-off `electrical` |
| DRC | clean | clean, macros as black boxes; the sign-off run does not check density | sign-off `drc` |
| LVS | clean | clean (the macros as black boxes) | sign-off `lvs` |
| static IR drop | 2% per rail at 1.25 x peak power | 4.72 mV on VDD and 5.47 mV on VSS at 1.25 times the workload's 169.4 mW (0.39% and 0.46% of 1.2 V) | sign-off `ir`, `scripts/current_density.py` |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.4% branches | sign-off `coverage` (CI) |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; the two survivors change no port (reasons at their nearest bench checks) | sign-off `mutants` (CI) |
| gate-level simulation | every run on the synthesized and final netlists | passes on both | sign-off `gatesim` |
| equivalence, RTL to final netlist | equivalent | passes (with `scan_en` low) | sign-off `equiv`, `rtl` |
| scan shift through every chain | 16 chains | all 16 flush at 20 MHz on the placed and final netlists | `make scan-check` (CI), `make signoff` |
| no control output unknown after reset | four-state simulation | none on the RTL, the placed and the final netlists | `make reset-check` (CI), `make signoff` |
| size | planned about 32,000 cells | 62,370 cells, 1.008 mm2, at `CELLS_PER_INPUT` = 40 | synth-c64, place-c40 |
| utilization | 48% at the floorplan, 4:1 | 48.0% at the floorplan (core 4,560.96 x 1,141.56 um); 58% with macros after the ECO | place-c40, first-pass |
| current density | under 70% of the LEF limit | 26.2% (Metal1 rail at 2,343.70, 272.16 um), worst via 8.6% (TopVia1), at 1.25 times the workload's power | `make signoff` (`scripts/current_density.py`) |
| march test on all 16 macros | passes on the final netlist | passes on the RTL, the synthesized and the final netlists | sign-off `bench`, `gatesim` |

## What is closed and what is open

Closed: the specification, interface and integration documents, the design review table, the
reference model, the full RTL at full size, the self-checking testbench (all twelve runs pass on
the RTL and on the synthesized and final netlists, with coverage and both mutant bars met and
coverage in CI), constraints for the `func`, `shift` and `bist` modes, and the flow as scripted
stages in `make`: synthesis, floorplan, scan, grid, placement, the clock tree, routing, ECO,
final (GDS, netlist, SPEF) and hand-off views (LEF, Liberty per corner, SDC). `make signoff`
runs the whole sign-off and the own checks on the final layout. On the first full pass the
sign-off checks of structure, equivalence, crossings, gate-level simulation, placement, macros,
grid, routing, power, IR drop, corners, parasitics, the constraints, DRC (without density, which
the sign-off run does not check) and LVS pass, and so do the own checks of scan shift, four-state
reset, current density and the floorplan and pin rules on the final layout. The run wrote
`runs/signoff.csv`.

Open: the routed design misses setup by 2.6 ns at sign-off. The worst nets are driven by single
small gates and routed 1.9 to 3.8 times their half-perimeter round the congested south band and
the macro pairs, so they also break the slew and load limits. The ECO stage sizes cells but
cannot buffer on this router's restored global routes, and the antenna repair runs only before
detailed routing, which leaves 98 antenna violations. Global routing still overflows in 680
gcells. The register-file clock slew, the reset recovery of input 0, hold from `rst_n` in `shift`, and
the port-register skew (242 ps on the final layout) are open as well. Each open item stands in `signoff/pending`. The locked size limit
(`cells = 64000`) is twice the requirements' estimate of 32,000; the design comes to 62,370
cells at the smallest legal `CELLS_PER_INPUT`, which the size check allows.

The RTL is ready to freeze at this commit. Every routed miss met timing at placement, and each
of the worst paths loses its time on one detoured net behind a small driver, for example the
crossbar word into `g_output[2]` (a buf_1 driving 0.464 pF) and the bank address of
`g_input[4]` (a nand4_1 driving 0.312 pF); none calls for a register. For the freeze the
outline stays as built: synthesized standard cells 1.008 mm2 (62,370 cells), macros 1.491 mm2,
and at 48% and 4:1 a core of 4,560.96 x 1,141.56 um in a die of 4,581.12 x 1,164.24 um.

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
rule check, and the scan and reset checks, each own check with its bad cases. It passed
from a clean clone with an empty HOME at commit 9df9cc7 in 20 minutes on 8 threads, while
another run shared the machine.

`make` builds every stage into `build/flow` (`synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `final`, `views`), rerunning a stage only when the content of its inputs changes. `make
signoff` then runs `signoff run signoff/shadbush_voq.toml` and the own checks on the final
layout and writes `build/signoff/summary.txt`; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make report`, `make picture`, `make scan-check` and `make reset-check` work
on the placed database. The whole flow runs for hours.

Tools used, as installed on the machine: OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest for
the model's tests, and the `signoff` command, which is the project's sign-off.
