# ==============================================================================
# check.mk  TopMetal2 check of the final GDS
# ==============================================================================

GDS           ?= $(BUILD)/6_final.gds
LAYER_CHECKS   = $(CHECKS)/layers
LAYER_PYTHON  ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-topmetal2 test-check-topmetal2

check-topmetal2:
	mkdir -p $(LAYER_CHECKS)
	$(LAYER_PYTHON) tests/layers/check_topmetal2.py $(GDS) > $(LAYER_CHECKS)/topmetal2.rpt 2>&1; \
	    status=$$?; cat $(LAYER_CHECKS)/topmetal2.rpt; exit $$status

# The bad layout is a copy of GDS with one TopMetal2 rectangle added
test-check-topmetal2:
	PYTHON_EXE=$(LAYER_PYTHON) tests/layers/test_check_topmetal2.sh $(GDS) $(LAYER_CHECKS)/cases
