include tools/tools.mk
include flow/config.mk
-include tb/bench.mk
-include tests/flush_tags/flush_tags.mk
-include formal/model.mk
-include scripts/checks.mk
-include flow/views.mk
-include tb/exception_faults.mk

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

SDC_FILES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
FLOW_SDC := constraints/func.sdc
FLOW_COMMON := flow/config.mk flow/settings.tcl flow/load.tcl $(SDC_FILES)
# the settings of the clock tree and later stages leave placement as it is
LATE_COMMON := $(FLOW_COMMON) flow/settings_after_place.tcl flow/extract.tcl tools/tools.mk

export DESIGN BUILD PLATFORM_DIR LIBS_SLOW LIBS_FAST TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE OPENROAD HOLD_REPAIR_OPTIONS
export GRADE EPOCH_ENTRIES RESET_PORTS RTL_FILES SYNTH_THREADS FLOW_SDC

.DEFAULT_GOAL := place
.PHONY: synth floorplan place cts route eco final gds picture power-sources signoff early check-floorplan check-floorplan-test equiv clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/3_scan.odb
place: $(BUILD)/5_place.def
cts: $(BUILD)/6_2_repair.odb
route: $(BUILD)/6_4_route.odb
eco: $(BUILD)/6_5_eco.odb
final: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds

# A stage is redone when the content of its inputs changes: each stamp lists
# the hashes of its inputs and settings, and is rewritten only when that list
# changes, so its date moves with the content alone. The constraints' grade
# is in the flow's stamps, since the constraints take it from the environment.
GRADE_STAMP ?= GRADE=$(GRADE)
define stamp
	@mkdir -p $(@D) $(BUILD)/logs
	@{ echo '$(2) $(GRADE_STAMP)'; sha256sum $(1); } > $@.new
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
	$(call stamp,$(BUILD)/4_stitch.odb flow/place.tcl flow/ties.tcl $(FLOW_COMMON))

$(BUILD)/5_place.odb $(BUILD)/5_place.def $(BUILD)/5_place.v &: $(BUILD)/stamps/place
	$(ROUTER) -log $(BUILD)/logs/5_place.log flow/place.tcl

$(BUILD)/stamps/cts: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(BUILD)/5_place.odb flow/cts.tcl $(LATE_COMMON))

$(BUILD)/6_1_cts.odb: $(BUILD)/stamps/cts
	$(ROUTER) -log $(BUILD)/logs/6_1_cts.log flow/cts.tcl

$(BUILD)/stamps/restitch: $(BUILD)/6_1_cts.odb FORCE
	$(call stamp,$(BUILD)/6_1_cts.odb flow/restitch.tcl flow/registers.tcl $(LATE_COMMON))

$(BUILD)/6_1_restitch.odb: $(BUILD)/stamps/restitch
	$(ROUTER) -log $(BUILD)/logs/6_1_restitch.log flow/restitch.tcl

$(BUILD)/stamps/repair: $(BUILD)/6_1_restitch.odb FORCE
	$(call stamp,$(BUILD)/6_1_restitch.odb flow/repair.tcl $(LATE_COMMON))

$(BUILD)/6_2_repair.odb: $(BUILD)/stamps/repair
	$(ROUTER) -log $(BUILD)/logs/6_2_repair.log flow/repair.tcl

$(BUILD)/stamps/groute: $(BUILD)/6_2_repair.odb FORCE
	$(call stamp,$(BUILD)/6_2_repair.odb flow/groute.tcl $(LATE_COMMON))

$(BUILD)/6_3_groute.odb: $(BUILD)/stamps/groute
	$(ROUTER) -log $(BUILD)/logs/6_3_groute.log flow/groute.tcl

$(BUILD)/stamps/route: $(BUILD)/6_3_groute.odb FORCE
	$(call stamp,$(BUILD)/6_3_groute.odb flow/route.tcl $(LATE_COMMON))

$(BUILD)/6_4_route.odb: $(BUILD)/stamps/route
	$(ROUTER) -log $(BUILD)/logs/6_4_route.log flow/route.tcl

$(BUILD)/stamps/eco: $(BUILD)/6_4_route.odb FORCE
	$(call stamp,$(BUILD)/6_4_route.odb flow/eco.tcl $(LATE_COMMON))

$(BUILD)/6_5_eco.odb: $(BUILD)/stamps/eco
	$(ROUTER) -log $(BUILD)/logs/6_5_eco.log flow/eco.tcl

$(BUILD)/stamps/final: $(BUILD)/6_5_eco.odb FORCE
	$(call stamp,$(BUILD)/6_5_eco.odb flow/final.tcl $(LATE_COMMON))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/stamps/final
	$(ROUTER) -log $(BUILD)/logs/6_final.log flow/final.tcl

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@ > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }

picture: doc/layout.png

power-sources: $(BUILD)/2_grid.odb flow/power_sources.tcl
	POWER_SOURCES=signoff/$(DESIGN).power.toml $(ROUTER) -log $(BUILD)/logs/power_sources.log flow/power_sources.tcl

# the picture of the latest layout: the routed one once it exists
PICTURE_DEF ?= $(firstword $(wildcard $(BUILD)/6_final.def) $(BUILD)/5_place.def)

doc/layout.png: $(PICTURE_DEF) scripts/layout_picture.py
	PICTURE_WIDTH=1000 $(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DEF) $@ > $(BUILD)/logs/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/picture.log; exit 1; }
	tail -1 $(BUILD)/logs/picture.log

# the floorplan of the same layout: macros, the cells of each unit and the
# pass-through bands
.PHONY: floorplan-picture
floorplan-picture: doc/floorplan.png

doc/floorplan.png: $(PICTURE_DEF) scripts/floorplan_picture.py
	@mkdir -p $(BUILD)/logs
	PICTURE_WIDTH=720 $(PYTHON_EXE) scripts/floorplan_picture.py $(PICTURE_DEF) $@ > $(BUILD)/logs/floorplan_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/floorplan_picture.log; exit 1; }
	tail -1 $(BUILD)/logs/floorplan_picture.log

check-floorplan: $(BUILD)/5_place.odb
	$(ROUTER) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-test: $(BUILD)/5_place.odb
	CHECK_FLOORPLAN_FAULT=1 $(ROUTER) -log $(BUILD)/logs/check_floorplan_test.log scripts/check_floorplan.tcl

equiv: $(BUILD)/5_place.v
	$(EQUIV) $(BUILD)/5_place.v

# The whole sign-off of both speed grades on the one layout, rebuilt from
# the sources, and the project's own checks. The configurations run side by
# side, each in its own folder (build/signoff/NAME) with its output in
# build/signoff/NAME.log, printed when both have ended; the fast one starts a
# minute later. SIGNOFF_FLAGS=--record renews each one's rows of
# runs/signoff.csv, which the record check holds later runs to: see that
# both names' rows are there afterwards. Everything always runs, and any
# failing fails the target.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_fast

signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.def
	@mkdir -p build/signoff
	status=0; delay=0; for config in $(SIGNOFF_CONFIGS); do \
	  (sleep $$delay; signoff run signoff/$$config.toml -j 4 $(SIGNOFF_FLAGS) > build/signoff/$$config.log 2>&1; \
	    echo $$? > build/signoff/$$config.status) & \
	  delay=60; \
	done; wait; \
	for config in $(SIGNOFF_CONFIGS); do \
	  cat build/signoff/$$config.log; \
	  [ "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 ] || { echo "sign-off of $$config: exit $$(cat build/signoff/$$config.status 2>/dev/null || echo none)"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

early: $(BUILD)/5_place.def
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --early $(BUILD)/5_place.def --out build/signoff/early_$$config || status=1; \
	done; exit $$status

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth.v
