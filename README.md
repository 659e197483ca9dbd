# Shadbush-VOQ

Shadbush-VOQ is the switching core of a satellite payload router ASIC: an eight-port
virtual-output-queued cell switch with exhaustive dual round-robin matching. Each input takes
AXI4-Stream packets, segments them into 64-byte cells and keeps them in eight virtual output
queues in two SRAM macros. A scheduler matches inputs to outputs once per cycle, and an 8x8
crossbar of 72-bit words sends each output one word per cycle against credits from its egress
neighbour. The block is one flat level, `shadbush_voq`, in IHP SG13G2 at 140 MHz, with 16
RM_IHPSG13_1P_256x64_c2_bm_bist macros, an AXI4-Lite register file on a 70 MHz clock, memory
BIST and full scan.

![Final layout of release 1.2, supply grid hidden](runs/release-1.2-routed.png)

The picture is the final layout of release 1.2 ([release-1.2](runs/release-1.2.rst)): the 16
macro columns against the north edge, the logic columns between them, the south band that
carries the crossbar, and the control column at the west end.

## Targets and results

**Sign-off passes on release 1.2, the block's current release, and every own check passes on
it.** Release 1.2 is the final layout of commit 0438598 ([release-1.2](runs/release-1.2.rst)).
`make signoff SIGNOFF_ARGS=--record` in a clean clone of that commit (its stages up to routing
taken from a clean run of commit 56cab2a, whose inputs to those stages are the same by content)
printed SIGNOFF PASS (29 passed), and its own checks all passed; the release run (`signoff run
signoff/shadbush_voq.toml --release`) on the same layout printed SIGNOFF PASS (30 passed, lock and record included). `signoff/pending`
is empty. The table's figures come from that record run unless a row names another; bench,
coverage and mutant figures come from the same run and from CI. The commits after 0438598
change run records, documents and `signoff/pending` only, so `make signoff` at the head rebuilds release 1.2.
Release 1.1 (commit 56f76e9, [release-1.1](runs/release-1.1.rst)) stays buildable: `git
checkout 56f76e9 && make signoff` rebuilds it from synthesis with the flow, constraints and RTL
of that commit.

| target | specification | measured | run |
|---|---|---|---|
| throughput, peak workload | at least 95% | 100.0% on the RTL and on the final netlist | bench `+test=workload`, sign-off `gatesim` |
| uncontended latency | at most 11 cycles | 9 cycles on the RTL and on the final netlist | bench `+test=latency`, sign-off `gatesim` |
| clock | 140 MHz (7.142 ns), 200 ps setup uncertainty, 5% OCV, and 400 ps between `clk` and `lite_clk` | met: worst setup +0.2405 ns over every mode at both corners, `u_scheduler.output_partner_flag[0]` to `grant_passed[62]` (release 1.1: +0.0492 ns) | release-1.2, sign-off `slack` |
| hold, every corner | 50 ps uncertainty, 250 ps between `clk` and `lite_clk` | met in every mode and corner (worst +0.0617 ns, fast corner, into `u_csr.axil_rdata[14]`) | release-1.2, sign-off `slack` |
| clock skew at the port registers | under 150 ps, slow corner | 147 ps for `clk` (3.616 to 3.762 ns) and 134 ps for `lite_clk` on the final layout with sign-off parasitics (own check, passes; release 1.1: 399 ps) | release-1.2, `scripts/port_register_clock.sh`, sign-off `clocks` |
| clock slew | 150 ps | passes | sign-off `clocks` |
| clock fanout | Liberty's 8 | no clock buffer over 8 | sign-off `electrical` |
| slew, load | Liberty limits | met at every corner | sign-off `electrical` |
| a buffer at each switching port | sign-off's rule | met | sign-off `electrical` |
| global route | no overflow | no overflow; setup -0.136 ns after the repair on the global routes (release 1.1: -0.625 ns) | release-1.2 |
| detailed route | clean | the routing stage: 0 violations, antennas repaired in the stage (94, 3, then 0 nets); the ECO routes only the nets it changes (second round: 65 nets, 93,211 of 93,290 wires kept) | release-1.2 |
| routing rules on the final database | clean | passes (6 of 6) | sign-off `routing` |
| antennas | clean | clean | sign-off `antenna` |
| DRC | clean | passes (3 of 3; macros as black boxes, density and the kit's extra rules not run at this size) | sign-off `drc` |
| LVS | clean | clean (the macros as black boxes) | sign-off `lvs` |
| static IR drop | 2% per rail at 1.25 x peak power | 6.32 mV on VDD and 7.02 mV on VSS (0.59% and 0.65% of 1.08 V) at 1.25 times the workload's 177.06 mW; sign-off's IR check passes | sign-off `ir`, `scripts/current_density.py` |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.4% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20; the two survivors change no port (reasons at their nearest bench checks) | sign-off `mutants` |
| gate-level simulation | every run on the synthesized and final netlists | passes on both (24 of 24 items) | sign-off `gatesim` |
| equivalence, RTL to final netlist | equivalent | passes (with `scan_en` low) | sign-off `equiv`, `rtl` |
| scan shift through every chain | 16 chains | all 16 flush (2,330 cycles) on the placed and final netlists | `make scan-check` (CI), `make signoff` |
| no control output unknown after reset | four-state simulation | none on the RTL, the placed and the final netlists (3 of 3 with its bad case) | `make reset-check` (CI), `make signoff` |
| spare cells | about 1% of the cells, one within about 100 um of any register | 2,160 cells in 216 groups (1,296 logic spares, 2.06% of the logic cells); every kind within 92.8 um of every register on the final layout | `make spare-check` (CI), `make signoff` |
| size | planned about 32,000 cells | 62,876 cells synthesized, 1.013 mm2, at `CELLS_PER_INPUT` = 40 (62,370 and 1.008 mm2 at freeze, before each cell buffer took its own copy of the BIST flag) | third-pass, fifth-pass |
| utilization | 48% at the floorplan, 4:1 | 48.1% at the floorplan of the frozen outline (core 4,560.96 x 1,141.56 um, die 4,581.12 x 1,164.24 um, inside the locked die-area goal); 43.4% of the core less macros on the final layout | release-1.2 |
| current density | under 70% of the LEF limit | 41.4% (Metal1 strap on VSS at 2,055.88, 631.26 um), worst via 11.0% (Via4 on VSS at 2,901.55, 571.83 um), at 1.25 times the workload's power and 1.08 V | `make signoff` (`scripts/current_density.py`) |
| march test on all 16 macros | passes on the final netlist | passes on the RTL, the synthesized and the final netlists | sign-off `bench`, `gatesim` |

## The output disable ECO (revision 1, in progress)

The next change to the released block is a metal-only functional ECO: a register OUTPUT_DISABLE
(0x014) that takes an output out of service, so that packets for it are dropped at every input,
and a revision field in CONFIG (bits 19:16, 1 with the change). Release 1.2's RTL and scripts
stay as they are. The change's RTL, testbench, model and documents are the patch
`eco/output_disable.patch`, which `make eco-source` applies to a copy of the tree in
`build/output_disable/source` (its documents there are the changed specification, interface and
design review, rows O1 to O18). `make eco-output-disable` runs the stage
`flow/scripts/eco_output_disable.tcl` on release 1.2's final database: it builds the change from
spare cells alone, with no cell added, removed, resized or moved, and routes only the nets that
it changes. `signoff/shadbush_voq_output_disable.toml` signs the ECO's layout off with the same
locked limits, a `[frozen]` table and the ECO's goals (no cell added, removed, resized or moved,
at most 1,000 nets rerouted).

The run record [eco-output-disable](runs/eco-output-disable.rst) gives the runs that decided the
stage's form. The table gives its eleventh and twelfth runs on release 1.2's final database
outside `make` (as a clean clone of commit 0438598 built it; a clean clone of commit 45722b8
rebuilt the same database byte for byte), with the stage of commit 5a6dd33 and of commit 2fb449f (the head's),
and with sign-off's checks run on each one group at a time through a copy of the ECO's
configuration that points at the run's files. They are trials, not sign-off runs.

![The ECO's changed nets in red over the layout's macros, eleventh run](runs/eco-output-disable-eleventh-changed-nets.png)

| target | goal | eleventh run (5a6dd33) | twelfth run (2fb449f) | check |
|---|---|---|---|---|
| cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 (248 spares used, no tie-high cell) | 0, 0, 0, 0 (248 spares) | sign-off `frozen`, goals |
| nets rerouted | at most 1,000 | 717 | 708 | sign-off `frozen`, goals |
| ports, pins, outline, placement, base layers, clock tree, TopVia1, TopMetal1 | unchanged | unchanged (10 of 10) | unchanged (10 of 10) | sign-off `frozen` |
| masks | Metal2 to Metal5, Via1 to Via4 | shapes changed on those alone | the same | the stage's log |
| equivalence to the synthesized patched RTL, and to the patched RTL | equivalent | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 | sign-off |
| setup and hold, every mode and corner | met | 63 of 63 | **61 of 63**: -0.096 ns at `u_csr.axil_rdata[2]` | sign-off `slack` |
| slew, load, fanout, port buffers | Liberty limits, a buffer at each port | **9 of 28** | **16 of 28**: 378 and 343 fF on two spare buffers, 2.84 ns slew on one net | sign-off `electrical` |
| clocks, constraints, exceptions, corners | clean | 24 of 24, 26 of 26, 3 of 3, 15 of 15 | 24 of 24, 26 of 26, 3 of 3, 15 of 15 | sign-off |
| routing, DRC, LVS, placement, grid, antennas, macros | clean | 6 of 6, 3 of 3 (density not checked), 10 of 10, 3 of 3, 7 of 7, 1 of 1, 7 of 7 | not run | sign-off |
| port-register skew | under 150 ps | **163 ps** | **162 ps** | `scripts/port_register_clock.sh` |
| scan shift, four-state reset, spare cells, floorplan rules | pass | pass; chain 0 has 107 flip-flops (99 before), 2,351 cycles | not run | own checks |
| bench, coverage and mutants on the patched RTL | every run; 90%; 26 of 30 and 14 of 20 | 12 of 12 runs, throughput 100%, latency 9 cycles; 99.5% lines, 99.4% branches; 28 of 30 and 20 of 20 | the same RTL | sign-off on the patched copy, CI |

Open on the ECO: the slack, load, slew and skew misses above, its power, IR drop and gate-level
simulation on a routed form, the integration notes of revision 1, and release 1.3 (the
record and release runs of both configurations from a clean clone), which has not been built.
The ECO is therefore not signed off, and release 1.2 stays the current release. The
twelfth run's misses (`electrical`, `slack` and the port-register skew) stand in
`signoff/pending` with their figures, causes and attempts so far.

## What release 1.2 changed

Each change has a row in the design review (doc/design_review.rst). The sixth pass
([sixth-pass](runs/sixth-pass.rst)) ran them one by one; release 1.2 is their sum.

| change | commit | release 1.2 | release 1.1 |
|---|---|---|---|
| block idle without the read ports, asserted (C16), taking the 3 mm path to `u_mbist_ctrl.wait_count[3]` away | 8fb84e8 | path gone from the worst paths; tree stage setup +0.007 ns | +0.049 ns at sign-off, -0.682 ns at the fifth pass's tree stage |
| 200 ps window between `clk` and `lite_clk` as inter-clock uncertainty (C19) | 6416475 | hold +0.0617 ns at sign-off with the window | window not checked (129 ps of lag allowed) |
| rebuffer chains taken out where the repairs string them, no hold repair from the test inputs (C13, C20) | 224b341, 183bb0c | no chain; detailed routing starts at -0.136 ns | 40-cell chain; -0.625 ns |
| dense windows on whole gcell rows (C12); antennas repaired in the routing stage | 224b341, c80051e | routing stage 0 violations, 0 antenna nets | 0 violations after the ECO's route from the guides |
| spare cells at placement (C18, V17 to V24) | 128cf43, c9a7b1e | 2,160 cells, every kind within 92.8 um of every register; DRC, LVS and sign-off pass | none |
| ECO on the stored wires, port-register balance in up to two rounds (C17, C15) | 50bc143, 0aad143, 66f3039 | round 1: 88,561 of 93,287 wires kept; round 2: 93,211 of 93,290; spread 218 to 147 ps | every wire routed again (2.5 hours); 399 ps |
| drivers of long wires sized up in the ECO, the round that meets the spread kept first (C21) | 0438598 | setup +0.2405 ns at sign-off | +0.018 ns on the flow's extraction of the same routed database without the step |

## What is closed and what is open

Closed: the specification, interface and integration documents, the design review tables, the
reference model, the full RTL at full size, the self-checking testbench (all twelve runs pass on
the RTL and on the synthesized and final netlists, with coverage and both mutant bars met), the
constraints of the `func`, `shift` and `bist` modes, and the flow as scripted stages in `make`:
synthesis, floorplan, scan, grid, placement with port buffers and spare cells, clock tree,
routing, ECO on the routed database, final (GDS, netlist, SPEF per corner), hand-off views and
`make handoff`. Every sign-off class passes on release 1.2, and so does every own check;
`signoff/pending` holds no row.

Open: nothing in `signoff/pending` for release 1.2. Sign-off does not run the kit's extra DRC
rules or the density check at this size, as its release run notes. The output disable ECO is
open as its section above says, and its three misses on the twelfth run stand in
`signoff/pending`; its configuration has had no whole sign-off run yet.

Weaknesses known and not yet mended: the ECO's route on the stored wires stopped once at pins
without access points (DRT-1231) on the fifth pass's ECO with its rebuffer chains removed, which
is not understood, so the ECO falls back to the guides when that happens (not met on release
1.2); the preset and clear arcs of the flip-flops are not timed, so the core reset's clear of
registers that the register file reads is not checked against the clock window (V14); four
spare groups stand in the grid's dense Metal5 windows (V24); the ECO's closing placement and
antenna checks read the last round's database, which on release 1.2 is the round it keeps; the
port-register skew passes with 3 ps to spare (147 ps), so another route may miss it; clock
insertion at the port registers is about 3.6 to 3.9 ns at the slow corner; the `bist_mode`
assertion is shown to fire only on a flag copy that stays set, since a lag of one or two cycles
passes the bench. The locked size limit (`cells = 64000`) is twice the requirements' estimate
of 32,000; the design comes to 62,876 cells at the smallest legal `CELLS_PER_INPUT`, which the
size check allows.

The outline is frozen as the locked die-area goal holds it: a core of 4,560.96 x 1,141.56 um in a
die of 4,581.12 x 1,164.24 um, which the floorplan stage keeps for any netlist. The RTL changed
twice since the freeze. First, from the second pass's sign-off extraction: A_MEN of
`g_input[3]` bank 0 missed setup by 2.39 ns on a path from the BIST sequencer at the west end
through 17 cells, so each cell buffer blocks its bank accesses by its own registered copy of the
BIST flag (specification, Memory test). Second, from sign-off's slack report on commit 43751fa
(-0.049 ns from `g_input[5].u_read.bus_destination[5]` to `u_mbist_ctrl.wait_count[3]`): the
block idle that decides a memory test's start leaves the read ports out, since the rest of the
block is busy whenever a read port is, and an assertion checks that at every edge (commit
8fb84e8).

Release 1.2's exit criteria on the final netlist, from the record run at commit 0438598 and
quoted in the hand-off manifest of `make handoff` (run at commit 6c60dec, which changes no flow
input): throughput 100.0% on the peak workload, uncontended latency 9 cycles, the march over
all 16 macros passing (BENCH PASS with BIST_STATUS done and pass), and all 16 scan chains
flushing. The integration notes (doc/integration.rst) carry tables written by
`scripts/integration_tables.py --document` from release 1.2's layout and its record run, with
the clock window measured: `lite_clk` may lag `clk` at the pins by 262 ps and lead it by 494 ps.
Release 1.1 (commit 56f76e9), release 1.0 (the fifth pass's layout, SIGNOFF FAIL on setup
-0.187 ns) and a first release candidate before it (commit 1159459) are superseded.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `shadbush_voq.sv` is the top |
| `tb/` | the self-checking testbench (twelve runs, listed in `design.json`) |
| `model/` | the Python reference model; `tests/test_model.py` holds it to the documents |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS synthesis settings and the team's Tcl stages (floorplan, macros, pins, scan, grid, placement, clock tree, routing, ECO, final, views, reports, picture) |
| `signoff/` | sign-off configurations (release 1.2's and the output disable ECO's, sharing `shadbush_voq.implementation.toml`), the locked limits and the open items |
| `eco/` | the output disable change's patch of the RTL, testbench, model and documents |
| `scripts/` | the project's own checks: floorplan and pin rules, scan shift, four-state reset, port-register clock, current density, spare cells and the assertions' bad RTL copies, each with bad cases in `tests/cases/`, and `signoff_checks.sh`, which `make signoff` runs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the reference model's tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis through placement
with the flow's own checks (no untimed endpoint, no constraint that matches nothing, macros
legal, every supply pin connected), the early sign-off on the placed database, the floorplan
rule check, the scan, reset and spare-cell checks, each own check with its bad cases, the bad RTL copies
that named assertions must stop (`make assertion-cases`), and the output disable ECO's patch
applied to a copy of the tree (`make eco-source`) with that copy's model tests and the ECO
configuration's `lock`, `design` and `bench` on its RTL. It passed from a clean clone with an
empty HOME at commit 5a6dd33 in about 25 minutes on 8 threads, at commit 2d132f7 in 28 minutes
beside a sign-off run, and at commit 3179322, with the ECO's rows in `signoff/pending`, in 26
minutes ("ci: 12 passed, 0 failed" each time); the commit after it changes this file only.

`make` builds every stage into `build/flow` (`synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `final`, `views`), rerunning a stage only when the content of its inputs changes. The
output disable ECO has stages of its own in `build/output_disable`: `make eco-source` (the
patched copy), `eco-synth` (its synthesis, the reference of the equivalence check),
`eco-output-disable` (the ECO stage on release 1.2's final database), `eco-final` and
`eco-picture`. `make signoff` runs `signoff run signoff/shadbush_voq.toml` and the own checks on
release 1.2's final layout (`build/signoff/summary.txt`), then builds the ECO and runs its
configuration and the own checks on the ECO's layout (`build/signoff/output_disable-checks/summary.txt`);
each run's summary stands for the content of its inputs, so a make that stops part way goes on
from the run that changed. The two sign-off runs take about an hour each, and the ECO's stages
about 45 minutes on 8 threads, after the release's stages. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make handoff` writes the hand-off set (GDS, LEF, Liberty per corner, final
netlist, SPEF per corner, SDC per mode, grid, IR and current-density reports, integration tables
and a manifest of each file's commit and run) into `build/handoff` from the final layout and its
sign-off run, running the sign-off first where it is missing or older than the layout, and the
ECO's set, with its list of changed layers and spares, into `build/output_disable/handoff`. `make
report`, `make picture`, `make scan-check`, `make reset-check` and `make spare-check` work on the placed database.
The whole flow runs for hours.

Tools used, as installed on the machine: OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest for
the model's tests, and the `signoff` command, which is the project's sign-off.
