# Shadbush-VOQ

Shadbush-VOQ is the switching core of a satellite payload router ASIC: an eight-port
virtual-output-queued cell switch with exhaustive dual round-robin matching. Each input takes
AXI4-Stream packets, segments them into 64-byte cells and keeps them in eight virtual output
queues in two SRAM macros. A scheduler matches inputs to outputs once per cycle, and an 8x8
crossbar of 72-bit words sends each output one word per cycle against credits from its egress
neighbour. The block is one flat level, `shadbush_voq`, in IHP SG13G2 at 140 MHz, with 16
RM_IHPSG13_1P_256x64_c2_bm_bist macros, an AXI4-Lite register file on a 70 MHz clock, memory
BIST and full scan. Revision 1 adds OUTPUT_DISABLE, which takes an output out of service.
Release 1.3 made it as a metal-only change of release 1.2's layout. The tree's RTL holds revision 1
itself with two fixes: the AXI4-Lite slave abandons an access that never transferred, and at a
core reset the port registers take a synchronous clear one edge before the rest of the core
enters reset, so the ports change only on timed paths (specification, Resets). Release 1.4 is
that RTL's layout, laid out from synthesis. Its GDS breaks the kit's antenna rule at six macro
inputs, which sign-off does not read. The flow now places a diode beside every macro input and
every gate that a macro drives, and the head's layout is the same RTL laid out again with them.

![The head's final layout](runs/macro-diodes-final.png)

The picture is the head's final layout (run record [macro-diodes](runs/macro-diodes.rst)): the
16 macro columns against the north edge, the logic columns between them, the south band that
carries the crossbar, and the control column at the west end.

## Targets and results

**The head's layout passes sign-off but is not signed off, because one own check misses.** It is
the RTL of commit aab8992, release 1.4's, laid out again from synthesis with a diode beside every
macro input and every gate that a macro drives (run record [macro-diodes](runs/macro-diodes.rst),
stages of commit b2631d2). Its record run, `signoff run signoff/shadbush_voq.toml --record` at
b2631d2 in a clean clone, gave `SIGNOFF PASS shadbush_voq: 29 passed`, the kit's extra DRC rules
included, and its release run at the same commit with those figures gave `SIGNOFF PASS
shadbush_voq: 30 passed`. Every own check passes on it except `antenna_gds`, the kit's antenna
deck in its strict form on the GDS, which finds one input of a standard cell
(`g_input[0].u_ingress.beat_data[8]`) at a ratio of 200.64 against 200 on Metal2 and stays open
in `signoff/pending`. No macro input and no macro-driven gate is over the rule. The commits after
b2631d2 change the own check's handling of paths (725ab8d), `signoff/pending`, the record's
figures (`runs/signoff.csv`), the run records and this file, none of them a flow input.

Release 1.4 (commit ffbc446, run record [closing-eco](runs/closing-eco.rst)) passed its record
run (29 passed) and its release run at 1ee0d93 (30 passed), with every own check of that time
passing, but its GDS breaks the kit's antenna rule at six macro inputs on Metal3 (ratios 221 to
249 against 200, found by the strict form of the deck on a clean checkout of commit 0bbdbdd and
not measured again here), which neither sign-off nor its own checks read.

The layouts signed off before are release 1.2 (commit 0438598) and release 1.3, the output
disable ECO on release 1.2's final database, whose stages and sign-off run with the Makefile of
commit 1ec058b ([release-1.3](runs/release-1.3.rst)); release 1.3 passed its record run but its
release run was not made. Both carry two faults that release 1.4 and the head's layout mend: the AXI4-Lite slave acts
on an access that never transferred at a lite reset, and the core reset clears the output ports
asynchronously through its whole tree, which reaches them up to 3.41 ns too late for edge *A* + 2
on release 1.2's layout (`out7_valid`; run record [reset-clear-timing](runs/reset-clear-timing.rst)).
The head's column comes from its record run at b2631d2 and the own checks beside it; release
1.2's from its record run at 0438598.

| target | specification | head's layout (record run at b2631d2) | release 1.2 | check |
|---|---|---|---|---|
| throughput, peak workload | at least 95% | 100.0% on the RTL and on the final netlist | 100.0% on the RTL and on the final netlist | bench `+test=workload`, sign-off `gatesim` |
| uncontended latency | at most 11 cycles | 9 cycles on the RTL and on the final netlist | 9 cycles on the RTL and on the final netlist | bench `+test=latency`, sign-off `gatesim` |
| clock | 140 MHz (7.142 ns), 200 ps setup uncertainty, 5% OCV, 400 ps between `clk` and `lite_clk` | met: worst +0.0713 ns, the hold stage's recovery into `u_scheduler.service_count[52]`; worst data setup +0.1199 ns, `u_scheduler.output_partner_flag[4]` to `grant_output[16]` | met: worst setup +0.2405 ns, `u_scheduler.output_partner_flag[0]` to `grant_passed[62]` | sign-off `slack` |
| hold, every corner | 50 ps uncertainty, 250 ps between `clk` and `lite_clk` | met (worst +0.0488 ns, fast corner, `g_input[0].u_ingress.drop_count[10]` into `u_csr.axil_rdata[10]`) | met (worst +0.0617 ns, fast corner, into `u_csr.axil_rdata[14]`) | sign-off `slack` |
| clock skew at the port registers | under 150 ps, slow corner | 110 ps for `clk` (3.464 to 3.574 ns), 148 ps for `lite_clk` (3.502 to 3.651 ns) | 147 ps for `clk` (3.616 to 3.762 ns), 134 ps for `lite_clk` | `scripts/port_register_clock.sh` |
| clock slew, clock fanout | 150 ps; Liberty's 8 | pass (24 of 24), worst clock slew 96.4 ps | pass | sign-off `clocks`, `electrical` |
| slew, load, fanout, a buffer at each port | Liberty limits; sign-off's rule | met at every corner (28 of 28); worst macro pin 0.5451 ns against 0.5952 ns | met at every corner | sign-off `electrical` |
| routing rules, antennas | clean | pass (6 of 6), 0 antenna nets | pass (6 of 6), clean | sign-off `routing`, `antenna` |
| antennas in the GDS, macros' metal and gates included | the kit's rule (200 on metal) | misses: 2 gates of one input of `g_input[0].u_ingress.beat_data[8]` at 200.64 on Metal2, in `signoff/pending`; no macro pin or macro-driven gate over the rule (release 1.4: six macro inputs at 221 to 249 on Metal3) | not run | `scripts/antenna_gds.sh` |
| DRC | clean | passes (3 of 3, 862 rules with the kit's extra ones; macros as black boxes, density not checked) | passes (3 of 3; macros as black boxes, density and the kit's extra rules not run at this size) | sign-off `drc` |
| LVS | clean | clean (10 of 10, the macros as black boxes) | clean (the macros as black boxes) | sign-off `lvs` |
| static IR drop | 2% per rail at 1.25 x peak power | 6.44 mV on VDD and 6.49 mV on VSS (0.60% of 1.08 V each) at 1.25 times 174.82 mW | 6.32 mV on VDD and 7.02 mV on VSS (0.59% and 0.65% of 1.08 V) at 1.25 times 177.06 mW | sign-off `ir`, `scripts/current_density.py` |
| current density | under 70% of the LEF limit | 38.7% (Metal1 strap on VSS), worst via 11.7% | 41.4% (Metal1 strap on VSS), worst via 11.0% | `scripts/current_density.py` |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.4% branches | 99.5% lines, 99.4% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| gate-level simulation | every run on the synthesized and final netlists | passes (24 of 24 items) | passes (24 of 24 items) | sign-off `gatesim` |
| equivalence, RTL to final netlist | equivalent | passes (`equiv` 6 of 6, `rtl` 6 of 6, with `scan_en` low) | passes (with `scan_en` low) | sign-off `equiv`, `rtl` |
| scan shift through every chain | 16 chains | all 16 flush on the final netlist (chains of 107, 765 and 766 flip-flops) | all 16 flush (2,330 cycles) | `scripts/scan_shift.sh` |
| output ports low from edge *A* + 3 of a core reset and *A* + 2 of a lite reset | core reset: no asynchronous clear behind an output and every path to a port register timed; lite reset's clear within 6.98 ns of the mean clock | pass: the core's 72 port registers clear synchronously (worst path from the synchronizer +1.609 ns, judged by sign-off's setup); lite reset +0.947 ns slow setup, +0.394 ns fast hold | misses (asynchronous clear, ports at *A* + 2): 72 of 72 core-reset ports at the slow corner, worst -3.407 ns at `out7_valid`; lite reset +2.232 ns (layout rebuilt at f8bd68f) | `scripts/reset_clear_timing.sh` |
| AXI4-Lite access dropped at a lite reset | no effect, no response | abandoned, no effect and no response | acts on it | bench `+test=resets` |
| no control output unknown after reset | four-state simulation | none on the RTL and the final netlist | none on the RTL, the placed and the final netlists | `scripts/reset_four_state.sh` |
| spare cells | about 1% of the cells, one within about 100 um of any register | 2,160 cells in 216 groups, every kind within 92.8 um of every register | 2,160 cells in 216 groups, every kind within 92.8 um of every register | `scripts/spare_cells.sh` |
| floorplan and pin rules | the specification's | pass on the final layout | pass | `scripts/check_floorplan_cases.sh` |
| power, peak workload | reported | 174.82 mW (typical corner) | 177.06 mW (typical corner) | sign-off `power` |
| size | planned about 32,000 cells | 135,896 cells synthesized with ABC buffers, sign-off `size` passes; not counted without them | 62,876 cells synthesized, 1.013 mm2 | size |
| utilization | 48% at the floorplan, 4:1 | 48.2% at the floorplan of the frozen outline; 44.2% of the core less macros on the final layout | 48.1% at the floorplan of the frozen outline; 43.4% of the core less macros on the final layout | `scripts/check_floorplan.py` (floorplan), `scripts/port_register_clock.sh` (final, reported only) |
| march test on all 16 macros | passes on the final netlist | passes on the RTL and both netlists | passes on the RTL, the synthesized and the final netlists | sign-off `bench`, `gatesim` |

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
tree, routing, ECO on the routed database, the closing ECO (slew and antenna mends on the routed
database), final (GDS, netlist, SPEF per corner), hand-off views and `make handoff`. The head's
layout passes sign-off in its record run (29 passed) and its release run (30 passed), and every
own check but `antenna_gds`.
Release 1.4 passes sign-off in its record run (29 passed) and its release run (30 passed).
Release 1.2 passes sign-off in its record and release runs. Release 1.3 passes sign-off in its
record run (30 passed).

Open:

- `antenna_gds` on the head's layout: one input of `g_input[0].u_ingress.beat_data[8]` at 200.64
  against 200 on Metal2 in the strict form of the kit's antenna deck (`signoff/pending`). The mend
  is a diode beside that input in a scripted ECO on the routed database, followed by a new
  sign-off. The flow's own antenna check reads the cell's LEF gate area and passes that net, so
  no flow stage sees such a miss before the GDS is checked.
- Release 1.4's GDS breaks the kit's antenna rule at six macro inputs (221 to 249 on Metal3), so
  release 1.4 should not be taped out. No layout yet passes every check.
- The integration notes (doc/integration.rst) and `make handoff` were not brought to the head's
  layout. Their tables are release 1.4's.
- Release 1.3's release run (`--release` of its configuration): not made.
- Sign-off's release run leaves out the kit's extra DRC rules at this size (the record run ran
  them), and no run checks density.
- 28 macro inputs of the head's layout have no diode within 40 um. On the routing stage's
  database such pins were A_DIN, A_BM and their BIST twins of one bit (four pins within 11 um),
  with their diode 40 to 62 um away, where the legalizer found no nearer site. The strict check
  finds no macro input over the rule.

Weaknesses known and not yet mended: the closing stage takes the nets to route again from the ECO stage's last routing report, which comes from its last round even when an earlier round is kept (on the head's layout round 1 was both); the macro diodes' offsets repeat the halo of `flow/scripts/macros.tcl` (10.08 and 5.04 um) as figures of their own, and `report_macro_diodes` keeps an unused variable, which were left because `flow/scripts/diodes.tcl` is an input of the routing stage and an edit would route the layout again; the ECO's route on the stored wires stopped once at pins
without access points (DRT-1231) on the fifth pass's ECO with its rebuffer chains removed, which
is not understood, so the ECO falls back to the guides when that happens (not met on release
1.2); the preset and clear arcs of the flip-flops are timed by the own check only for the registers
behind output ports, so the core reset's clear of registers that the register file reads is not
checked against the clock window (V14), and the Liberty views carry no clear arcs; an upset of the
core reset's hold stage resets the core for a cycle while the port registers run (design review
S5); four
spare groups stand in the grid's dense Metal5 windows (V24); the ECO stage's third antenna round
repairs and routes without checking again, which the closing ECO stage now covers by its own
check and rounds; the closing stage's buffers lengthen two paths that had 4.5 ns or more of setup
slack before it (`low_data[13]` of input 0, bank 1's `A_BIST_REN`); clock
insertion at the port registers is about 3.5 to 3.7 ns at the slow corner; the `bist_mode`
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
The default mutant draw leaves two survivors (28 of 30 caught): `rtl/read_port.sv:150`, bit 1 of
`cell_source` stuck at 1 in input 3's read port, and `rtl/mbist_ctrl.sv:190`, the march's read
command stuck at 1. Read against the RTL and the kit's macro model, not proved, neither changes
what the block does: input 3's read port sends only cells that input 3 wrote, whose source is 3
with bit 1 set; and the macro takes its BIST read enable only with the BIST memory enable, which
the controller raises only in the march, where a read enable beside a write copies the written
word to the read data (write-through) and the compare, which follows the read commands, does not
sample it. No test that tells either apart was found, and none was added.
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

Release 1.4's exit criteria on the final netlist, from its release run at commit 1ee0d93 and
quoted in the hand-off manifest that `make handoff` wrote at commit 97d3f64 from the same build: throughput 100.0% on the peak workload, uncontended latency 9 cycles, the march over
all 16 macros passing (BENCH PASS with BIST_STATUS done and pass), and all 16 scan chains
flushing (2,330 cycles). The integration notes (doc/integration.rst) carry tables written by
`scripts/integration_tables.py --document` from release 1.4's layout and its release run, the
same tables as that manifest's, with the clock window measured: `lite_clk` may lag `clk` at the
pins by 236 ps and lead it by 407 ps.
Release 1.1 (commit 56f76e9), release 1.0 (the fifth pass's layout, SIGNOFF FAIL on setup
-0.187 ns) and a first release candidate before it (commit 1159459) are superseded.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `shadbush_voq.sv` is the top |
| `tb/` | the self-checking testbench (twelve runs, listed in `design.json`) |
| `model/` | the Python reference model; `tests/test_model.py` holds it to the documents |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS synthesis settings and the team's Tcl stages (floorplan, macros, pins, scan, grid, placement, clock tree, routing with the macro diodes, ECO, closing ECO, final, views, reports, picture) |
| `signoff/` | the sign-off configuration, the output disable ECO's (run at commit 1ec058b), both sharing `shadbush_voq.implementation.toml`, the locked limits and the open items |
| `eco/` | the output disable change's patch of release 1.2's tree, kept for release 1.3 (commit 1ec058b) |
| `scripts/` | the project's own checks: floorplan and pin rules, scan shift, four-state reset, port-register clock, reset clears at the output ports, current density, spare cells, the strict antenna check of the GDS and the assertions' bad RTL copies, each with bad cases in `tests/cases/` or generated layouts, and `signoff_checks.sh`, which `make signoff` runs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the reference model's tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis through placement
with the flow's own checks (no untimed endpoint, no constraint that matches nothing, macros
legal, every supply pin connected), the early sign-off on the placed database, the floorplan
rule check, the scan, reset and spare-cell checks, each own check with its bad cases, and the bad
RTL copies that named assertions must stop (`make assertion-cases`). The strict antenna check of
the GDS runs only in `make signoff`, since CI builds no GDS. CI passed from a clean clone with
an empty HOME at commit c722f88 in 25 minutes on 8 threads ("ci: 9 passed, 0 failed"); the
commits after it change only the run record and this file.

`make` builds every stage into `build/flow` (`synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `close`, `final`, `views`), rerunning a stage only when the content of its inputs changes. On 8
threads the stages take about 2.5 hours from a clean clone (the head's layout took 01:41 to 03:59,
on this machine beside other runs, with detailed routing and the ECO stage's routes most of it). `make signoff` runs `signoff run signoff/shadbush_voq.toml` and
the own checks on the final layout (`build/signoff/summary.txt`); its summary stands for the
content of its inputs, so a make that stops part way goes on from the run that changed.
`SIGNOFF_JOBS=14` gives the sign-off run 14 jobs, while every stage keeps its 8 threads, since a
stage's result follows its thread count, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
`make handoff` writes the hand-off set (GDS, LEF, Liberty per corner, final netlist, SPEF per
corner, SDC per mode, grid, IR and current-density reports, integration tables and a manifest of
each file's commit and run) into `build/handoff` from the final layout and its sign-off run,
running the sign-off first where its report is missing or older than the final database. `make report`, `make
picture`, `make scan-check`, `make reset-check` and `make spare-check` work on the placed
database.

Tools used, as installed on the machine: OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Yosys (with read_slang), OpenROAD, KLayout (and its Python module in `$PYTHON_EXE`, which writes the antenna check's test layouts), Verilator, Icarus Verilog, Python 3 with pytest for
the model's tests, and the `signoff` command, which is the project's sign-off.
