CHECKS := build/checks
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/6_final.def) $(BUILD)/5_place.def)
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/5_place.v)
CLOCK_CORNERS := slow typical fast
LIBS_TYPICAL := $(call cell_libs,TT) $(MACRO_LIBS)
export CHECK_DEF LIBS_TYPICAL

.PHONY: checks checks-test check-scan check-chains check-xcheck check-clocks check-layout check-inputs check-ports cell-classes hold-classes

# four threads for the checks, whatever the flow's stages take
checks check-scan check-chains check-clocks check-layout check-inputs check-ports checks-test: ROUTER_THREADS := 4

# every check runs, whichever misses; the timing models against the flat
# block at both grades, and that check's planted fault, come last, since after a sign-off
# run the flat side reads sign-off's own parasitics, and the views check's
# planted fault of the abstract's outline after them (flow/views.mk)
checks:
	@status=0; for check in check-scan check-chains check-xcheck check-clocks check-layout check-inputs check-ports \
	    'abstract-check GRADE=base' 'abstract-check GRADE=fast' abstract-check-test views-check-test; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

check-scan:
	@scripts/scan_shift.sh $(CHECK_NETLIST)

# the chain rules of the floorplan check, on the routed database once it exists
CHAIN_ODB ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/5_place.odb)

check-chains:
	@mkdir -p $(CHECKS)
	@status=0; CHAIN_ODB=$(CHAIN_ODB) $(ROUTER) -log $(CHECKS)/check_chains.log scripts/check_chains.tcl \
	  > /dev/null 2>&1 || status=1; grep '^check_chains' $(CHECKS)/check_chains.log; exit $$status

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

# the functional inputs that the shift mode does not time end on D pins alone
check-inputs:
	@mkdir -p $(CHECKS)
	@status=0; CHECK_NETLIST=$(CHECK_NETLIST) $(ROUTER) -log $(CHECKS)/input_registers.log scripts/input_registers.tcl \
	  > /dev/null 2>&1 || status=1; grep '^input_registers' $(CHECKS)/input_registers.log; exit $$status

# each data port meets a port buffer of its own beside its pin, on the routed
# database once it exists
PORT_ODB ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/5_place.odb)

check-ports:
	@mkdir -p $(CHECKS)
	@status=0; PORT_ODB=$(PORT_ODB) $(ROUTER) -log $(CHECKS)/port_buffers.log scripts/port_buffers.tcl \
	  > /dev/null 2>&1 || status=1; grep '^port_buffers' $(CHECKS)/port_buffers.log; exit $$status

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
	$(call expect_failure,check_chains,CHECK_FAULT=1 CHAIN_ODB=$(CHAIN_ODB) $(ROUTER) scripts/check_chains.tcl)
	$(call expect_failure,port_buffers,CHECK_FAULT=1 PORT_ODB=$(PORT_ODB) $(ROUTER) scripts/port_buffers.tcl)
	$(call expect_failure,input_registers,CHECK_FAULT=1 CHECK_NETLIST=$(CHECK_NETLIST) $(ROUTER) scripts/input_registers.tcl)
	@echo "checks-test: PASS, each check failed on its planted fault"

# cells of each stage's database, counted by the cause of each cell added
CELL_STAGES := 1_floorplan 3_scan 4_stitch 5_place 6_1_cts 6_1_restitch 6_2_repair 6_3_groute 6_4_route 6_5_eco 6_final

cell-classes: ROUTER_THREADS := 4
cell-classes:
	@mkdir -p $(BUILD)/reports/cells
	@for stage in $(CELL_STAGES); do \
	  CELL_ODB=$(BUILD)/$$stage.odb CELL_LIST=$(BUILD)/reports/cells/$$stage.cells \
	    $(ROUTER) -log $(BUILD)/logs/cells_$$stage.log scripts/cell_list.tcl > /dev/null 2>&1 || exit 1; \
	done
	tclsh scripts/cell_classes.tcl $(BUILD)/reports/cells $(CELL_STAGES) | tee $(BUILD)/reports/cell_classes.txt

# hold delay cells of the final database, by the endpoint that each serves
hold-classes: ROUTER_THREADS := 4
hold-classes:
	@mkdir -p $(BUILD)/reports
	@HOLD_ODB=$(BUILD)/6_final.odb HOLD_LIST=$(BUILD)/reports/hold_classes.txt \
	  $(ROUTER) -log $(BUILD)/logs/hold_classes.log scripts/hold_classes.tcl > /dev/null 2>&1 || status=1; \
	  grep '^hold_classes' $(BUILD)/logs/hold_classes.log; exit $${status:-0}
