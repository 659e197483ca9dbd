# Shadbush-VOQ

Shadbush-VOQ is the switching core of a satellite payload router ASIC: an eight-port
virtual-output-queued cell switch with exhaustive dual round-robin matching. Each input takes
AXI4-Stream packets, segments them into 64-byte cells and keeps them in eight virtual output
queues in two SRAM macros. A scheduler matches inputs to outputs once per cycle, and an 8x8
crossbar of 72-bit words sends each output one word per cycle against credits from its egress
neighbour. The block is one flat level, `shadbush_voq`, in IHP SG13G2 at 140 MHz, with 16
RM_IHPSG13_1P_256x64_c2_bm_bist macros, an AXI4-Lite register file on a 70 MHz clock, memory
BIST and full scan. It is revision 1 of the block, whose OUTPUT_DISABLE register takes an output
out of service. At a core reset the port registers take a synchronous clear one edge before the
rest of the core enters reset, so the ports change only on timed paths, and the AXI4-Lite slave
abandons an access that never transferred (specification, Resets).

**No layout of this RTL is signed off, and release 1.4 should not be taped out.** The head's flow
lays the RTL of commit aab8992 out from synthesis with a diode at every macro input and every
gate that a macro drives, and with the strict antenna stage, which runs the kit's antenna deck in
its strict form on the GDS and sets a diode beside each gate that it reports. The last layout
with a sign-off result is that of commit b2631d2, made without the strict antenna stage: its
record and release runs passed, but the own check `antenna_gds` finds the two gates of the D
input of `g_input[0].u_ingress.beat_data[8]` at 200.64 against 200 on Metal2, so it is not
signed off, and `signoff/pending` lists that miss. A layout of the head's flow, built by `make` in a clean clone of commit ec6e47f (run record
[strict-antenna](runs/strict-antenna.rst)), repeats b2631d2's stages through the closing stage
figure for figure; its strict antenna stage found the same two gates in round 0, put a diode
beside that D input, routed that one net again, and its round 1 found no item over the rule in 31 categories. The final stage then gave +0.071 ns of slow setup and +0.037 ns of fast hold on the flow's extraction. `make signoff` was not run
on it (the stages took about six hours on this machine, and the sign-off command with the own
checks takes about two more), so it is not signed off either.

![The final layout of the head's flow](runs/strict-antenna-final.png)

The picture is the final layout of the head's flow, built at commit ec6e47f (run record
[strict-antenna](runs/strict-antenna.rst)):
the 16 macro columns against the north edge, the logic columns between them, the south band that
carries the crossbar, and the control column at the west end.

## Targets and results

The figures are those of the layout of b2631d2, the last with a sign-off result: its record run,
`signoff run signoff/shadbush_voq.toml --record` at b2631d2 in a clean clone, and the own checks
run beside it with the commands of `scripts/signoff_checks.sh` (run record
[macro-diodes](runs/macro-diodes.rst)). The head's flow differs from b2631d2's by the strict
antenna stage alone; no sign-off figure of a layout made with it is on record. The bench figures
hold for the head's RTL, which is unchanged since release 1.4.

| target | specification | layout of b2631d2 (record run) | check |
|---|---|---|---|
| throughput, peak workload | at least 95% | 100.0% on the RTL and on the final netlist | bench `+test=workload`, sign-off `gatesim` |
| uncontended latency | at most 11 cycles | 9 cycles on the RTL and on the final netlist | bench `+test=latency`, sign-off `gatesim` |
| clock | 140 MHz (7.142 ns), 200 ps setup uncertainty, 5% OCV, 400 ps between `clk` and `lite_clk` | met: worst +0.0713 ns, the hold stage's recovery into `u_scheduler.service_count[52]`; worst data setup +0.1199 ns, `u_scheduler.output_partner_flag[4]` to `grant_output[16]` | sign-off `slack` |
| hold, every corner | 50 ps uncertainty, 250 ps between `clk` and `lite_clk` | met (worst +0.0488 ns, fast corner, `g_input[0].u_ingress.drop_count[10]` into `u_csr.axil_rdata[10]`) | sign-off `slack` |
| clock skew at the port registers | under 150 ps, slow corner | 110 ps for `clk` (3.464 to 3.574 ns), 148 ps for `lite_clk` (3.502 to 3.651 ns) | `scripts/port_register_clock.sh` |
| clock slew, clock fanout | 150 ps; Liberty's 8 | pass (24 of 24), worst clock slew 96.4 ps | sign-off `clocks`, `electrical` |
| slew, load, fanout, a buffer at each port | Liberty limits; sign-off's rule | met at every corner (28 of 28); worst macro pin 0.5451 ns against 0.5952 ns | sign-off `electrical` |
| routing rules, antennas | clean | pass (6 of 6), 0 antenna nets | sign-off `routing`, `antenna` |
| antennas in the GDS, macros' metal and gates included | the kit's rule (200 on metal) | misses: 2 gates of one input of `g_input[0].u_ingress.beat_data[8]` at 200.64 on Metal2, in `signoff/pending`; no macro pin or macro-driven gate over the rule (release 1.4: six macro inputs at 221 to 249 on Metal3) | `scripts/antenna_gds.sh` |
| DRC | clean | passes (3 of 3, 862 rules with the kit's extra ones; macros as black boxes, density not checked) | sign-off `drc` |
| LVS | clean | clean (10 of 10, the macros as black boxes) | sign-off `lvs` |
| static IR drop | 2% per rail at 1.25 x peak power | 6.44 mV on VDD and 6.49 mV on VSS (0.60% of 1.08 V each) at 1.25 times 174.82 mW | sign-off `ir`, `scripts/current_density.py` |
| current density | under 70% of the LEF limit | 38.7% (Metal1 strap on VSS), worst via 11.7% | `scripts/current_density.py` |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.4% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants` |
| gate-level simulation | every run on the synthesized and final netlists | passes (24 of 24 items) | sign-off `gatesim` |
| equivalence, RTL to final netlist | equivalent | passes (`equiv` 6 of 6, `rtl` 6 of 6, with `scan_en` low) | sign-off `equiv`, `rtl` |
| scan shift through every chain | 16 chains | all 16 flush on the final netlist (chains of 107, 765 and 766 flip-flops) | `scripts/scan_shift.sh` |
| output ports low from edge *A* + 3 of a core reset and *A* + 2 of a lite reset | core reset: no asynchronous clear behind an output and every path to a port register timed; lite reset's clear within 6.98 ns of the mean clock | pass: the core's 72 port registers clear synchronously (worst path from the synchronizer +1.609 ns, judged by sign-off's setup); lite reset +0.947 ns slow setup, +0.394 ns fast hold | `scripts/reset_clear_timing.sh` |
| AXI4-Lite access dropped at a lite reset | no effect, no response | abandoned, no effect and no response | bench `+test=resets` |
| no control output unknown after reset | four-state simulation | none on the RTL and the final netlist | `scripts/reset_four_state.sh` |
| spare cells | about 1% of the cells, one within about 100 um of any register | 2,160 cells in 216 groups, every kind within 92.8 um of every register | `scripts/spare_cells.sh` |
| floorplan and pin rules | the specification's | pass on the final layout | `scripts/check_floorplan_cases.sh` |
| power, peak workload | reported | 174.82 mW (typical corner) | sign-off `power` |
| size | planned about 32,000 cells | 135,896 cells synthesized with ABC buffers, sign-off `size` passes; not counted without them | size |
| utilization | 48% at the floorplan, 4:1 | 48.2% at the floorplan of the frozen outline; 44.2% of the core less macros on the final layout | `scripts/check_floorplan.py` (floorplan), `scripts/port_register_clock.sh` (final, reported only) |
| march test on all 16 macros | passes on the final netlist | passes on the RTL and both netlists | sign-off `bench`, `gatesim` |

## Releases

| release | what it is | commit | sign-off | state |
|---|---|---|---|---|
| not released | the head's RTL (aab8992) laid out by the head's flow, with the strict antenna stage | ec6e47f | `make signoff` not run | not signed off |
| not released | the same RTL with a diode at every macro input and macro-driven gate, without the strict antenna stage | b2631d2 | record and release runs pass; `antenna_gds` misses | not signed off: two gates at 200.64 against 200 on Metal2 |
| 1.4 | the same RTL, laid out without the macro diodes and the strict antenna stage | ffbc446 | record and release runs pass, own checks of that time pass | its GDS breaks the kit's antenna rule at six macro inputs on Metal3 (221 to 249 against 200), which neither sign-off nor those checks read; not for tape-out |
| 1.3 | release 1.2's layout with OUTPUT_DISABLE added in metal alone | Makefile of 1ec058b | record run passes; release run not made | carries the two reset faults below; the strict antenna check was never run on it |
| 1.2 | revision 0 | 0438598 | record and release runs pass | carries the two reset faults below; the strict antenna check was never run on it |

Releases 1.2 and 1.3 act on an AXI4-Lite access that never transferred at a lite reset, and
clear the output ports asynchronously through the core reset's whole tree, which reaches them up
to 3.41 ns too late for edge *A* + 2 on release 1.2's layout (`out7_valid`; run record
[reset-clear-timing](runs/reset-clear-timing.rst)). Earlier releases are superseded; the run
table ([runs/index.rst](runs/index.rst)) lists every run.

## The output disable ECO (release 1.3)

Release 1.3 made revision 1 as a metal-only change of release 1.2's layout (run records
[eco-output-disable](runs/eco-output-disable.rst) and [release-1.3](runs/release-1.3.rst)). The
tree now holds revision 1 in its RTL, so the ECO's files stay in the tree outside the build and
CI, and they run with the Makefile of commit 1ec058b: the patch `eco/output_disable.patch` of
release 1.2's tree (`make eco-source` applies it to a copy in `build/output_disable/source`), the
stages `flow/scripts/eco_output_disable.tcl` and `flow/scripts/eco_output_disable_antenna.tcl`
(`make eco-output-disable`, on release 1.2's final database), the picture script
`flow/scripts/eco_picture.tcl`, `scripts/eco_design.py` and the sign-off configuration
`signoff/shadbush_voq_output_disable.toml`. The stages build the change from spare cells alone,
with no cell added, removed, resized or moved, and 797 nets routed again.

## What is closed and what is open

Closed: the specification, interface and integration documents, the design review tables, the
reference model, the full RTL at full size, the self-checking testbench (all twelve runs pass,
with coverage 99.5% of lines and 99.4% of branches and mutants 28 of 30 and 20 of 20), the
constraints of the `func`, `shift` and `bist` modes, and the flow as scripted stages in `make`:
synthesis, floorplan, scan, grid, placement with port buffers and spare cells, clock tree,
routing with the macro diodes, ECO on the routed database, the closing ECO (slew and antenna
mends), the strict antenna stage, final (GDS, netlist, SPEF per corner), hand-off views and
`make handoff`.

Open:

- `antenna_gds` stands in `signoff/pending` with the figures of the
  layout of b2631d2 (two gates of `g_input[0].u_ingress.beat_data[8]`'s D input at 200.64
  against 200 on Metal2). On the layout of the head's flow (clean clone of ec6e47f) the
  strict antenna stage's last round found no item in 31 categories on the GDS of its database, but `make signoff`, which runs the check on the
  final GDS beside the sign-off command, was not run on it.
- The integration notes (doc/integration.rst) and the hand-off set are release 1.4's, whose GDS
  breaks the kit's antenna rule at six macro inputs; the notes say so, and `make handoff` was not
  run on a later layout.
- Release 1.3's release run (`--release` of its configuration) was not made.
- Sign-off's release run leaves out the kit's extra DRC rules at this size (the record run runs
  them), and no run checks density.
- 28 macro inputs have no diode within 40 um on the layout of b2631d2. They are A_DIN, A_BM and
  their BIST twins of one bit (four pins within 11 um), whose diodes the legalizer put 40 to 62
  um away. The strict check finds no macro input over the rule there.

Weaknesses known and not mended:

- The strict antenna stage prints Tcl's `child process exited abnormally` in place of the
  check's verdict on a round that finds items; the items are read from the check's own lines.
- The closing stage takes the nets to route again from the ECO stage's last routing report,
  which comes from its last round even when an earlier round is kept (on the layouts of b2631d2
  and ec6e47f round 1 was both).
- The macro diodes' offsets repeat the halo of `flow/scripts/macros.tcl` (10.08 and 5.04 um) as
  figures of their own, and `report_macro_diodes` keeps an unused variable.
- The stage scripts keep, as the reasons for their settings, figures from earlier runs of the
  flow, with the runs named; an edit of a stage's script lays the block out again from that
  stage.
- The ECO's route on the stored wires stopped once at pins without access points (DRT-1231), on
  a trial ECO with its rebuffer chains removed, which is not understood, so the ECO falls back to
  the guides when that happens.
- The preset and clear arcs of the flip-flops are timed by the own check only for the registers
  behind output ports, so the core reset's clear of registers that the register file reads is
  not checked against the clock window (design review V14), and the Liberty views carry no clear
  arcs.
- An upset of the core reset's hold stage resets the core for a cycle while the port registers
  run (design review S5).
- Four spare groups stand in the grid's dense Metal5 windows (design review V24).
- The closing stage's buffers lengthen two paths that had 4.5 ns or more of setup slack
  (`low_data[13]` of input 0, bank 1's `A_BIST_REN`).
- Clock insertion at the port registers is about 3.5 to 3.7 ns at the slow corner.
- The `bist_mode` assertion is shown to fire only on a flag copy that stays set, since a lag of
  one or two cycles passes the bench.
- The default mutant draw leaves two survivors (28 of 30 caught): `rtl/read_port.sv:150`, bit 1
  of `cell_source` stuck at 1 in input 3's read port, and `rtl/mbist_ctrl.sv:190`, the march's
  read command stuck at 1. Read against the RTL and the kit's macro model, not proved, neither
  changes what the block does: input 3's read port sends only cells that input 3 wrote, whose
  source is 3 with bit 1 set; and the macro takes its BIST read enable only with the BIST memory
  enable, which the controller raises only in the march, where a read enable beside a write
  copies the written word to the read data (write-through) and the compare, which follows the
  read commands, does not sample it. No test that tells either apart was found.
- On the output disable ECO: sign-off's mutant draws other than its default (seeds 2 to 5)
  caught 20 to 25 of 30 over all modules, under the bar of 26; its spare groups near the
  register file and the inputs' pins are nearly used up; its stage estimates the new clock nets'
  wire at 0.25 fF for each um; its antenna inverter pairs add two stages to a few static paths;
  its worst clock slew is 145.9 ps against 150 ps.
- The locked size limit (`cells = 64000`) is twice the requirements' estimate of 32,000; the
  design comes to 62,876 cells at the smallest legal `CELLS_PER_INPUT`, which the size check
  allows.

The outline is frozen as the locked die-area goal holds it: a core of 4,560.96 x 1,141.56 um in a
die of 4,581.12 x 1,164.24 um, which the floorplan stage keeps for any netlist. The reasons for
each RTL change since the freeze are in the design review (doc/design_review.rst) and in the
commits that made them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `shadbush_voq.sv` is the top |
| `tb/` | the self-checking testbench (twelve runs, listed in `design.json`) |
| `model/` | the Python reference model; `tests/test_model.py` holds it to the documents |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | ORFS synthesis settings and the team's Tcl stages (floorplan, macros, pins, scan, grid, placement, clock tree, routing with the macro diodes, ECO, closing ECO, strict antenna stage, final, views, reports, picture), and release 1.3's ECO stages, which run at commit 1ec058b |
| `signoff/` | the sign-off configuration, release 1.3's (run at commit 1ec058b), both sharing `shadbush_voq.implementation.toml`, the locked limits and the open items (`signoff/pending`) |
| `eco/` | the output disable change's patch of release 1.2's tree, for release 1.3 (commit 1ec058b) |
| `scripts/` | the project's own checks: floorplan and pin rules, scan shift, four-state reset, port-register clock, reset clears at the output ports, current density, spare cells, the strict antenna check of the GDS and the assertions' bad RTL copies, each with bad cases in `tests/cases/` or generated layouts; `signoff_checks.sh`, which `make signoff` runs; the hand-off and its integration tables |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the reference model's tests, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis through placement
with the flow's own checks (no untimed endpoint, no constraint that matches nothing, macros
legal, every supply pin connected), the early sign-off on the placed database, the floorplan
rule check, the scan, reset and spare-cell checks, each own check with its bad cases, and the bad
RTL copies that named assertions must stop (`make assertion-cases`). The strict antenna check of
the GDS runs in the strict antenna stage and in `make signoff`, since CI builds no GDS. CI with an empty HOME (`env -i ... HOME=/nonexistent bash .ci/run` in a clean clone) passed at
commit e9d2e75 in 2,117 s; the commit after it changes only this file and a run record.

`make` builds every stage into `build/flow` (`synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `close`, `antenna`, `final`, `views`), rerunning a stage only when the content of its
inputs changes. On 8 threads the stages of commit ec6e47f took 6 hours from synthesis to the final stage (00:05 to 06:06) from a clean clone on
this machine: the routing stage 2 h 14 min, the ECO stage 1 h 22 min and the strict antenna stage
91 min (its checks 35 and 37 min), the rest under an hour, and the views about ten minutes more. `make signoff` runs `signoff run signoff/shadbush_voq.toml` and the own checks on the
final layout (`build/signoff/summary.txt`); its summary stands for the content of its inputs, so
a make that stops part way goes on from the run that changed. `SIGNOFF_JOBS=11` gives the
sign-off run 11 jobs, while every stage keeps its 8 threads, since a stage's result follows its
thread count, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make handoff` writes the
hand-off set (GDS, LEF, Liberty per corner, final netlist, SPEF per corner, SDC per mode, grid,
IR and current-density reports, integration tables and a manifest of each file's commit and run)
into `build/handoff` from the final layout and its sign-off run, running the sign-off first where
its report is missing or older than the final database. `make report`, `make picture`, `make
scan-check`, `make reset-check` and `make spare-check` work on the placed database.

Tools used, as installed on the machine: OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Yosys (with read_slang), OpenROAD, KLayout (and its Python module in `$PYTHON_EXE`, which writes
the antenna check's test layouts and the strict antenna stage's gate map), Verilator, Icarus
Verilog, Python 3 with pytest for the model's tests, and the `signoff` command, which is the
project's sign-off.
