include tools/tools.mk
include flow/config.mk
-include tb/bench.mk
-include formal/model.mk
-include scripts/checks.mk

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

SDC_FILES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
FLOW_SDC := constraints/func.sdc
FLOW_COMMON := flow/config.mk flow/settings.tcl flow/load.tcl $(SDC_FILES)

export DESIGN BUILD PLATFORM_DIR LIBS_SLOW LIBS_FAST TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
export EPOCH_ENTRIES RESET_PORTS RTL_FILES SYNTH_THREADS FLOW_SDC

.DEFAULT_GOAL := place
.PHONY: synth floorplan place early check-floorplan check-floorplan-test equiv clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/3_scan.odb
place: $(BUILD)/5_place.def

# A stage is redone when the content of its inputs changes: each stamp lists
# the hashes of its inputs and settings, and is rewritten only when that list
# changes, so its date moves with the content alone.
define stamp
	@mkdir -p $(@D) $(BUILD)/logs
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/config.mk,$(EPOCH_ENTRIES) $(DONT_USE) $(LIBS_SLOW))

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	SYNTH_OUT=$@ SYNTH_REPORTS=$(BUILD)/reports/synth SYNTH_SDC=$(FLOW_SDC) \
	  $(SYNTH) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }

$(BUILD)/stamps/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON))

$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/floorplan
	SYNTH_NETLIST=$(BUILD)/synth.v $(ROUTER) -log $(BUILD)/logs/1_floorplan.log flow/floorplan.tcl

$(BUILD)/stamps/grid: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb flow/grid.tcl $(FLOW_COMMON))

$(BUILD)/2_grid.odb: $(BUILD)/stamps/grid
	$(ROUTER) -log $(BUILD)/logs/2_grid.log flow/grid.tcl

$(BUILD)/stamps/scan: $(BUILD)/2_grid.odb FORCE
	$(call stamp,$(BUILD)/2_grid.odb flow/scan.tcl flow/registers.tcl $(FLOW_COMMON))

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan
	$(ROUTER) -log $(BUILD)/logs/3_scan.log flow/scan.tcl

$(BUILD)/stamps/stitch: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.odb flow/stitch.tcl flow/registers.tcl flow/pins.tcl $(FLOW_COMMON))

$(BUILD)/4_stitch.odb: $(BUILD)/stamps/stitch
	$(ROUTER) -log $(BUILD)/logs/4_stitch.log flow/stitch.tcl

$(BUILD)/stamps/place: $(BUILD)/4_stitch.odb FORCE
	$(call stamp,$(BUILD)/4_stitch.odb flow/place.tcl $(FLOW_COMMON))

$(BUILD)/5_place.odb $(BUILD)/5_place.def $(BUILD)/5_place.v &: $(BUILD)/stamps/place
	$(ROUTER) -log $(BUILD)/logs/5_place.log flow/place.tcl

check-floorplan: $(BUILD)/5_place.odb
	$(ROUTER) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-test: $(BUILD)/5_place.odb
	CHECK_FLOORPLAN_FAULT=1 $(ROUTER) -log $(BUILD)/logs/check_floorplan_test.log scripts/check_floorplan.tcl

equiv: $(BUILD)/5_place.v
	$(EQUIV) $(BUILD)/5_place.v

early: $(BUILD)/5_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/5_place.def

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth.v
