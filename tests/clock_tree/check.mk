# ==============================================================================
# check.mk  Clock tree report of the final database
# ==============================================================================

CLOCK_DB      ?= $(BUILD)/6_final.odb
SPEF_SLOW     ?=
SPEF_FAST     ?=
CLOCK_CHECKS   = $(CHECKS)/clock_tree
CLOCK_THREADS := 2

.PHONY: report-clock-tree test-report-clock-tree

# Without SPEF_SLOW and SPEF_FAST the report times the clock nets from
# placement estimates, and every report says so.
report-clock-tree:
	CHECK_THREADS=$(CLOCK_THREADS) SPEF_SLOW="$(SPEF_SLOW)" SPEF_FAST="$(SPEF_FAST)" \
	    tests/clock_tree/report_clock_tree.sh $(CLOCK_DB) $(CLOCK_CHECKS)

test-report-clock-tree:
	mkdir -p $(CLOCK_CHECKS)/cases
	CHECK_DB=$(CLOCK_DB) CASE_DIR=$(CLOCK_CHECKS)/cases \
	    openroad -no_init -no_splash -exit -threads $(CLOCK_THREADS) tests/cases/clock_tree_broken_net.tcl
	CHECK_THREADS=$(CLOCK_THREADS) tests/clock_tree/test_report_clock_tree.sh $(CLOCK_CHECKS)/cases
