# ==============================================================================
# Makefile  Flow, checks and sign-off of the voice array
# ==============================================================================

DESIGN      := voice_array
BUILD       ?= build/flow
LANES       ?= 4
THREADS     := 6

RTL         := $(sort $(wildcard rtl/*.v))
FLOW_LIB    := flow/settings.tcl flow/setup.tcl flow/rc.tcl
SDC_FLOW    := constraints/flow.sdc constraints/voice_array.sdc
SDC_ALL     := $(SDC_FLOW) constraints/func.sdc constraints/bist.sdc constraints/shift.sdc

OPENROAD    := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS       := yosys -q
SIGNOFF     := signoff run signoff/$(DESIGN).toml -j $(THREADS)

export STAGE_DIR := $(BUILD)

.PHONY: all synth floorplan pdn global-place place timing early check-floorplan \
        test-check-floorplan density image ci ci-flow ci-signoff ci-faults clean-flow FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which changes only when their
# content does, so touching a file or rebuilding it unchanged reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(BUILD)/synth.inputs: $(RTL) flow/synth.tcl flow/settings.tcl FORCE
	$(call stamp,LANES=$(LANES))

$(BUILD)/floorplan.inputs: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_LIB) $(SDC_FLOW) FORCE
	$(call stamp)

$(BUILD)/pdn.inputs: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/row_end_stacks.tcl $(FLOW_LIB) FORCE
	$(call stamp)

$(BUILD)/global.inputs: $(BUILD)/3_pdn.odb flow/global_place.tcl flow/stitch.tcl $(FLOW_LIB) $(SDC_FLOW) FORCE
	$(call stamp)

$(BUILD)/place.inputs: $(BUILD)/4_global.odb flow/place.tcl $(FLOW_LIB) $(SDC_FLOW) FORCE
	$(call stamp)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	LANES=$(LANES) RTL_FILES="$(RTL)" $(YOSYS) -l $(BUILD)/1_synth.log -c flow/synth.tcl
	@cat $(BUILD)/synth_count.txt

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	NETLIST=$(BUILD)/1_synth.v SDC=constraints/flow.sdc $(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/pdn.inputs
	FLOORPLAN=$(BUILD)/2_floorplan.odb $(OPENROAD) -log $(BUILD)/3_pdn.log flow/pdn.tcl

global-place: $(BUILD)/4_global.odb
$(BUILD)/4_global.odb: $(BUILD)/global.inputs
	PDN_DB=$(BUILD)/3_pdn.odb SDC=constraints/flow.sdc $(OPENROAD) -log $(BUILD)/4_global.log flow/global_place.tcl

place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(BUILD)/place.inputs
	GLOBAL_DB=$(BUILD)/4_global.odb SDC=constraints/flow.sdc $(OPENROAD) -log $(BUILD)/4_place.log flow/place.tcl

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

ROUTE_THREADS   := 8
ROUTE_LIB       := $(FLOW_LIB) flow/route_settings.tcl
OPENROAD_ROUTE  := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

.PHONY: cts global-route route eco eco-last gds final-timing cts-timing final-image congestion-image clock-tree-image

$(BUILD)/cts.inputs: $(BUILD)/4_place.odb flow/cts.tcl flow/clock_tree.tcl $(ROUTE_LIB) $(SDC_FLOW) FORCE
	$(call stamp)

$(BUILD)/global_route.inputs: $(BUILD)/5_cts.odb flow/global_route.tcl $(ROUTE_LIB) $(SDC_FLOW) FORCE
	$(call stamp)

$(BUILD)/route.inputs: $(BUILD)/5_global_route.odb flow/route.tcl $(ROUTE_LIB) $(SDC_FLOW) FORCE
	$(call stamp)

$(BUILD)/eco.inputs: $(BUILD)/6_route.odb flow/eco_setup.tcl flow/eco_limits.tcl flow/eco.tcl flow/metal_space.py flow/extract.tcl $(ROUTE_LIB) $(SDC_FLOW) FORCE
	$(call stamp)

$(BUILD)/eco_last.inputs: $(BUILD)/6_eco.odb flow/eco_setup.tcl flow/eco_last.tcl flow/eco_route.tcl flow/metal_space.py flow/extract.tcl $(ROUTE_LIB) $(SDC_FLOW) FORCE
	$(call stamp)

$(BUILD)/finish.inputs: $(BUILD)/6_eco_last.odb flow/finish.tcl flow/stream.py $(ROUTE_LIB) FORCE
	$(call stamp)

cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(BUILD)/cts.inputs
	PLACE_DB=$(BUILD)/4_place.odb SDC=constraints/flow.sdc $(OPENROAD_ROUTE) -log $(BUILD)/5_cts.log flow/cts.tcl

global-route: $(BUILD)/5_global_route.odb
$(BUILD)/5_global_route.odb: $(BUILD)/global_route.inputs
	CTS_DB=$(BUILD)/5_cts.odb SDC=constraints/flow.sdc $(OPENROAD_ROUTE) -log $(BUILD)/5_global_route.log flow/global_route.tcl

route: $(BUILD)/6_route.odb
$(BUILD)/6_route.odb: $(BUILD)/route.inputs
	GLOBAL_ROUTE_DB=$(BUILD)/5_global_route.odb SDC=constraints/flow.sdc $(OPENROAD_ROUTE) -log $(BUILD)/6_route.log flow/route.tcl

# Nets over their limits mended on the routed wires and routed, then timing
# repair on the new extraction, each followed by a detailed route of the
# nets that it touched
eco: $(BUILD)/6_eco.odb
$(BUILD)/6_eco.odb: $(BUILD)/eco.inputs
	ROUTE_DB=$(BUILD)/6_route.odb SPEF=$(BUILD)/6_route.spef $(OPENROAD_ROUTE) -log $(BUILD)/6_route_spef.log flow/extract.tcl
	ROUTE_DB=$(BUILD)/6_route.odb ROUTE_SPEF=$(BUILD)/6_route.spef SDC=constraints/flow.sdc \
	    $(OPENROAD_ROUTE) -log $(BUILD)/6_eco_limits.log flow/eco_limits.tcl
	ROUTE_DB=$(BUILD)/6_eco_limits.odb SPEF=$(BUILD)/6_eco_limits.spef $(OPENROAD_ROUTE) -log $(BUILD)/6_eco_limits_spef.log flow/extract.tcl
	ROUTE_DB=$(BUILD)/6_eco_limits.odb ROUTE_SPEF=$(BUILD)/6_eco_limits.spef SDC=constraints/flow.sdc \
	    $(OPENROAD_ROUTE) -log $(BUILD)/6_eco.log flow/eco.tcl

# What sign-off would still find on the eco stage's result, mended by script
# on its own extraction: detours on failing setup paths, slow pins
eco-last: $(BUILD)/6_eco_last.odb
$(BUILD)/6_eco_last.odb: $(BUILD)/eco_last.inputs
	ROUTE_DB=$(BUILD)/6_eco.odb SPEF=$(BUILD)/6_eco.spef $(OPENROAD_ROUTE) -log $(BUILD)/6_eco_spef.log flow/extract.tcl
	ROUTE_DB=$(BUILD)/6_eco.odb ROUTE_SPEF=$(BUILD)/6_eco.spef SDC=constraints/flow.sdc \
	    $(OPENROAD_ROUTE) -log $(BUILD)/6_eco_last.log flow/eco_last.tcl

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/finish.inputs
	ROUTE_DB=$(BUILD)/6_eco_last.odb $(OPENROAD_ROUTE) -log $(BUILD)/6_final.log flow/finish.tcl

# Each mode at each corner, one corner to a session as in sign-off
STAGE_MODES     := func bist shift
STAGE_CORNERS   := slow fast
stage_reports = $(foreach mode,$(STAGE_MODES),$(foreach corner,$(STAGE_CORNERS),$(BUILD)/reports/$(1)_$(mode)_$(corner).rpt))

cts-timing: $(call stage_reports,5_cts)
$(BUILD)/reports/5_cts_%.rpt: $(BUILD)/5_cts.odb flow/report_stage.tcl $(SDC_ALL)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE_DB=$< $(OPENROAD) -log $(BUILD)/5_cts_$*.log flow/report_stage.tcl

final-timing: $(call stage_reports,6_final)
$(BUILD)/reports/6_final_%.rpt: $(BUILD)/6_final.odb flow/report_stage.tcl $(SDC_ALL)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE_DB=$< $(OPENROAD) -log $(BUILD)/6_final_$*.log flow/report_stage.tcl

# The heat map is filled only by a global route run in the GUI's session
congestion-image: $(BUILD)/reports/congestion.png
$(BUILD)/reports/congestion.png: $(BUILD)/5_global_route.odb flow/congestion.tcl flow/heatmap_image.py
	STAGE_DB=$< HEATMAP=$(BUILD)/reports/congestion.csv QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/congestion.log flow/congestion.tcl
	python3 flow/heatmap_image.py $(BUILD)/reports/congestion.csv $@

final-image: $(BUILD)/reports/final.png
$(BUILD)/reports/final.png: $(BUILD)/6_final.odb flow/image.tcl flow/image.py
	PLACE_DB=$< IMAGE=$@ $(OPENROAD) flow/image.tcl

CLOCK_TREE_DB ?= $(BUILD)/5_cts.odb

clock-tree-image: $(BUILD)/reports/clock_tree.svg
$(BUILD)/reports/clock_tree.svg: $(CLOCK_TREE_DB) flow/clock_tree_image.tcl flow/clock_tree_image.py
	@mkdir -p $(@D)
	STAGE_DB=$< CLOCK_TREE=$(BUILD)/reports/clock_tree.txt $(OPENROAD) -log $(BUILD)/clock_tree.log flow/clock_tree_image.tcl
	python3 flow/clock_tree_image.py $(BUILD)/reports/clock_tree.txt $@

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

timing: $(BUILD)/reports/timing_func.rpt $(BUILD)/reports/timing_bist.rpt
$(BUILD)/reports/timing_%.rpt: $(BUILD)/4_place.odb flow/report_timing.tcl constraints/%.sdc $(SDC_FLOW)
	MODE=$* PLACE_DB=$< SDC=constraints/$*.sdc $(OPENROAD) -log $(BUILD)/timing_$*.log flow/report_timing.tcl

density: $(BUILD)/reports/density.rpt
$(BUILD)/reports/density.rpt: $(BUILD)/4_place.odb flow/report_density.tcl
	PLACE_DB=$< $(OPENROAD) -log $(BUILD)/density.log flow/report_density.tcl

image: $(BUILD)/reports/placement.png
$(BUILD)/reports/placement.png: $(BUILD)/4_place.odb flow/image.tcl flow/image.py
	PLACE_DB=$< IMAGE=$@ $(OPENROAD) flow/image.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_DB ?= $(BUILD)/4_place.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

FLOORPLAN_CASES := flipped_macro moved_tap moved_macro

test-check-floorplan: $(CHECK_DB)
	status=0; \
	for case in $(FLOORPLAN_CASES); do \
	    CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/cases/$$case.tcl || status=1; \
	done; \
	exit $$status

early: $(BUILD)/4_place.odb $(SDC_ALL)
	$(SIGNOFF) --early $(BUILD)/4_place.odb --out $(BUILD)/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff

# The floorplan check needs legal placement, so CI runs the placement stage
# through legalization.
ci-flow: $(BUILD)/4_place.odb
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) early

# The planted faults of two left-out reset values: the bench's runs must
# catch both.
ci-faults:
	$(MAKE) test-bench-faults BENCH_FAULTS="bist_compare_not_reset refill_beat_not_reset"

ci: ci-signoff ci-faults ci-flow

clean-flow:
	rm -rf $(BUILD)

include flow/views.mk
-include model/model.mk
include $(wildcard tests/*/check.mk)

# ------------------------------------------------------------------------------
# Scan shift and four-state simulations
# ------------------------------------------------------------------------------

CHECKS         ?= build/checks
CHECK_THREADS  := 3
SCAN_DB        ?= $(BUILD)/4_place.odb
SCAN_LOG       ?= $(BUILD)/4_global.log
RESET_NETLIST  ?=

.PHONY: check-scan test-check-scan check-four-state test-check-four-state

# The scan targets read the database that the flow left and never rerun the
# flow. A missing database fails them.
check-scan:
	mkdir -p $(CHECKS)/scan_shift
	SCAN_DB=$(SCAN_DB) NETLIST=$(CHECKS)/scan_shift/netlist.v openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) tests/scan_shift/write_netlist.tcl
	THREADS=$(CHECK_THREADS) tests/scan_shift/check_scan.sh $(CHECKS)/scan_shift/netlist.v $(CHECKS)/scan_shift $(SCAN_LOG)

test-check-scan:
	CHECK_DB=$(SCAN_DB) CASE_DIR=$(CHECKS)/scan_shift/cases openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) tests/cases/broken_chain.tcl
	THREADS=$(CHECK_THREADS) tests/scan_shift/test_check_scan.sh $(CHECKS)/scan_shift/cases $(SCAN_LOG)

# RESET_NETLIST names a netlist to simulate in place of the RTL.
check-four-state:
	tests/four_state/check_four_state.sh $(CHECKS)/four_state $(if $(RESET_NETLIST),netlist $(RESET_NETLIST),rtl $(RTL))

test-check-four-state:
	tests/four_state/test_check_four_state.sh $(CHECKS)/four_state/cases

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

FINAL_DB       := $(BUILD)/6_final.odb
FINAL_GDS      := $(BUILD)/6_final.gds
SIGNOFF_OUT    := $(BUILD)/signoff_full

.PHONY: signoff signoff-tool signoff-own

# Every stage is rebuilt as needed, then sign-off and the own checks run side
# by side on the final database, sign-off's output going to its log. Both
# parts always run, and either one failing fails the target. The views are
# built first, because sign-off compares them with the committed ones.
SIGNOFF_LOG    := $(BUILD)/signoff_tool.log

signoff: $(FINAL_GDS) final-timing final-image views
	status=0; \
	$(MAKE) signoff-tool > $(SIGNOFF_LOG) 2>&1 & tool=$$!; \
	$(MAKE) -k signoff-own || status=1; \
	wait $$tool || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

signoff-tool: $(FINAL_GDS) views
	$(SIGNOFF) --out $(SIGNOFF_OUT)

# Worst setup and hold paths of each mode and corner from sign-off's timing
# reports, as a page for the run records: make worst-paths WORST_PATHS_RUN=rNN
WORST_PATHS_RUN  ?= the database
WORST_PATHS_PAGE ?= runs/worst_paths.rst

.PHONY: worst-paths
worst-paths:
	python3 flow/worst_paths.py $(SIGNOFF_OUT)/timing "$(WORST_PATHS_RUN)" $(WORST_PATHS_PAGE)

FINAL_SPEF     := $(BUILD)/6_final.spef

$(FINAL_SPEF): $(FINAL_GDS) flow/extract.tcl
	ROUTE_DB=$(FINAL_DB) SPEF=$@ $(OPENROAD) -log $(BUILD)/6_final_spef.log flow/extract.tcl

OWN_CHECKS := \
    "check-floorplan CHECK_DB=$(BUILD)/4_place.odb" \
    "check-scan SCAN_DB=$(FINAL_DB)" \
    "check-scan-capture CAPTURE_DB=$(FINAL_DB)" \
    "check-four-state RESET_NETLIST=$(BUILD)/6_final.v" \
    "report-clock-tree SPEF_SLOW=$(VIEWS_DIR)/$(DESIGN)_slow.spef SPEF_FAST=$(VIEWS_DIR)/$(DESIGN)_fast.spef" \
    "check-topmetal2" \
    "check-load-case-ir" \
    "check-bist-netlist" \
    "check-bist-netlist-timed CORNER=slow" \
    "check-bist-netlist-timed CORNER=fast" \
    "check-scan-timed CORNER=slow" \
    "check-scan-timed CORNER=fast" \
    "check-views" \
    "check-views-top"

signoff-own: $(FINAL_GDS) $(FINAL_SPEF) views
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status
