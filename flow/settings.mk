# KIT
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SIGNOFF_HOME ?= /opt/signoff

VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty by corner, every flavour
corner_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(strip $(call corner_libs,SS))
FAST_LIBS := $(strip $(call corner_libs,FF))
TYPICAL_LIBS := $(strip $(call corner_libs,TT))

# Kit cells that the RTL instantiates, for simulation
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Bank macro, typical view only
BANK := fakeregfile_128x64
BANK_LEF := $(LEF_DIR)/$(BANK).lef
BANK_LIB := $(LIB_DIR)/$(BANK).lib

# CELL CHOICE
# Only flip-flops with a scan twin (DFFHQNx1 to x3, swapped for SDFHx1 to x3 after the floorplan). Falling-edge
# flops, latches, clock gates other than the instantiated ICGx1 and the smallest drive strengths are left out, the last
# for routability as in the kit's own flow.
DONT_USE := DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*

# Layout may size and buffer with every cell that synthesis could use, scan flops included.
export DONT_USE_CELLS := $(filter-out SDF*,$(DONT_USE))

# FLOORPLAN
# Partition outline in um: whole sites (0.054 um) and M5 pitches (0.048 um) across, an even number of rows
# (0.27 um) high. The partition floorplan notes derive it.
export LANE_WIDTH := 46.224
export LANE_HEIGHT := 81.54
export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE := 25

# ROUTING
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M5

# PLACEMENT
export PLACE_DENSITY := 0.62
