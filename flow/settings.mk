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

# Cell layouts, every flavour
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Kit cells that the RTL instantiates, for simulation
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Bank macro, typical view only
BANK := fakeregfile_128x64
BANK_LEF := $(LEF_DIR)/$(BANK).lef
BANK_LIB := $(LIB_DIR)/$(BANK).lib

# SPEED GRADE
# Synthesis and layout are constrained at the faster grade, 1.2 GHz; the specification's 1.125 GHz is signed off on the
# same layout. The constraints read the grade from this variable.
export CORE_GRADE := 1200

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
export LANE_WIDTH := 46.656
export LANE_HEIGHT := 80.46
export LANE_EDGE_MARGIN := 0.27
export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE := 25

# POWER GRID
# M5 straps, also the supply pins; the pitch is a multiple of the top's M6 track. Signal pins keep clear of them.
export M5_STRAP_WIDTH := 0.12
export M5_STRAP_SPACING := 0.072
export M5_STRAP_PITCH := 4.32
export M5_STRAP_OFFSET := 1.08

# PINS
# Both levels place their pins after the grid, clear of every supply shape within the reach of the edge by two
# tracks.
export PIN_SUPPLY_REACH := 0.5
export PIN_CLEARANCE := 0.096

# ROUTING
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M5

# PLACEMENT
export PLACE_DENSITY := 0.62

# Spare clusters on a grid over the core, one in the middle of each grid cell, and the distance along x plus y within
# which every register has one.
export SPARE_COLUMNS := 4
export SPARE_ROWS := 5
export SPARE_REACH := 15

# CLOCK TREE
# LVT buffers, clock wires on M4 and M5. The skew schedule names the groups that leave the balanced tree.
export MIN_CLOCK_LAYER := M4
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 24
export CTS_CLUSTER_DIAMETER := 30

# TIMING REPAIR
# Margins in ps after the tree and at global route. The routed database is repaired again only where extracted slack
# falls under the ECO margins.
export SETUP_MARGIN := 20
export HOLD_MARGIN := 10
export ECO_HOLD_MARGIN := 5
export ECO_SETUP_MARGIN := 15

# GLOBAL ROUTE
export ROUTING_ADJUSTMENT := 0.25

# FINISH
# Plain fillers of every flavour, no decap.
export FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# POWER RECOVERY
# Setup slack in ps at the flow's grade (1.2 GHz) that every path keeps when the ECO stage moves cells to the regular
# threshold, set before the first run: the top's flat timing at 1.2 GHz read 19.4 ps under its own figure in run 40
# (the partitions' paths and the combine across the pin strip), and 10 ps more stand for coupling, which extraction
# for timing leaves out. The value off leaves the stage out.
export RECOVER_SETUP_MARGIN := 30
