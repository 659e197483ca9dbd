SHELL := /bin/bash
.DELETE_ON_ERROR:
BUILD_DIR ?= build/flow
NUM_CORES := 8
SIGNOFF_JOBS ?= $(NUM_CORES)
FLOW_HOME ?= /opt/orfs/flow

ORFS_HOME = $(abspath $(BUILD_DIR))/orfs
SYNTH_DIR = $(ORFS_HOME)/results/ihp-sg13g2/shadbush_voq/base
STAMP_DIR = $(BUILD_DIR)/stamps
LOG_DIR = $(BUILD_DIR)/logs
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_HOME) NUM_CORES=$(NUM_CORES)

export FLOW_DIR = $(abspath $(BUILD_DIR))
export SYNTH_NETLIST = $(SYNTH_DIR)/1_synth.v
export FLOW_SDC = constraints/shadbush_voq_func.sdc
TEST_SDC = constraints/shadbush_voq_shift.sdc constraints/shadbush_voq_bist.sdc

RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC = $(wildcard constraints/*.sdc)
COMMON = flow/scripts/common.tcl

.PHONY: all synth floorplan place report picture cts route eco close antenna final views signoff handoff ci clean FORCE
all: final views

# content stamps
# a stage runs again only when the content of one of its inputs changes, so a
# fresh checkout or a touched file alone rebuilds nothing
define stamp
$(STAMP_DIR)/$(1).sha256: FORCE $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,design.json $(RTL) $(FLOW_SDC) flow/config.mk flow/scripts/synth_registers.tcl flow/scripts/synth_post.tcl))
$(eval $(call stamp,floorplan,$(COMMON) $(FLOW_SDC) flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl,$(SYNTH_NETLIST)))
$(eval $(call stamp,scan,$(COMMON) flow/scripts/scan.tcl,$(BUILD_DIR)/2_1_floorplan.odb))
$(eval $(call stamp,pdn,$(COMMON) flow/scripts/pdn.tcl,$(BUILD_DIR)/2_2_scan.odb))
$(eval $(call stamp,place,$(COMMON) $(FLOW_SDC) flow/scripts/place.tcl flow/scripts/spares.tcl,$(BUILD_DIR)/2_3_pdn.odb))
$(eval $(call stamp,report,$(COMMON) $(SDC) flow/scripts/report.tcl,$(BUILD_DIR)/3_place.odb))
$(eval $(call stamp,cts,$(COMMON) $(SDC) flow/scripts/cts.tcl flow/scripts/cts_shift.tcl,$(BUILD_DIR)/3_place.odb))
$(eval $(call stamp,route,$(COMMON) $(FLOW_SDC) flow/scripts/route.tcl flow/scripts/diodes.tcl,$(BUILD_DIR)/4_cts.odb))
$(eval $(call stamp,eco,$(COMMON) $(SDC) flow/scripts/eco.tcl flow/scripts/stored_wires.tcl flow/scripts/diodes.tcl,$(BUILD_DIR)/5_route.odb))
$(eval $(call stamp,close,$(COMMON) $(FLOW_SDC) flow/scripts/close.tcl flow/scripts/stored_wires.tcl flow/scripts/diodes.tcl,$(BUILD_DIR)/5_eco.odb))
$(eval $(call stamp,antenna,$(COMMON) $(FLOW_SDC) flow/scripts/antenna.tcl flow/scripts/antenna_pins.py flow/scripts/diodes.tcl flow/scripts/stored_wires.tcl flow/scripts/gds.tcl scripts/antenna_gds.sh scripts/antenna_gds_report.py,$(BUILD_DIR)/5_close.odb))
$(eval $(call stamp,final,$(COMMON) $(FLOW_SDC) flow/scripts/final.tcl flow/scripts/gds.tcl,$(BUILD_DIR)/5_antenna.odb))
$(eval $(call stamp,views,$(FLOW_SDC) flow/scripts/views.tcl $(wildcard $(BUILD_DIR)/6_final_*.spef),$(BUILD_DIR)/6_final.odb))
$(eval $(call stamp,modes,$(TEST_SDC) flow/scripts/views.tcl $(wildcard $(BUILD_DIR)/6_final_*.spef),$(BUILD_DIR)/6_final.odb))

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth

# floorplan, scan replacement and grid
floorplan: $(BUILD_DIR)/2_3_pdn.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sha256
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/2_2_scan.odb: $(STAMP_DIR)/scan.sha256
	$(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(LOG_DIR)/2_2_scan.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/2_3_pdn.odb: $(STAMP_DIR)/pdn.sha256
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_3_pdn.log; exit $${PIPESTATUS[0]}

# placement
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sha256
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log; exit $${PIPESTATUS[0]}

# clock trees
cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha256
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log; exit $${PIPESTATUS[0]}
	$(OPENROAD) flow/scripts/cts_shift.tcl 2>&1 | tee $(LOG_DIR)/4_cts_shift.log; exit $${PIPESTATUS[0]}

# routing, antennas and fill
route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route.sha256
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log; exit $${PIPESTATUS[0]}

# timing repair on the routed database
eco: $(BUILD_DIR)/5_eco.odb

$(BUILD_DIR)/5_eco.odb: $(STAMP_DIR)/eco.sha256
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(LOG_DIR)/5_eco.log; exit $${PIPESTATUS[0]}

# closing ECO on the routed database: slew and antenna mends
close: $(BUILD_DIR)/5_close.odb

$(BUILD_DIR)/5_close.odb: $(STAMP_DIR)/close.sha256
	$(OPENROAD) flow/scripts/close.tcl 2>&1 | tee $(LOG_DIR)/5_close.log; exit $${PIPESTATUS[0]}

# the kit's antenna deck in its strict form on the GDS, and a diode beside
# each gate that it reports
antenna: $(BUILD_DIR)/5_antenna.odb

$(BUILD_DIR)/5_antenna.odb: $(STAMP_DIR)/antenna.sha256
	ANTENNA_THREADS=$(NUM_CORES) $(OPENROAD) flow/scripts/antenna.tcl 2>&1 | tee $(LOG_DIR)/5_antenna.log; exit $${PIPESTATUS[0]}

# final database, netlist, GDS and extracted timing
final: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final.sha256
	$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log; exit $${PIPESTATUS[0]}

# hand-off views
# every timing model comes from a session that loads its own corner alone
VIEWS = $(addprefix $(BUILD_DIR)/handoff/shadbush_voq,.lef .sdc _slow.lib _fast.lib)

views: $(VIEWS)

$(VIEWS) &: $(STAMP_DIR)/views.sha256
	@mkdir -p $(LOG_DIR)
	for view in abstract slow fast; do \
	  VIEW=$$view $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_$$view.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# integration constraints of the test modes
# views.tcl resolves them as it does the func constraints, each in a folder of
# its own beside links to the final database, so the hand-off LEF stays as it is
MODE_SDC = $(foreach mode,shift bist,$(BUILD_DIR)/modes/$(mode)/handoff/shadbush_voq.sdc)

$(MODE_SDC) &: $(STAMP_DIR)/modes.sha256
	@mkdir -p $(LOG_DIR)
	for mode in shift bist; do \
	  mkdir -p $(BUILD_DIR)/modes/$$mode; \
	  ln -sf $(abspath $(wildcard $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_*.spef)) $(BUILD_DIR)/modes/$$mode/; \
	  FLOW_DIR=$(abspath $(BUILD_DIR))/modes/$$mode FLOW_SDC=constraints/shadbush_voq_$$mode.sdc VIEW=abstract \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# the whole sign-off and the own checks on the final layout
# the summary stands for the content of its inputs and arguments, so a make
# that stops part way goes on from the run that changed
SIGNOFF_TREE = $(shell git ls-files signoff scripts tests constraints rtl tb model design.json 2> /dev/null)
SIGNOFF_SUMMARY = build/signoff/summary.txt

build/signoff/arguments: FORCE
	@mkdir -p $(@D)
	@echo "$(SIGNOFF_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call stamp,signoff,$(SIGNOFF_TREE),build/signoff/arguments $(BUILD_DIR)/6_final.odb $(VIEWS)))

$(SIGNOFF_SUMMARY): $(STAMP_DIR)/signoff.sha256
	NUM_CORES=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff_checks.sh

signoff: $(SIGNOFF_SUMMARY)

# hand-off set
# the SPEF of each corner, the grid and IR reports and the gate-level logs come
# from the sign-off run, so a final database newer than that run's report starts
# the whole sign-off first; the set is written whatever the verdict, which its
# manifest gives
SIGNOFF_REPORT = build/signoff/shadbush_voq/report.json
HANDOFF_DIR = build/handoff

$(SIGNOFF_REPORT): $(BUILD_DIR)/6_final.odb
	-$(MAKE) --no-print-directory $(SIGNOFF_SUMMARY)
	test -s $@

handoff: $(BUILD_DIR)/6_final.odb $(VIEWS) $(MODE_SDC) $(SIGNOFF_REPORT)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN="$(HANDOFF_RUN)" bash scripts/handoff.sh

MODES = func shift bist
REPORTS = $(foreach mode,$(MODES),$(BUILD_DIR)/reports/3_place_$(mode).txt)

report: $(REPORTS)

$(REPORTS) &: $(STAMP_DIR)/report.sha256
	for mode in $(MODES); do \
	  MODE=$$mode $(OPENROAD) flow/scripts/report.tcl > $(LOG_DIR)/3_report_$$mode.log 2>&1 || exit 1; \
	  sed -n 1,2p $(BUILD_DIR)/reports/3_place_$$mode.txt; \
	done

# layout picture
# the GUI renders offscreen, so no display is needed
picture: $(BUILD_DIR)/pictures/3_place.png

$(BUILD_DIR)/pictures/3_place.png: $(BUILD_DIR)/3_place.odb flow/scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_PNG=$@ $(OPENROAD) flow/scripts/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@test -s $@

# continuous integration
# the model tests, the bench with coverage and mutants, the flow through placement with its own checks, the
# early sign-off of the constraints on the placed database, the floorplan rules, the reset, scan and spare
# cell checks, and the bad RTL copies that the assertions must stop
ci:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/shadbush_voq.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/bench -j $(NUM_CORES)
	$(MAKE) place report
	signoff run signoff/shadbush_voq.toml --early $(BUILD_DIR)/3_place.odb --out $(BUILD_DIR)/signoff/early -j $(NUM_CORES)
	bash scripts/check_floorplan_cases.sh $(BUILD_DIR)/3_place.odb
	$(MAKE) reset-check scan-check spare-check
	$(MAKE) assertion-cases
	@echo "ci: 9 passed, 0 failed"

clean:
	rm -rf $(BUILD_DIR)

# bad RTL copies that named assertions must stop
.PHONY: assertion-cases
assertion-cases:
	CHECK_DIR=$(BUILD_DIR)/checks bash scripts/assertion_cases.sh

# own checks on the placed netlist
.PHONY: reset-check scan-check spare-check
reset-check: $(BUILD_DIR)/3_place.odb
	bash scripts/reset_four_state.sh --self-test $<

scan-check: $(BUILD_DIR)/3_place.odb
	bash scripts/scan_shift.sh --self-test $<

spare-check: $(BUILD_DIR)/3_place.odb
	bash scripts/spare_cells.sh --self-test $<
