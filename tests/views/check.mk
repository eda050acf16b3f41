# ==============================================================================
# check.mk  Ports, taps and timing arcs of the hand-off views
# ==============================================================================

VIEWS_DIR     ?= $(BUILD)/views
VIEWS_DB      ?= $(BUILD)/6_final.odb
VIEW_CHECKS    = $(CHECKS)/views
VIEW_PYTHON   ?= python3

.PHONY: check-views test-check-views

# The check reads the views that the views target left and builds nothing.
# A missing view fails it.
check-views:
	mkdir -p $(VIEW_CHECKS)
	$(VIEW_PYTHON) tests/views/check_views.py \
	    --netlist       $(VIEWS_DIR)/$(DESIGN).v \
	    --lef           $(VIEWS_DIR)/$(DESIGN).lef \
	    --liberty       slow=$(VIEWS_DIR)/$(DESIGN)_slow.lib \
	    --liberty       typ=$(VIEWS_DIR)/$(DESIGN)_typ.lib \
	    --liberty       fast=$(VIEWS_DIR)/$(DESIGN)_fast.lib \
	    --sdc           constraints/func.sdc \
	    --specification doc/specification.rst \
	    > $(VIEW_CHECKS)/views.rpt 2>&1; \
	    status=$$?; cat $(VIEW_CHECKS)/views.rpt; exit $$status

# Bad views are made from the good ones in the case folder. The fast model
# of one session with both corners loaded must fail on its clock-to-output.
test-check-views:
	mkdir -p $(VIEW_CHECKS)/cases
	THREADS=$(THREADS) VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(VIEWS_DB) CASE_DIR=$(VIEW_CHECKS)/cases \
	    openroad -no_init -no_splash -exit -threads $(THREADS) -log $(VIEW_CHECKS)/cases/two_corner_fast.log \
	    tests/cases/views_two_corner_model.tcl
	PYTHON_EXE=$(VIEW_PYTHON) tests/views/test_check_views.sh $(VIEWS_DIR) $(VIEW_CHECKS)/cases
