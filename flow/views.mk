VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift capture
VIEW_SDC_SOURCES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
VIEW_CONSTRAINTS := $(BUILD)/view_constraints
VIEW_SETTINGS := flow/config.mk flow/load.tcl flow/settings.tcl flow/settings_after_place.tcl

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

.PHONY: views

views: $(BUILD)/reports/views_check.txt

# The views are written from the final layout as it stands. Naming its files
# as prerequisites would bring in the flow's stamps, and in a folder that holds
# only the finished layout every stage would be run again, so each file is
# followed by its content here.
$(addprefix $(BUILD)/stamps/views_,odb v gds): $(BUILD)/stamps/views_%: FORCE
	$(call stamp,$(BUILD)/6_final.$*)

# netlist and layout
$(VIEWS)/$(DESIGN).v: $(BUILD)/stamps/views_v
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/stamps/views_gds
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.gds $@

# abstract
$(VIEWS)/$(DESIGN).lef: $(BUILD)/stamps/views_odb flow/views_lef.tcl $(VIEW_SETTINGS)
	@mkdir -p $(@D)
	$(ROUTER) -log $(BUILD)/logs/views_lef.log flow/views_lef.tcl

# The timing model would count the clock ports' driving cell into every arc,
# so the corners read a copy of the constraints without set_driving_cell.
$(VIEW_CONSTRAINTS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# parasitics and timing model, one session a corner
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/stamps/views_odb flow/views_corner.tcl flow/config.mk \
  $(foreach file,func clocks ports crossings,$(VIEW_CONSTRAINTS)/$(file).sdc) /opt/signoff/sdc.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_CONSTRAINTS)/func.sdc $(ROUTER) -log $(BUILD)/logs/views_$*.log flow/views_corner.tcl

# constraints of each mode, with the clock arrivals of the extracted layout
$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/stamps/views_odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
  flow/views_sdc.tcl $(VIEW_SETTINGS) $(VIEW_SDC_SOURCES)
	VIEW_MODE=$* $(ROUTER) -log $(BUILD)/logs/views_sdc_$*.log flow/views_sdc.tcl

# Every view is read back: the abstract and each corner's parasitics in
# sessions of their own, the constraints and the timing models on the netlist.
$(BUILD)/reports/views_check.txt: $(VIEW_FILES) flow/views_check.tcl
	@mkdir -p $(@D)
	@status=0; for part in lef $(addprefix spef-,$(VIEW_CORNERS)) netlist; do \
	  VIEW_CHECK=$$part VIEW_CORNERS='$(VIEW_CORNERS)' VIEW_MODES='$(VIEW_MODES)' \
	    $(ROUTER) -log $(BUILD)/logs/views_check_$$part.log flow/views_check.tcl > /dev/null 2>&1 || status=1; \
	  grep '^views_check' $(BUILD)/logs/views_check_$$part.log || status=1; \
	done > $@.new; cat $@.new; \
	if [ $$status = 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi
