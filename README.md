# Shadbush-VOQ

Shadbush-VOQ is the switching core of a satellite payload router ASIC: an eight-port
virtual-output-queued cell switch with exhaustive dual round-robin matching. Each input takes
AXI4-Stream packets, segments them into 64-byte cells and keeps them in eight virtual output
queues in two SRAM macros. A scheduler matches inputs to outputs once per cycle, and an 8x8
crossbar of 72-bit words sends each output one word per cycle against credits from its egress
neighbour. The block is one flat level, `shadbush_voq`, in IHP SG13G2 at 140 MHz, with 16
RM_IHPSG13_1P_256x64_c2_bm_bist macros, an AXI4-Lite register file on a 70 MHz clock, memory
BIST and full scan. Revision 1 adds OUTPUT_DISABLE, which takes an output out of service.
Release 1.3 made it as a metal-only change of release 1.2's layout; the tree's RTL now holds
revision 1 itself, with the AXI4-Lite slave abandoning an access that never transferred, and
the next layout is made from it.

![Release 1.3: the ECO's changed nets in red over release 1.2's layout](runs/release-1.3-changed-nets.png)

The picture is the final layout of release 1.3 ([release-1.3](runs/release-1.3.rst)), release
1.2's layout with the nets that the output disable ECO routed in red: the 16 macro columns
against the north edge, the logic columns between them, the south band that carries the
crossbar, and the control column at the west end.

## Targets and results

**The head's RTL has no layout yet.** It is revision 1 with one fix: the AXI4-Lite slave
abandons a write or read whose valids are low at the pins at its transfer edge, as a master
that enters its reset leaves them (specification, Lite reset alone). `make` builds its layout;
a clean clone of commit 352ad41 ran it to global route (setup -0.172 ns after repair, hold
-0.004 ns at the fast corner before the routing stage's repair, no overflow), and no layout of it
was finished. The layouts signed off are release 1.2 (commit
0438598) and release 1.3, the output disable ECO on release 1.2's final database, whose stages
and sign-off run with the Makefile of commit 1ec058b ([release-1.3](runs/release-1.3.rst)).
Release 1.3 passed its record run (`SIGNOFF PASS shadbush_voq-output_disable: 30 passed`, every
own check of that time passing), but its release run (`--release`) was not made, so release 1.2,
which passed both, stays the current release.

Both layouts carry the AXI4-Lite fault that the head's RTL mends. The own check
`scripts/reset_clear_timing.sh` now times the core reset's clear at the output ports (run record
[reset-clear-timing](runs/reset-clear-timing.rst)): on release 1.2's final layout, rebuilt from
synthesis in a clean clone of commit f8bd68f and read with the final stage's extraction, all 72
ports that the core reset clears miss at the slow corner, by up to 3.41 ns (`out7_valid`; the
TREADY outputs by 0.18 to 1.21 ns), while the fast corner and the lite reset's 41 AXI4-Lite
outputs pass (+2.23 ns). Release 1.3 keeps release 1.2's cells and reset tree and was not
measured. The miss stands in `signoff/pending`, and no mend has been made (design review R1 to R8). The table's
figures come from the record runs of release 1.2 (0438598) and release 1.3 (09cb9ba) unless a
cell names another run.

| target | specification | release 1.3 (output disable ECO) | release 1.2 | check |
|---|---|---|---|---|
| throughput, peak workload | at least 95% | 100.0% on the patched RTL and on the final netlist | 100.0% on the RTL and on the final netlist | bench `+test=workload`, sign-off `gatesim` |
| uncontended latency | at most 11 cycles | 9 cycles on the patched RTL and on the final netlist | 9 cycles on the RTL and on the final netlist | bench `+test=latency`, sign-off `gatesim` |
| clock | 140 MHz (7.142 ns), 200 ps setup uncertainty, 5% OCV, 400 ps between `clk` and `lite_clk` | met: worst setup +0.1517 ns, `g_input[7].u_ingress.beat_enable` to `g_input[7].u_queues.in_flight[5]` | met: worst setup +0.2405 ns, `u_scheduler.output_partner_flag[0]` to `grant_passed[62]` | sign-off `slack` |
| hold, every corner | 50 ps uncertainty, 250 ps between `clk` and `lite_clk` | met (worst +0.0478 ns, fast corner, a copy flip-flop into the next one's scan input) | met (worst +0.0617 ns, fast corner, into `u_csr.axil_rdata[14]`) | sign-off `slack` |
| clock skew at the port registers | under 150 ps, slow corner | 147 ps for `clk` (3.618 to 3.765 ns, the eight `beat_enable` registers included), 134 ps for `lite_clk` | 147 ps for `clk` (3.616 to 3.762 ns), 134 ps for `lite_clk` | `scripts/port_register_clock.sh` |
| clock slew, clock fanout | 150 ps; Liberty's 8 | pass (24 of 24); the eight new clock buffers drive one register each | pass | sign-off `clocks`, `electrical` |
| slew, load, fanout, a buffer at each port | Liberty limits; sign-off's rule | met at every corner (28 of 28) | met at every corner | sign-off `electrical` |
| routing rules, antennas | clean | pass (6 of 6); antennas clean after the antenna stage (1 of 1) | pass (6 of 6), clean | sign-off `routing`, `antenna` |
| DRC | clean | passes (3 of 3, 862 rules, 4,477 s; as release 1.2) | passes (3 of 3; macros as black boxes, density and the kit's extra rules not run at this size) | sign-off `drc` |
| LVS | clean | clean (10 of 10, the macros as black boxes) | clean (the macros as black boxes) | sign-off `lvs` |
| static IR drop | 2% per rail at 1.25 x peak power | 5.08 mV worst in sign-off's IR run (0.42%) at the workload's 177.52 mW; 6.31 mV on VDD and 7.03 mV on VSS (0.58% and 0.65% of 1.08 V) at 1.25 times the workload's 177.5 mW | 6.32 mV on VDD and 7.02 mV on VSS (0.59% and 0.65% of 1.08 V) at 1.25 times 177.06 mW | sign-off `ir`, `scripts/current_density.py` |
| current density | under 70% of the LEF limit | 41.4% (Metal1 strap on VSS), worst via 11.0% (Via4 on VSS) at 1.25 times the workload's 177.5 mW | 41.4% (Metal1 strap on VSS), worst via 11.0% | `scripts/current_density.py` |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.4% branches of the patched RTL | 99.5% lines, 99.4% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 (default draw, none in the change's logic) | 28 of 30, 20 of 20 | sign-off `mutants` |
| gate-level simulation | every run on the synthesized and final netlists | passes on the synthesized patched RTL and the final netlist (24 of 24 items) | passes (24 of 24 items) | sign-off `gatesim` |
| equivalence, RTL to final netlist | equivalent | passes against the synthesized patched RTL and the patched RTL (6 of 6 each, `scan_en` low) | passes (with `scan_en` low) | sign-off `equiv`, `rtl` |
| scan shift through every chain | 16 chains | all 16 flush (2,351 cycles; chain 0 107 flip-flops, chains 3 and 10 773) | all 16 flush (2,330 cycles) | `scripts/scan_shift.sh` |
| output ports low at edge *A* + 2 of a reset | the core reset's clear within 3.34 ns (egress) and 4.04 ns (TREADY) of the mean clock, the lite reset's within 6.98 ns | not measured (release 1.2's cells and reset tree) | misses: 72 of 72 core-reset ports at the slow corner, worst -3.407 ns at `out7_valid`, TREADY -0.18 to -1.21 ns; fast corner +0.691 ns; lite reset +2.232 ns (final stage's extraction, layout rebuilt at f8bd68f) | `scripts/reset_clear_timing.sh` |
| AXI4-Lite access dropped at a lite reset | no effect, no response | acts on it (fault, mended in the head's RTL) | acts on it | bench `+test=resets` on the head's RTL |
| no control output unknown after reset | four-state simulation | none on the final netlist | none on the RTL, the placed and the final netlists | `scripts/reset_four_state.sh` |
| spare cells | about 1% of the cells, one within about 100 um of any register | 344 spares in use (168 buffers, 90 mux2, 24 flip-flops, 56 diodes, 6 inverters); no region without a kind | 2,160 cells in 216 groups, every kind within 92.8 um of every register | `scripts/spare_cells.sh` |
| floorplan and pin rules | the specification's | pass (with its three bad cases failing as expected) | pass | `scripts/check_floorplan_cases.sh` |
| power, peak workload | reported | 177.52 mW (typical corner) | 177.06 mW (typical corner) | sign-off `power` |
| size | planned about 32,000 cells | the same cells as release 1.2 | 62,876 cells synthesized, 1.013 mm2 | size |
| utilization | 48% at the floorplan, 4:1 | the same placement | 48.1% at the floorplan of the frozen outline; 43.4% of the core less macros on the final layout | release-1.2 |
| march test on all 16 macros | passes on the final netlist | passes on the final netlist | passes on the RTL, the synthesized and the final netlists | sign-off `bench`, `gatesim` |

## The output disable ECO (revision 1, release 1.3)

Release 1.3 is release 1.2 with one functional change made in metal alone: a register
OUTPUT_DISABLE (0x014) that takes an output out of service, so that packets for it are dropped
at every input, and a revision field in CONFIG (bits 19:16, 1 with the change). The change's
RTL, testbench, model and documents were the patch `eco/output_disable.patch` to release 1.2's
tree; the tree now holds them itself, so the patch no longer applies at the head, and the ECO's
files stay in the tree outside the build and CI: the patch, the stages
`flow/scripts/eco_output_disable.tcl` and `flow/scripts/eco_output_disable_antenna.tcl`, the
picture script `flow/scripts/eco_picture.tcl`, `scripts/eco_design.py` and the configuration
`signoff/shadbush_voq_output_disable.toml`. They run with the Makefile of commit 1ec058b, where
`make eco-source` applies the patch to a copy of the tree in `build/output_disable/source` and
`make eco-output-disable` runs the ECO stage on release 1.2's final database and then its
antenna stage. The stages build the change from spare cells alone, with no cell added, removed,
resized or moved, and route only the nets that they change. The configuration signs the ECO's
layout off with the same locked limits, a `[frozen]` table whose start is release 1.2's final
database, and the ECO's goals (no cell added, removed, resized or moved, at most 1,000 nets
rerouted).

How the change is built (run record [eco-output-disable](runs/eco-output-disable.rst)):

- Eight spare flip-flops on `lite_clk` near the register file hold OUTPUT_DISABLE, each with a
  hold mux on the write decode, and join the `lite_clk` scan chain.
- The read data registers of bits 7:0 take the register through their scan inputs: their scan
  enable is `scan_en` or the read of index 5, and each one's scan input is its OUTPUT_DISABLE
  bit, which stands just ahead of it in the chain, so their data paths keep release 1.2's
  timing (design review O19).
- Two copies in the `clk` domain (design review O12), for inputs 0 to 3 and 4 to 7, feed each
  input's 8:1 mux, whose select is the `tdest` bits from a spare buffer beside each pin; the
  result clears the input register's enable for a first beat.
- Each input's `beat_enable` register becomes a port register, so a spare buffer ahead of its
  clock pin brings its clock into the port registers' window (design review O14, O20), and on
  input 7 a spare buffer takes over a long wire of the paths that start there (O21).
- The antenna stage hangs a gate that the stage's diode rounds left over the rule, and new
  drivers that its own extraction finds over the load limit, on spare inverters.

| ECO target | goal | release 1.3 | check |
|---|---|---|---|
| cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | sign-off `frozen`, goals |
| nets rerouted | at most 1,000 | 797 | sign-off `frozen`, goals |
| ports, pins, pin order, outline, placement, base layers, clock tree, TopVia1, TopMetal1 | unchanged (clock tree: the spare flip-flops and the eight clock buffers under `except`) | unchanged (10 of 10) | sign-off `frozen` |
| masks | metal and via layers only | Metal2 to Metal5 and Via1 to Via4 (shapes changed by the ECO stage and its antenna stage) | the stages' logs, `make handoff` |
| spares used | from the groups within reach | 344 (168 buffers, 90 mux2, 24 flip-flops, 56 diodes, 6 inverters; no nand2 or delay cell) | `scripts/spare_cells.sh` |
| bench's throughput and latency on the ECO's netlist | as the locked limits | 100.0% and 9 cycles | sign-off `gatesim` |
| mutants in the change's logic | caught | three drawn with seeds 4 and 5 (the default draw places none there), each caught | `signoff run ... --only mutants --seed N` |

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
the head's RTL, with coverage 99.5% of lines and 99.4% of branches and mutants 28 of 30 and 20 of
20), the constraints of the `func`, `shift` and `bist` modes, and the flow as scripted stages in
`make`: synthesis, floorplan, scan, grid, placement with port buffers and spare cells, clock
tree, routing, ECO on the routed database, final (GDS, netlist, SPEF per corner), hand-off views
and `make handoff`. Release 1.2 passes sign-off in its record and release runs, and every own
check of that time passes on it. Release 1.3 passes sign-off in its record run (30 passed), with
every own check of that time passing on it.

Open:

- The head's layout: not built. `make` from a clean clone builds it, and `make signoff` signs
  it off; on this RTL only a trial to global route has run.
- The core reset's clear at the output ports (`reset_clear_timing` in `signoff/pending`):
  72 of 72 ports miss at the slow corner on release 1.2's final layout (worst
  -3.407 ns at `out7_valid`), and 72 of 72 at the head's clock-tree stage (worst -3.853 ns). The
  second synchronizer stage per port that was proposed failed its review (design review R1 to
  R8), so a mend must keep one second stage and make the clear paths visible to the flow's
  repairs; until then the integration notes require the neighbours to be reset with `rst_n`.
- Release 1.3's release run (`--release` of its configuration): not made, and the integration
  notes of revision 1 still carry release 1.2's tables of pins, timing and supply.
- Sign-off does not run the kit's extra DRC rules or the density check at this size, as its
  release run notes.

Weaknesses known and not yet mended: the ECO's route on the stored wires stopped once at pins
without access points (DRT-1231) on the fifth pass's ECO with its rebuffer chains removed, which
is not understood, so the ECO falls back to the guides when that happens (not met on release
1.2); the preset and clear arcs of the flip-flops are timed by the own check only for the registers
behind output ports, so the core reset's clear of registers that the register file reads is not
checked against the clock window (V14), and the Liberty views carry no clear arcs; four
spare groups stand in the grid's dense Metal5 windows (V24); the ECO's closing placement and
antenna checks read the last round's database, which on release 1.2 is the round it keeps; the
port-register skew passes with 3 ps to spare (147 ps), so another route may miss it; clock
insertion at the port registers is about 3.6 to 3.9 ns at the slow corner; the `bist_mode`
assertion is shown to fire only on a flag copy that stays set, since a lag of one or two cycles
passes the bench. On the output disable ECO: sign-off's mutant draws other than its default
(seeds 2 to 5) caught 20 to 25 of 30 over all modules, under the bar of 26, with survivors in
the queue manager, scheduler, cell buffer, memory test and clock gates (the three draws that
reached the change's logic, seeds 4 and 5, caught each mutant there); the ECO's spare groups
near the register file and at the inputs' pins are nearly used up, so a further metal change
there would have to reach farther; the stage reads clock arrivals with an estimate of the new
clock nets' wire (0.25 fF for each um), which the routed extraction then confirms or not; the
antenna stage's inverter pairs add two stages to a few static OUTPUT_DISABLE and scan paths;
the worst clock slew rose from 98.0 to 145.9 ps (against 150 ps) at the new clock buffers of
the `beat_enable` registers, and the worst setup is now +0.152 ns on a path from input 7's
`beat_enable`, whose clock the ECO delays.
The locked size limit (`cells = 64000`) is twice the requirements' estimate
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
| `signoff/` | the sign-off configuration, the output disable ECO's (run at commit 1ec058b), both sharing `shadbush_voq.implementation.toml`, the locked limits and the open items |
| `eco/` | the output disable change's patch of release 1.2's tree, kept for release 1.3 (commit 1ec058b) |
| `scripts/` | the project's own checks: floorplan and pin rules, scan shift, four-state reset, port-register clock, reset clears at the output ports, current density, spare cells and the assertions' bad RTL copies, each with bad cases in `tests/cases/`, and `signoff_checks.sh`, which `make signoff` runs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the reference model's tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis through placement
with the flow's own checks (no untimed endpoint, no constraint that matches nothing, macros
legal, every supply pin connected), the early sign-off on the placed database, the floorplan
rule check, the scan, reset and spare-cell checks, each own check with its bad cases, and the bad
RTL copies that named assertions must stop (`make assertion-cases`). It passed from a clean clone
with an empty HOME at commit 352ad41 in about 40 minutes on 8 threads beside a routing stage,
and at commit 3afc8be in about 36 minutes alone ("ci: 9 passed, 0 failed" each time); the
commits after 3afc8be change this file, the reset clears' run record and its picture, and a
comment in `scripts/reset_clear_timing.tcl`, which CI does not run.

`make` builds every stage into `build/flow` (`synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `final`, `views`), rerunning a stage only when the content of its inputs changes. On 8
threads the stages take about 3 hours from a clean clone (release 1.2's took 17:40 to 22:05 on
this machine beside other runs). `make signoff` runs `signoff run signoff/shadbush_voq.toml` and
the own checks on the final layout (`build/signoff/summary.txt`); its summary stands for the
content of its inputs, so a make that stops part way goes on from the run that changed.
`SIGNOFF_JOBS=14` gives the sign-off run 14 jobs, while every stage keeps its 8 threads, since a
stage's result follows its thread count, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
`make handoff` writes the hand-off set (GDS, LEF, Liberty per corner, final netlist, SPEF per
corner, SDC per mode, grid, IR and current-density reports, integration tables and a manifest of
each file's commit and run) into `build/handoff` from the final layout and its sign-off run,
running the sign-off first where it is missing or older than the layout. `make report`, `make
picture`, `make scan-check`, `make reset-check` and `make spare-check` work on the placed
database.

Tools used, as installed on the machine: OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest for
the model's tests, and the `signoff` command, which is the project's sign-off.
