# ==============================================================================
# check.mk  Memory BIST simulation of the final netlist
# ==============================================================================

BIST_DB      ?= $(BUILD)/6_final.odb
BIST_CHECKS   = $(CHECKS)/bist_netlist
BIST_TIMEOUT ?= 1200

# Activity of the BIST load case for power and drop analysis. It is read
# with read_vcd -scope bist_netlist_tb/dut, and BIST_VCD= leaves it out.
BIST_VCD     ?= $(BIST_CHECKS)/bist_activity.vcd
BIST_NETLIST  = openroad -no_init -no_splash -exit -threads 3 tests/scan_shift/write_netlist.tcl

.PHONY: check-bist-netlist test-check-bist-netlist

# The netlist is written from the database on every run, so the check never
# simulates a netlist older than BIST_DB. A missing database fails it.
check-bist-netlist:
	mkdir -p $(BIST_CHECKS)
	SCAN_DB=$(BIST_DB) NETLIST=$(BIST_CHECKS)/netlist.v $(BIST_NETLIST) > $(BIST_CHECKS)/netlist.log 2>&1 \
	    || { cat $(BIST_CHECKS)/netlist.log; exit 1; }
	BIST_TIMEOUT=$(BIST_TIMEOUT) BIST_VCD=$(BIST_VCD) \
	    tests/bist_netlist/check_bist.sh $(BIST_CHECKS)/netlist.v $(BIST_CHECKS)/run

test-check-bist-netlist:
	mkdir -p $(BIST_CHECKS)/cases
	SCAN_DB=$(BIST_DB) NETLIST=$(BIST_CHECKS)/cases/netlist.v $(BIST_NETLIST) > $(BIST_CHECKS)/cases/netlist.log 2>&1 \
	    || { cat $(BIST_CHECKS)/cases/netlist.log; exit 1; }
	BIST_TIMEOUT=$(BIST_TIMEOUT) \
	    tests/bist_netlist/test_check_bist.sh $(BIST_CHECKS)/cases/netlist.v $(BIST_CHECKS)/cases
