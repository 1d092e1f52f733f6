VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift capture
# Mode constraints of both speed grades: the base grade's under the mode's
# name, the fast grade's with fast_ ahead of it. One set of timing models
# serves both grades, and is written with the base grade's constraints.
VIEW_SDC_NAMES := $(VIEW_MODES) $(addprefix fast_,$(VIEW_MODES))
VIEW_SDC_SOURCES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
VIEW_CONSTRAINTS := $(BUILD)/view_constraints
VIEW_SETTINGS := flow/config.mk flow/load.tcl flow/settings.tcl flow/settings_after_place.tcl

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach name,$(VIEW_SDC_NAMES),$(VIEWS)/$(DESIGN)_$(name).sdc)

.PHONY: views views-commit

views: $(BUILD)/reports/views_check.txt

# Sign-off compares the committed views with these.
signoff: views

# The router's version line gives way to the view's own generator, so that a
# committed view stays equal to a rebuilt one across router builds.
define mark_view
	sed -i -e '1i $(1) generated from the final layout by make views ($(2))$(3)' -e '/generated-by:/d' $(or $(4),$@)
endef

# small text views for integration, refreshed from the build
COMMITTED_VIEWS := $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach name,$(VIEW_SDC_NAMES),$(VIEWS)/$(DESIGN)_$(name).sdc)

views-commit: $(BUILD)/reports/views_check.txt
	@mkdir -p views
	cp $(COMMITTED_VIEWS) views/

# The views are written from the final layout as it stands. Naming its files
# as prerequisites would bring in the flow's stamps, and in a folder that holds
# only the finished layout every stage would be run again, so each file is
# followed by its content here.
# The views serve both grades, so their stamps leave the grade out.
$(addprefix $(BUILD)/stamps/views_,odb def v gds): GRADE_STAMP :=
$(addprefix $(BUILD)/stamps/views_,odb def v gds): $(BUILD)/stamps/views_%: FORCE
	$(call stamp,$(BUILD)/6_final.$*)

# netlist and layout
$(VIEWS)/$(DESIGN).v: $(BUILD)/stamps/views_v
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/stamps/views_gds
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.gds $@

# abstract
$(VIEWS)/$(DESIGN).lef: $(BUILD)/stamps/views_odb flow/views_lef.tcl flow/views.mk $(VIEW_SETTINGS)
	@mkdir -p $(@D)
	$(ROUTER) -log $(BUILD)/logs/views_lef.log flow/views_lef.tcl
	$(call mark_view,#,flow/views_lef.tcl,)

# The timing model would count the clock ports' driving cell into every arc,
# so the corners read a copy of the constraints without set_driving_cell.
$(VIEW_CONSTRAINTS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# The constraints bound these ports with -ignore_clock_latency, so their arcs
# come from a model on ideal clocks.
VIEW_LATENCY_FREE_PORTS := rst_rx_n rst_pcie_n rst_cfg_n test_two_pulses scan_in* scan_out*
# Of these, the ports that take their arcs from a model of their own, on the
# clock slews at their own registers (flow/views_corner.tcl).
VIEW_OWN_MODEL_PORTS := $(RESET_PORTS) test_two_pulses

# The parasitics come from the open extractor on the final DEF, with the
# rules file and cut resistances of sign-off's extraction. The router's own
# extraction of the same layout read port slacks up to 18 ps away from
# sign-off's, which the timing models would carry to the top.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) &: $(BUILD)/stamps/views_def flow/extract.tcl flow/config.mk
	@mkdir -p $(@D) $(BUILD)/logs
	EXTRACT_DEF=$(BUILD)/6_final.def EXTRACT_SPEF=$(VIEWS)/$(DESIGN)_slow.spef \
	  $(OPENROAD) -no_splash -threads 4 -exit -log $(BUILD)/logs/views_extract.log flow/extract.tcl
	cp $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef

# timing model, one session a corner
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/stamps/views_odb $(VIEWS)/$(DESIGN)_%.spef flow/views_corner.tcl flow/views.mk flow/config.mk \
  $(foreach file,func clocks ports crossings,$(VIEW_CONSTRAINTS)/$(file).sdc) /opt/signoff/sdc.tcl
	@mkdir -p $(@D)
	GRADE=base VIEW_CORNER=$* VIEW_SDC=$(VIEW_CONSTRAINTS)/func.sdc VIEW_LATENCY_FREE_PORTS='$(VIEW_LATENCY_FREE_PORTS)' VIEW_OWN_MODEL_PORTS='$(VIEW_OWN_MODEL_PORTS)' \
	  $(ROUTER) -log $(BUILD)/logs/views_$*.log flow/views_corner.tcl
	$(call mark_view,/*,flow/views_corner.tcl, */,$(VIEWS)/$(DESIGN)_$*.lib)

# constraints of each mode and grade, with the clock arrivals of the
# extracted layout
$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/stamps/views_odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
  flow/views_sdc.tcl flow/views.mk $(VIEW_SETTINGS) $(VIEW_SDC_SOURCES)
	GRADE=$(if $(filter fast_%,$*),fast,base) VIEW_NAME=$* VIEW_MODE=$(patsubst fast_%,%,$*) \
	  $(ROUTER) -log $(BUILD)/logs/views_sdc_$*.log flow/views_sdc.tcl
	$(call mark_view,#,flow/views_sdc.tcl,)

# Every view is read back: the abstract and each corner's parasitics in
# sessions of their own, the constraints and the timing models on the netlist.
# The abstract's SIZE and ORIGIN are held to the final DEF's die.
$(BUILD)/reports/views_check.txt: $(VIEW_FILES) $(BUILD)/stamps/views_def flow/views_check.tcl
	@mkdir -p $(@D)
	@status=0; for part in lef $(addprefix spef-,$(VIEW_CORNERS)) netlist; do \
	  VIEW_CHECK=$$part VIEW_CORNERS='$(VIEW_CORNERS)' VIEW_SDC_NAMES='$(VIEW_SDC_NAMES)' \
	    $(ROUTER) -log $(BUILD)/logs/views_check_$$part.log flow/views_check.tcl > /dev/null 2>&1 || status=1; \
	  grep '^views_check' $(BUILD)/logs/views_check_$$part.log || status=1; \
	done > $@.new; cat $@.new; \
	if [ $$status = 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

# The outline's planted fault: a copy of the final DEF with its die moved by
# (0.052, 0.160) um, where the floorplan once left it, against the views'
# LEF. The check must fail on the origin, and make checks runs this test.
.PHONY: views-check-test
views-check-test: ROUTER_THREADS := 4
views-check-test: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(BUILD)/stamps/views_def flow/views_check.tcl
	@mkdir -p $(CHECKS)
	$(call expect_failure,views_check,VIEW_CHECK=lef VIEW_CHECK_FAULT=$(CHECKS)/views_check_fault.def $(ROUTER) flow/views_check.tcl)
	@echo "views-check-test: PASS, the views check failed on the moved die"

# The timing models against the flat block, at each corner with sign-off's
# parasitics and the port constraints of the func mode. A model error adds
# to every top path through the pin unseen, and the only margin that a top
# keeps for it is the clock uncertainty, of which the smallest is the 10 ps
# of hold. The tolerance is a fifth of that.
ABSTRACT_TOLERANCE := 2

# The scan ports' arcs come from the model on ideal clocks, whose one clock
# transition stands in for the slews at every chain end of its clock, and
# differ from the flat block by up to 6 ps. In the func mode these ports have
# no hold check and no uncertainty, and their 10 ns bound serves the rule that
# shifting starts 15.5 ns after the capture edge, which keeps 80 ps over the
# last pulse (5.0 ns), the bound and the tree (420 ps). Their tolerance is a
# fifth of that.
ABSTRACT_SCAN_PORTS := scan_in* scan_out*
ABSTRACT_SCAN_TOLERANCE := 16
# at both grades, each on its own sign-off run's parasitics
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)$(if $(filter fast,$(GRADE)),_fast)/parasitics
ABSTRACT_TOLERANCES = ABSTRACT_TOLERANCE=$(ABSTRACT_TOLERANCE) ABSTRACT_SCAN_TOLERANCE=$(ABSTRACT_SCAN_TOLERANCE) \
  ABSTRACT_SCAN_PORTS='$(ABSTRACT_SCAN_PORTS)'
ABSTRACT := $(BUILD)/abstract_$(GRADE)
ABSTRACT_INPUTS := $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  flow/views_abstract.tcl $(VIEW_SDC_SOURCES)

.PHONY: abstract-check abstract-check-test

abstract-check abstract-check-test: ROUTER_THREADS := 4

abstract-check: $(BUILD)/reports/abstract_check_$(GRADE).txt

# each side of each corner in a session of its own
define abstract_sessions
	@status=0; for part in $(3); do \
	  ABSTRACT_PART=$$part ABSTRACT_TABLES=$(1) ABSTRACT_MODELS=$(2) ABSTRACT_SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) \
	    $(ROUTER) -log $(1)/$$part.log flow/views_abstract.tcl > /dev/null 2>&1 || status=1; \
	  grep '^abstract_check' $(1)/$$part.log; \
	done; exit $$status
endef

$(BUILD)/reports/abstract_check_$(GRADE).txt: $(ABSTRACT_INPUTS)
	@mkdir -p $(@D) $(ABSTRACT)
	$(call abstract_sessions,$(ABSTRACT),$(VIEWS),$(foreach corner,$(VIEW_CORNERS),flat-$(corner) model-$(corner)))
	@status=0; ABSTRACT_PART=compare ABSTRACT_TABLES=$(ABSTRACT) $(ABSTRACT_TOLERANCES) \
	  $(ROUTER) -log $(ABSTRACT)/compare.log flow/views_abstract.tcl > /dev/null 2>&1 || status=1; \
	  grep '^abstract_check\|^group\| | ' $(ABSTRACT)/compare.log > $@.new; cat $@.new; \
	  if [ $$status = 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

# One clock-to-output arc of a copy of the slow model is scaled, and the
# check must fail on that port alone. The flat tables of abstract-check are
# reused, since the fault is in the model only, so that runs first.
ABSTRACT_FAULT_PORT := pw_valid

abstract-check-test: $(ABSTRACT_INPUTS)
	@rm -rf $(ABSTRACT)_test; mkdir -p $(ABSTRACT)_test
	@ABSTRACT_PART=damage ABSTRACT_TABLES=$(ABSTRACT)_test ABSTRACT_MODELS=$(VIEWS) ABSTRACT_FAULT_PORT=$(ABSTRACT_FAULT_PORT) \
	  $(ROUTER) -log $(ABSTRACT)_test/damage.log flow/views_abstract.tcl > /dev/null 2>&1; \
	  grep '^abstract_check' $(ABSTRACT)_test/damage.log
	cp $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT)/$(corner)_flat.txt) $(ABSTRACT)_test/
	$(call abstract_sessions,$(ABSTRACT)_test,$(ABSTRACT)_test/models,$(foreach corner,$(VIEW_CORNERS),model-$(corner)))
	@status=0; ABSTRACT_PART=compare ABSTRACT_TABLES=$(ABSTRACT)_test $(ABSTRACT_TOLERANCES) \
	  ABSTRACT_FAULT_PORT=$(ABSTRACT_FAULT_PORT) $(ROUTER) -log $(ABSTRACT)_test/compare.log flow/views_abstract.tcl \
	  > /dev/null 2>&1 || status=$$?; \
	  grep -E '^abstract_check.*(miss|FAIL|misses)' $(ABSTRACT)_test/compare.log; \
	  if [ $$status -ne 1 ]; then echo "abstract-check-test: FAIL, the check exited $$status on its planted fault"; exit 1; fi; \
	  echo "abstract-check-test: PASS, the check failed on the scaled arc of $(ABSTRACT_FAULT_PORT)"
