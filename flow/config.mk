DESIGN := elbaite_rbs
BUILD := build/$(DESIGN)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold voltages, in the order the libraries are read
VT_FLAVORS := LVT RVT SLVT

MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

# corner SS or FF
cell_libs = $(foreach vt,$(VT_FLAVORS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The macros have a typical view only, which stands in at every corner. It
# goes last because the first library sets the units (ps and fF).
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
LIBS_SLOW := $(call cell_libs,SS) $(MACRO_LIBS)
LIBS_FAST := $(call cell_libs,FF) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, clock
# gates and latches are only instantiated, and the smallest drive strengths
# are hard to reach on M1 and M2.
DONT_USE := DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

RESET_PORTS := rst_rx_n rst_pcie_n rst_cfg_n

EPOCH_ENTRIES ?= 18

# speed grade of the constraints (constraints/clocks.sdc): the one layout is
# built at the fast grade and signed off at both
GRADE ?= fast

# a Python with the klayout module, for the GDS merge and the picture
PYTHON_EXE ?= python3

# the open extractor, with sign-off's rules, for the routed stages and views
OPENROAD ?= openroad
