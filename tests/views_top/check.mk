# ==============================================================================
# check.mk  Trial top that reads the block's views
# ==============================================================================

VIEWS_TOP          = $(CHECKS)/views_top
VIEWS_TOP_CORNERS := slow fast
VIEWS_TOP_SCRIPTS := tests/views_top/views_top.tcl tests/views_top/views_top.v tests/views_top/views_top.sdc
VIEWS_TOP_SESSION  = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Largest difference allowed between the model's figure at the top and the
# flat figure of the same path (ns). The model is figured for ideal edges at
# the clock and data pins, and the flat timing sees the slew of the drivers
# of the constraints.
VIEWS_TOP_TOLERANCE := 0.10

.PHONY: check-views-top test-check-views-top

# Each corner in sessions of its own: the top first, whose loads the flat
# session then puts on the block's outputs.
check-views-top:
	mkdir -p $(VIEWS_TOP)
	status=0; \
	for corner in $(VIEWS_TOP_CORNERS); do \
	    THREADS=$(CHECK_THREADS) CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) REPORT=$(VIEWS_TOP)/top_$$corner.rpt \
	        $(VIEWS_TOP_SESSION) -log $(VIEWS_TOP)/top_$$corner.log tests/views_top/views_top.tcl > /dev/null \
	        || { echo "FAIL the top session at $$corner stopped, see $(VIEWS_TOP)/top_$$corner.log"; status=1; continue; }; \
	    python3 tests/views_top/compare_ports.py loads --top $(VIEWS_TOP)/top_$$corner.rpt > $(VIEWS_TOP)/loads_$$corner.tcl \
	        || { status=1; continue; }; \
	    THREADS=$(CHECK_THREADS) CORNER=$$corner FINAL_DB=$(VIEWS_DB) SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	        LOADS=$(VIEWS_TOP)/loads_$$corner.tcl REPORT=$(VIEWS_TOP)/flat_$$corner.rpt \
	        $(VIEWS_TOP_SESSION) -log $(VIEWS_TOP)/flat_$$corner.log tests/views_top/flat_ports.tcl > /dev/null \
	        || { echo "FAIL the flat session at $$corner stopped, see $(VIEWS_TOP)/flat_$$corner.log"; status=1; continue; }; \
	    python3 tests/views_top/compare_ports.py compare --top $(VIEWS_TOP)/top_$$corner.rpt \
	        --flat $(VIEWS_TOP)/flat_$$corner.rpt --tolerance $(VIEWS_TOP_TOLERANCE) \
	        > $(VIEWS_TOP)/compare_$$corner.rpt || status=1; \
	    grep -E "^corner|^largest|^FAIL|^VIEWS" $(VIEWS_TOP)/compare_$$corner.rpt; \
	done; \
	exit $$status

# A slow model with one setup arc shifted, an abstract with one pin moved and
# a slow model from a generator that lets port arrivals into its clock arcs
# must each fail against the flat figures of the good views.
test-check-views-top:
	tests/views_top/test_check_views_top.sh $(VIEWS_DIR) $(VIEWS_TOP) $(VIEWS_TOP_TOLERANCE) $(CHECK_THREADS) $(VIEWS_DB)
