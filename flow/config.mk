# SNOWCAP-MRF flow settings

export DESIGN_NAME = snowcap_mrf
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR = $(PROJECT_ROOT)/flow

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Libraries
# LVT comes first, so flops and clock buffers are LVT. RVT holds the clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Map at the slow corner, without the stock adder map and without the ABC pass inside synth, both of which build slow
# multipliers on ASAP7. synth_keep.tcl keeps every lane a module of its own.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# ABC's area script maps by delay against the liberty (map -B, upsizing). With the speed script every lane stage
# missed by 420 to 720 ps after global placement; with this one the worst stage missed by about 105 ps.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# Floorplan
# outline.tcl sizes the die from the synthesized netlist, floorplan.tcl places macros, blockages and pins, and the flops
# become scan flops at the end of the step. With every macro fixed, the stock macro placer has nothing to do.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
