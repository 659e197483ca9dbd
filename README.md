# Shadbush-VOQ

Shadbush-VOQ is the switching core of a satellite payload router ASIC: an eight-port
virtual-output-queued cell switch with exhaustive dual round-robin matching. Each input takes
AXI4-Stream packets, segments them into 64-byte cells and keeps them in eight virtual output
queues in two SRAM macros. A scheduler matches inputs to outputs once per cycle, and an 8x8
crossbar of 72-bit words sends each output one word per cycle against credits from its egress
neighbour. The block is one flat level, `shadbush_voq`, in IHP SG13G2 at 140 MHz, with 16
RM_IHPSG13_1P_256x64_c2_bm_bist macros, an AXI4-Lite register file on a 70 MHz clock, memory
BIST and full scan.

![Routed layout of the fourth pass, supply grid hidden](runs/fourth-pass-routed.png)

The picture is the final layout of the fourth pass ([fourth-pass](runs/fourth-pass.rst)): the
16 macro columns against the north edge, the logic columns between them, the south band that
carries the crossbar, and the Metal5 crossings over the macros.

## Targets and results

The design is not signed off. The latest whole sign-off is that of the fourth pass: its flow
stages at commit a89ceb6 (synthesis to detailed route with the content of commit 8d0f691), its
`make signoff SIGNOFF_ARGS=--record` run from a clean clone of commit a89ceb6, verdict SIGNOFF
FAIL (failed: routing, drc and clocks; open: slack and electrical), where clocks fails only
because its pending row was no longer needed. Setup misses by 0.183 ns at 27 endpoints, one
output pin drives 303.8 fF against 300 fF, 325 ports have no buffer, and the ECO's final
database had lost the detailed router's patches (19,607 minimum-area violations). The ECO now
writes its database before it extracts (commit 5c03e4c); that ECO ran again on the same routed
database, and sign-off's routing, antenna and DRC checks pass on its final layout, which has no
whole sign-off yet (run record). The table's layout figures come from the fourth pass's sign-off
unless a row names another run. Bench, coverage and mutant figures come from the same sign-off
run and from CI.

| target | specification | measured | run |
|---|---|---|---|
| throughput, peak workload | at least 95% | 100.0% on the RTL and on the final netlist | bench `+test=workload`, sign-off `gatesim` |
| uncontended latency | at most 11 cycles | 9 cycles on the RTL and on the final netlist | bench `+test=latency`, sign-off `gatesim` |
| clock | 140 MHz (7.142 ns), 200 ps setup uncertainty, 5% OCV | -0.183 ns in `func` and `bist`, 27 of 24,443 endpoints, TNS -1.25 ns, worst from `g_input[6].u_read.bus_destination[7]` to `u_mbist_ctrl.wait_count[3]`; second pass -4.574 ns (867 endpoints) | fourth-pass, sign-off `slack` |
| hold, every corner | 50 ps uncertainty | met in every mode and corner (worst +0.058 ns); second pass -0.048 ns | fourth-pass, sign-off `slack` |
| reset recovery | met | met (+1.521 ns on the flow's extraction) | fourth-pass, sign-off `slack` |
| clock skew at the port registers | under 150 ps, slow corner | 389 ps for `clk` on the final layout with sign-off parasitics (own check, fails); 130 ps after the tree; sign-off's port skew passes (second pass 0.540 ns against 0.5) | fourth-pass, `scripts/port_register_clock.sh`, sign-off `clocks` |
| clock slew | 150 ps | passes (second pass 177 ps at 6 register-file clock pins) | sign-off `clocks` |
| clock fanout | Liberty's 8 | no clock buffer over 8 | sign-off `electrical` |
| macro input hold without delay cells (review R6) | no delay cells at the macro pins | 0 delay cells; macro clock lead 0.76 to 0.84 ns; macro pins hold +0.187 ns slow, +0.086 ns fast after the tree | fourth-pass |
| global route | no overflow | no overflow, setup -0.181 ns (TNS -2.03 ns) after the repair on the global routes | fourth-pass |
| detailed route | clean | the ECO's route of the whole layout from its guides: 0 violations at its end, 43,887 after the first iteration (routing stage: 5 Metal5 violations at a dense grid window's edge) | fourth-pass |
| routing rules on the final database | clean | 16,464 Metal2, 2,234 Metal3 and 909 Metal4 minimum-area violations and 3 Metal2 spacing violations, since the ECO wrote its database after an extraction that drops the router's patches; the ECO now writes its database before it extracts (commit 5c03e4c), and on its rerun the routing check passes (6 of 6) | fourth-pass, sign-off `routing` |
| antennas | clean | clean (the ECO's repair on the detailed routes took 50 nets to 0 in two rounds) | sign-off `antenna` |
| slew, load | Liberty limits | slew met; load over 300 fF at 1 pin (303.8 fF at `g_output[2].u_egress.out_data[4]`), slow corner | sign-off `electrical` |
| a buffer at each switching port | sign-off's rule | 325 ports meet logic with no buffer (299 on the second pass): the flow inserts no port buffers | sign-off `electrical` |
| DRC | clean | fails: Metal2, Metal3 and Metal4 minimum area at 70,885, 8,095 and 3,178 places (the lost patches), Metal2 width at 3 and spacing at 2 places; macros as black boxes, density not checked; on the rerun of the ECO of commit 5c03e4c, DRC alone passes | sign-off `drc` |
| LVS | clean | clean (the macros as black boxes) | sign-off `lvs` |
| static IR drop | 2% per rail at 1.25 x peak power | 4.47 mV on VDD and 5.24 mV on VSS (0.37% and 0.44% of 1.2 V) at 1.25 times the workload's 173.7 mW | sign-off `ir` |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.4% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; the two survivors change no port (reasons at their nearest bench checks) | sign-off `mutants` |
| gate-level simulation | every run on the synthesized and final netlists | passes on both (24 of 24 items) | sign-off `gatesim` |
| equivalence, RTL to final netlist | equivalent | passes (with `scan_en` low) | sign-off `equiv`, `rtl` |
| scan shift through every chain | 16 chains | all 16 flush at 20 MHz on the placed and final netlists | `make scan-check` (CI), `make signoff` |
| no control output unknown after reset | four-state simulation | none on the RTL, the placed and the final netlists; in the sign-off run the check failed because its bad case could not be applied on the final layout (a hold delay cell behind `axil_bvalid`), mended in commit 3b13917, after which it passes 3 of 3 on that layout | `make reset-check` (CI), `make signoff` |
| size | planned about 32,000 cells | 62,876 cells, 1.013 mm2, at `CELLS_PER_INPUT` = 40 (62,370 and 1.008 mm2 at freeze, before each cell buffer took its own copy of the BIST flag) | third-pass, fourth-pass |
| utilization | 48% at the floorplan, 4:1 | 48.1% at the floorplan of the frozen outline (core 4,560.96 x 1,141.56 um, die 4,581.12 x 1,164.24 um, inside the locked die-area goal); 59% of the core with the macros on the final layout | fourth-pass |
| current density | under 70% of the LEF limit | 38.3% (Metal1 rail on VSS at 4,322.57, 593.46 um), worst via 10.6% (Via4 on VSS at 2,901.55, 571.83 um); IR drop at that basis 6.20 mV on VDD and 7.27 mV on VSS (0.57% and 0.67% of 1.08 V) at 1.25 times the workload's power and the slow corner's 1.08 V | `make signoff` (`scripts/current_density.py`) |
| march test on all 16 macros | passes on the final netlist | passes on the RTL, the synthesized and the final netlists | sign-off `bench`, `gatesim` |

## What is closed and what is open

Closed: the specification, interface and integration documents, the design review tables, the
reference model, the full RTL at full size, the self-checking testbench (all twelve runs pass on
the RTL and on the synthesized and final netlists, with coverage and both mutant bars met), the
constraints of the `func`, `shift` and `bist` modes, and the flow as scripted stages in `make`:
synthesis, floorplan, scan, grid, placement, clock tree, routing, ECO, final (GDS, netlist, SPEF
per corner), hand-off views and `make handoff`. On the fourth pass's final layout sign-off passes
hold in every mode and corner, the clock checks (port skew and clock slew, open since the first
pass), slew, antennas, LVS with the macros as black boxes, IR drop, gate-level simulation,
equivalence, crossings and every check of the RTL and the constraints. Global routing has no
overflow, and the ECO's detailed route ends without violations.

Open, each with its row in `signoff/pending` and its figure from the fourth pass's sign-off:

- Setup misses by 0.183 ns at 27 endpoints in `func` and `bist` (TNS -1.25 ns). The five worst
  end in the BIST sequencer's wait counter and fail flags. The worst path runs from slot 6's read port to the BIST sequencer's wait counter at the west end, through a
  buf_1 and an inv_1 each driving 0.11 to 0.14 pF, and its capture clock arrives 0.39 ns before
  its launch clock. The ECO repaired on the routing stage's extraction and then routed the whole
  layout from its guides, so the repair did not see these wires.
- One output pin drives 303.8 fF against 300 fF (`g_output[2].u_egress.out_data[4]`).
- 325 ports meet logic with no buffer between (299 on the second pass, where the open electrical
  row held it without naming it). The flow inserts no port buffers; this is not yet attempted.
- The final database of this pass had lost the detailed router's patches, because the ECO wrote
  it after extracting: 19,607 minimum-area and 3 spacing violations on Metal2 to Metal4.
  The ECO of commit 5c03e4c writes its database before it extracts, and on the same routed
  database its layout passes sign-off's routing, antenna and DRC checks; the rest of sign-off
  has not run on it.
- Own check: port-register skew 389 ps for `clk` against 150 ps on the final layout (130 ps after
  the tree), earliest at `in3_tdest[1]`, latest at `out1_data[56]`. Sign-off's own port-skew bar
  (500 ps) passes.

The ECO keeps no stored wires: the router reads 111 of the routing stage's wires back as
diagonal (DRT-1010) and, with those nets cleared, stops at pins without access points
(DRT-1231), so the ECO's first route starts from its guides. Weaknesses known and not yet
mended: clock insertion at the port registers is about 4.3 ns at the slow corner; detailed
routing in the routing stage leaves Metal5 violations at the north edge of the dense grid
windows (run record *Metal5 shorts at a window's edge*); the `bist_mode` assertion is shown to
fire only on a flag copy that stays set, since a lag of one or two cycles passes the bench. The
locked size limit (`cells = 64000`) is twice the requirements' estimate of 32,000; the design
comes to 62,876 cells at the smallest legal `CELLS_PER_INPUT`, which the size check allows.

The outline is frozen as the locked die-area goal holds it: a core of 4,560.96 x 1,141.56 um in a
die of 4,581.12 x 1,164.24 um, which the floorplan stage keeps for any netlist. The RTL changed
once since the freeze, with its reason from the second pass's sign-off extraction: A_MEN of
`g_input[3]` bank 0 missed setup by 2.39 ns on a path from the BIST sequencer at the west end
through 17 cells, so each cell buffer blocks its bank accesses by its own registered copy of the
BIST flag (specification, Memory test).

Release 1.0 has not been made. Its sign-off run was started beside the fourth pass's record run and stopped once the lost
patches were found, so it has no verdict. The hand-off scripts and integration notes are in place
(`make handoff`, doc/integration.rst), and the notes' figures are still the second pass's.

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
empty HOME at commit 953194b in 18 minutes on 8 threads, while an ECO run shared the machine.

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
