CHECKS := build/checks
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/6_final.def) $(BUILD)/5_place.def)
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/5_place.v)
CLOCK_CORNERS := slow typical fast
LIBS_TYPICAL := $(call cell_libs,TT) $(MACRO_LIBS)
export CHECK_DEF LIBS_TYPICAL

.PHONY: checks checks-test check-scan check-xcheck check-clocks check-layout

# four threads for the checks, whatever the flow's stages take
checks check-scan check-clocks check-layout checks-test: ROUTER_THREADS := 4

# every check runs, whichever misses
checks:
	@status=0; for check in check-scan check-xcheck check-clocks check-layout; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

check-scan:
	@scripts/scan_shift.sh $(CHECK_NETLIST)

check-xcheck:
	@scripts/reset_xcheck.sh $(CHECK_NETLIST)

# one session a corner, so that no corner's latencies leak into another's
check-clocks:
	@mkdir -p $(CHECKS)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner $(ROUTER) -log $(CHECKS)/clock_tree_$$corner.log scripts/clock_tree.tcl \
	    > /dev/null 2>&1 || status=1; \
	  grep '^clock_tree\|^clk_\|^clock ' $(CHECKS)/clock_tree_$$corner.log; \
	done; exit $$status

check-layout:
	@mkdir -p $(CHECKS)
	@status=0; $(ROUTER) -log $(CHECKS)/layout_targets.log scripts/layout_targets.tcl > /dev/null 2>&1 || status=1; \
	  grep '^layout_targets' $(CHECKS)/layout_targets.log; exit $$status

# Each test plants a fault in a copy of the input. Its check exits 1 only for
# a miss that shows the fault, 0 when it passes and 2 when it misses elsewhere.
define expect_failure
	@status=0; $(2) > $(CHECKS)/$(1)_fault.log 2>&1 || status=$$?; \
	  grep -E '^$(1).*(fault planted|FAIL)' $(CHECKS)/$(1)_fault.log; \
	  if [ $$status -ne 1 ]; then echo "checks-test: FAIL, $(1) exited $$status on its planted fault"; exit 1; fi
endef

checks-test:
	@mkdir -p $(CHECKS)
	$(call expect_failure,scan_shift,scripts/scan_shift.sh --fault $(CHECK_NETLIST))
	$(call expect_failure,reset_xcheck,scripts/reset_xcheck.sh $(CHECK_NETLIST) --fault)
	$(call expect_failure,clock_tree,CHECK_FAULT=1 CLOCK_CORNER=typical $(ROUTER) scripts/clock_tree.tcl)
	$(call expect_failure,layout_targets,CHECK_FAULT=1 $(ROUTER) scripts/layout_targets.tcl)
	@echo "checks-test: PASS, each check failed on its planted fault"
