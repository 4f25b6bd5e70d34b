# OpenROAD-flow-scripts settings for the sfa block on ASAP7

SFA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = sfa
export DESIGN_NICKNAME = sfa

# The file list is the one in design.json, unless the caller names other files.
SFA_VERILOG_FILES ?= $(addprefix $(SFA_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(SFA_ROOT)/design.json'))['files']))"))
export VERILOG_FILES = $(SFA_VERILOG_FILES)
export SDC_FILE      = $(SFA_ROOT)/flow/constraints/sfa_func.sdc
export SFA_SDC_FUNC  = $(SFA_ROOT)/flow/constraints/sfa_func.sdc
export SFA_SDC_SHIFT = $(SFA_ROOT)/flow/constraints/sfa_shift.sdc

# Both grades take the outline, macros and pins of release 1.0 from a file
# written from sfa's final database of that release, so a later netlist
# keeps the pins that the top level was given.
export SFA_PIN_FILE  = $(SFA_ROOT)/flow/sfa.pins

# The 1.25 GHz grade has its own constraints. Synthesis keeps sfa's
# settings, so both grades start from the same netlist.
ifeq ($(SFA_GRADE),sfa_1g25)
export SDC_FILE      = $(SFA_ROOT)/flow/constraints/sfa_1g25_func.sdc
export SFA_SDC_FUNC  = $(SFA_ROOT)/flow/constraints/sfa_1g25_func.sdc
export SFA_SDC_SHIFT = $(SFA_ROOT)/flow/constraints/sfa_1g25_shift.sdc
export SFA_SCAN_EN_CYCLES = 6
export SFA_MACRO_TAP_LOAD_WEIGHT = 2
endif

# Macros
export SFA_MACROS     = fakeram_256x64 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach m,$(SFA_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SFA_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# Libraries and corners
# RVT comes first, so it gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
# The speed script is kept. On the same RTL the area script, which maps for
# delay too, placed at +7 ps with 55,273 cells, against +16 ps and 53,616.
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 889
export DFF_LIB_FILE           = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Run
export NUM_CORES ?= 8

# Floorplan
export SFA_UTILIZATION    = 0.54
export SFA_ASPECT         = 0.5
export SFA_MACRO_HALO     = 2.0
export SFA_CHANNEL_WIDTH  = 20.0
export SFA_CHANNEL_DENSITY = 0.6
export SFA_CT_POSITION    = 0.6
export SFA_CT_GAP         = 0.27
export SFA_INGRESS_PIN_SPAN = 15.0
export SFA_TAP_DISTANCE   = 25
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Scan
export SFA_SCAN_CHAINS    = 16
export SFA_SCAN_RING_CHAIN = 15

# Placement
export SFA_PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
# At 800 ps the placement repair took 34 launch registers to SLVT, which
# the clock tree stage returns to RVT, and those paths then missed by up to
# 37 ps. The grade keeps flops RVT from the start, so the repair fixes them
# in the logic.
ifeq ($(SFA_GRADE),sfa_1g25)
export SFA_PLACE_DONT_USE += *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
endif
export SFA_PLACE_DENSITY  = 0.62
export SFA_MAX_FANOUT     = 24
export SFA_SETUP_MARGIN   = 0.0
