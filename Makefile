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

# the metal-only ECO, its patched copy of the tree and its stages
ECO = output_disable
ECO_ROOT = build/$(ECO)
ECO_SOURCE = $(ECO_ROOT)/source
ECO_STAGE_DIR = $(ECO_ROOT)/flow
ECO_DIR = $(ECO_ROOT)/final
ECO_PATCH = eco/$(ECO).patch
ECO_TREE = design.json rtl tb model doc tests constraints flow scripts signoff
ECO_SYNTH = $(abspath $(ECO_ROOT))/orfs/results/ihp-sg13g2/shadbush_voq/base/1_synth.v

.PHONY: all synth floorplan place report picture cts route eco final views signoff handoff ci clean FORCE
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
$(eval $(call stamp,route,$(COMMON) $(FLOW_SDC) flow/scripts/route.tcl,$(BUILD_DIR)/4_cts.odb))
$(eval $(call stamp,eco,$(COMMON) $(SDC) flow/scripts/eco.tcl flow/scripts/stored_wires.tcl,$(BUILD_DIR)/5_route.odb))
$(eval $(call stamp,final,$(COMMON) $(FLOW_SDC) flow/scripts/final.tcl,$(BUILD_DIR)/5_eco.odb))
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

# the whole sign-off and the own checks on both layouts
# release 1.2's final layout, then the ECO's; each run's summary stands for the
# content of its inputs and arguments, so a make that stops part way (the two
# take longer than a working session) goes on from the run that changed
SIGNOFF_TREE = $(shell git ls-files signoff scripts tests constraints rtl tb model design.json 2> /dev/null)
SIGNOFF_SUMMARY = build/signoff/summary.txt
ECO_SUMMARY = build/signoff/$(ECO)-checks/summary.txt

build/signoff/arguments: FORCE
	@mkdir -p $(@D)
	@echo "$(SIGNOFF_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the release's run reads neither the ECO's configuration, the ECO's rows of
# signoff/pending nor the hand-off scripts, so those stand outside its stamp
build/signoff/pending.release: FORCE
	@mkdir -p $(@D)
	@grep -v -e '^shadbush_voq-$(ECO):' -e '^[a-z_]*_$(ECO) ' signoff/pending > $@.new || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SIGNOFF_TREE_RELEASE = $(filter-out signoff/pending signoff/shadbush_voq_$(ECO).toml scripts/handoff.sh \
	scripts/integration_tables.py scripts/integration_tables.tcl scripts/eco_design.py,$(SIGNOFF_TREE))
$(eval $(call stamp,signoff_release,$(SIGNOFF_TREE_RELEASE),build/signoff/arguments build/signoff/pending.release $(BUILD_DIR)/6_final.odb $(VIEWS)))
$(eval $(call stamp,signoff_eco,$(SIGNOFF_TREE),build/signoff/arguments $(ECO_ROOT)/source.sha256 $(ECO_DIR)/6_final.odb $(ECO_SYNTH)))

$(SIGNOFF_SUMMARY): $(STAMP_DIR)/signoff_release.sha256
	NUM_CORES=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff_checks.sh

$(ECO_SUMMARY): $(STAMP_DIR)/signoff_eco.sha256
	NUM_CORES=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_CONFIG=signoff/shadbush_voq_$(ECO).toml \
	  SIGNOFF_ECO=$(ECO) FLOW_DIR=$(ECO_DIR) bash scripts/signoff_checks.sh

signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_SUMMARY); release=$$?; \
	$(MAKE) --no-print-directory $(ECO_SUMMARY); eco=$$?; \
	test $$release -eq 0 -a $$eco -eq 0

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

ECO_REPORT = build/signoff/shadbush_voq-$(ECO)/report.json

$(ECO_REPORT): $(ECO_DIR)/6_final.odb
	-$(MAKE) --no-print-directory $(ECO_SUMMARY)
	test -s $@

handoff: $(BUILD_DIR)/6_final.odb $(VIEWS) $(MODE_SDC) $(SIGNOFF_REPORT) $(ECO_VIEWS) $(ECO_MODE_SDC) $(ECO_REPORT)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN="$(HANDOFF_RUN)" bash scripts/handoff.sh
	HANDOFF_DIR=$(ECO_ROOT)/handoff HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_ECO=$(ECO) FLOW_DIR=$(ECO_DIR) bash scripts/handoff.sh

# metal-only ECO: output disable
# the patch brings the change's RTL, testbench, model and documents to a copy of
# the tree, whose synthesis is the reference for its equivalence; the ECO stage
# changes release 1.2's final database with spare cells and new wires alone

$(eval $(call stamp,eco_source,$(ECO_PATCH) $(shell git ls-files $(ECO_TREE) 2> /dev/null)))
$(eval $(call stamp,eco_synth,,$(ECO_ROOT)/source.sha256))
$(eval $(call stamp,eco_stage,$(COMMON) $(FLOW_SDC) flow/scripts/eco_$(ECO).tcl flow/scripts/stored_wires.tcl,$(BUILD_DIR)/6_final.odb))
$(eval $(call stamp,eco_antenna,$(COMMON) $(FLOW_SDC) flow/scripts/eco_$(ECO)_antenna.tcl flow/scripts/stored_wires.tcl,$(ECO_STAGE_DIR)/5_eco.odb))
$(eval $(call stamp,eco_final,$(COMMON) $(FLOW_SDC) flow/scripts/final.tcl,$(ECO_DIR)/5_eco.odb))

.PHONY: eco-source eco-synth eco-$(subst _,-,$(ECO)) eco-final
eco-source: $(ECO_SOURCE)/.applied

$(ECO_SOURCE)/.applied: $(STAMP_DIR)/eco_source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREE) $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_ROOT)/design.json
	cp $< $@

# the parts of the patched copy that its synthesis and its sign-off read (its
# RTL, bench, model, tests, constraints and synthesis settings), and its copy
# of signoff/, which neither reads; the integration notes of the change take
# figures from the ECO's sign-off, and neither a new copy of them nor a change
# of the ECO stage reruns those two
$(ECO_ROOT)/source.sha256: FORCE $(ECO_SOURCE)/.applied
	@cd $(ECO_SOURCE) && find design.json rtl tb model tests constraints signoff flow/config.mk \
	  flow/scripts/synth_registers.tcl flow/scripts/synth_post.tcl -type f | LC_ALL=C sort \
	  | xargs sha256sum > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(STAMP_DIR)/eco_synth.sha256
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ECO_SOURCE))/flow/config.mk \
	  WORK_HOME=$(abspath $(ECO_ROOT))/orfs NUM_CORES=$(NUM_CORES) clean_synth
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ECO_SOURCE))/flow/config.mk \
	  WORK_HOME=$(abspath $(ECO_ROOT))/orfs NUM_CORES=$(NUM_CORES) synth

eco-$(subst _,-,$(ECO)): $(ECO_DIR)/5_eco.odb

$(ECO_STAGE_DIR)/5_eco.odb: $(STAMP_DIR)/eco_stage.sha256
	@mkdir -p $(ECO_STAGE_DIR) $(LOG_DIR)
	FLOW_DIR=$(ECO_STAGE_DIR) RELEASE_DB=$(BUILD_DIR)/6_final.odb \
	  $(OPENROAD) flow/scripts/eco_$(ECO).tcl 2>&1 | tee $(LOG_DIR)/eco_$(ECO).log; exit $${PIPESTATUS[0]}

# gates that the stage's antenna rounds left over the rule, and new drivers
# that its extraction finds over the load limit, hang on spare inverters, in a
# stage of their own on the stage's routed database
$(ECO_DIR)/5_eco.odb: $(STAMP_DIR)/eco_antenna.sha256
	@mkdir -p $(ECO_DIR) $(LOG_DIR)
	ECO_STAGE_DIR=$(ECO_STAGE_DIR) FLOW_DIR=$(ECO_DIR) \
	  $(OPENROAD) flow/scripts/eco_$(ECO)_antenna.tcl 2>&1 | tee $(LOG_DIR)/eco_$(ECO)_antenna.log; exit $${PIPESTATUS[0]}

eco-final: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.odb: $(STAMP_DIR)/eco_final.sha256
	FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOG_DIR)/eco_$(ECO)_final.log; exit $${PIPESTATUS[0]}

# the ECO's hand-off views, as the release's
$(eval $(call stamp,eco_views,$(FLOW_SDC) flow/scripts/views.tcl $(wildcard $(ECO_DIR)/6_final_*.spef),$(ECO_DIR)/6_final.odb))
$(eval $(call stamp,eco_modes,$(TEST_SDC) flow/scripts/views.tcl $(wildcard $(ECO_DIR)/6_final_*.spef),$(ECO_DIR)/6_final.odb))
ECO_VIEWS = $(addprefix $(ECO_DIR)/handoff/shadbush_voq,.lef .sdc _slow.lib _fast.lib)
ECO_MODE_SDC = $(foreach mode,shift bist,$(ECO_DIR)/modes/$(mode)/handoff/shadbush_voq.sdc)

$(ECO_VIEWS) &: $(STAMP_DIR)/eco_views.sha256
	for view in abstract slow fast; do \
	  FLOW_DIR=$(ECO_DIR) VIEW=$$view $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/eco_$(ECO)_views_$$view.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

$(ECO_MODE_SDC) &: $(STAMP_DIR)/eco_modes.sha256
	for mode in shift bist; do \
	  mkdir -p $(ECO_DIR)/modes/$$mode; \
	  ln -sf $(abspath $(wildcard $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final_*.spef)) $(ECO_DIR)/modes/$$mode/; \
	  FLOW_DIR=$(abspath $(ECO_DIR))/modes/$$mode FLOW_SDC=constraints/shadbush_voq_$$mode.sdc VIEW=abstract \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/eco_$(ECO)_views_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# the ECO's changed nets drawn over its layout
.PHONY: eco-picture
eco-picture: $(ECO_ROOT)/pictures/changed_nets.png

$(ECO_ROOT)/pictures/changed_nets.png: $(ECO_DIR)/6_final.odb flow/scripts/eco_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_NETS=$(ECO_DIR)/reports/eco_nets.txt \
	  $(OPENROAD) flow/scripts/eco_picture.tcl > $(LOG_DIR)/eco_picture.log 2>&1
	@test -s $@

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
# cell checks, the bad RTL copies that the assertions must stop, and the ECO's patch applied to a copy
# with its bench run on that copy's RTL
ci:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/shadbush_voq.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/bench -j $(NUM_CORES)
	$(MAKE) place report
	signoff run signoff/shadbush_voq.toml --early $(BUILD_DIR)/3_place.odb --out $(BUILD_DIR)/signoff/early -j $(NUM_CORES)
	bash scripts/check_floorplan_cases.sh $(BUILD_DIR)/3_place.odb
	$(MAKE) reset-check scan-check spare-check
	$(MAKE) assertion-cases
	$(MAKE) eco-source
	cd $(ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	signoff run signoff/shadbush_voq_$(ECO).toml --only lock,design,bench --out $(BUILD_DIR)/signoff/eco_bench -j $(NUM_CORES)
	@echo "ci: 12 passed, 0 failed"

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
