# SNOWCAP-MRF flow settings

export DESIGN_NAME = snowcap_mrf
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR = $(PROJECT_ROOT)/flow

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
# Expand the file list once: every parse of the flow's Makefile reads it about thirty times. The 1.25 GHz grade names
# its own list and constraints (flow/fast.mk).
DESIGN_LIST ?= design.json
ifndef VERILOG_FILES
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/$(DESIGN_LIST)))
endif
export FUNC_SDC ?= func.sdc
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(FUNC_SDC)

# Libraries
# LVT comes first, so flops and clock buffers are LVT. RVT holds the clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The flow runs at slow and fast. The clock report also reads the platform's typical corner (TC) as CORNERS=typical.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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
# outline.tcl holds the outline frozen at RTL freeze, and floorplan.tcl places the macros, blockages and pins from the
# sizes below (doc/spec.rst, "Floorplan"). The compact derivative sets its own in flow/compact.mk.
export OUTLINE_CORE_AREA = 2.160 2.160 176.850 117.180
export OUTLINE_DIE_AREA = 0 0 179.010 119.340
export FLOORPLAN_SPINE = 22.0
export FLOORPLAN_RESULT_STRIP = 16.2
export FLOORPLAN_HOLD_STRIP = 1.08
export FLOORPLAN_MOUTH_DEPTH = 4.32
export FLOORPLAN_MOUTH_DENSITY = 50
# Floorplan targets of scripts/check_floorplan: starting utilization within one point, and the spine's range
export CHECK_UTILIZATION = 56
export CHECK_SPINE = 18.0 26.0
# outline.tcl sizes the die from the synthesized netlist, floorplan.tcl places macros, blockages and pins, and the flops
# become scan flops at the end of the step, which then reads constraints/flow.sdc (scan_en free). With every macro
# fixed, the stock macro placer has nothing to do.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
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

# Parasitics in every stage, with clock wires on M5 and resistance on M8 and M9
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Clock tree
# The tree builder builds clk_cfg alone: pre_cts.tcl takes every sink off clk_core, and clock_tree.tcl builds the
# designed tree of clk_core after it (root, trunk, upper levels, taps, first cells, leaves), with each SRAM clock pin
# on a buffer of its own. clock_balance.tcl then sizes the first cells and leaves, and timing repair runs in
# post_cts.tcl once the constraints are read again with the built tree. doc/spec.rst, "Clock tree", derives the values.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_TREE_TCL = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/clock_balance.tcl
export SCAN_ORDER_TCL = $(FLOW_DIR)/scan_order.tcl
export FLOW_SDC ?= flow.sdc
export PROJECT_SDC = $(PROJECT_ROOT)/constraints/$(FLOW_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_TAP_LEVELS = 4
export CLOCK_UPPER_LEVELS = 2
export CLOCK_TRUNK_BUFFER = 1
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_UPPER_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_UNGATED_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_LEAF_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_LEAF_SIZE = 28
# A gate with more registers than a branch takes is copied, so that a first cell drives at most four leaves, within
# the reach of ICGx5, the largest gate used (flow/clock_balance.tcl). With 160, up to eight leaves, runs r2a and r2b
# sized 11 gates to ICGx8DC; without it, tree trial r2c read a skew of 40.9 ps at SS, and r2d, with 84, 29.4 ps.
export CLOCK_BRANCH_SIZE = 84
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_OFFSET = 5
export CLOCK_BALANCE_ROUNDS = 2
export CLOCK_SLEW_LIMIT = 45
# Clock pin slew target after the tree, at SS on placement estimates, for sign-off's 60 ps at TT
export CTS_CLOCK_SLEW_TARGET = 50
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
# Paths from input ports get a hold margin of their own (flow/port_hold.tcl): the flow's hold repair left one under
# its 15 ps after the tree, and it reached sign-off of run full2 0.7 ps short.
export PORT_HOLD_TCL = $(FLOW_DIR)/port_hold.tcl
export PORT_HOLD_MARGIN = 25
# The ECO's clock pin slew target at SS on extracted parasitics (flow/clock_slew.tcl), for sign-off's 60 ps at TT
export CLOCK_SLEW_TCL = $(FLOW_DIR)/clock_slew.tcl
export ECO_CLOCK_SLEW_TARGET = 66
# The ECO sizes the gate and leaves of each clk_core branch whose register mean at SS lies more than 5 ps from the
# ungated mean on sign-off's extraction (flow/branch_eco.tcl): half the target's 10 ps, for what the new wires of the
# resized cells move. Its clock pin slew limit is the tree's 50 ps at SS: the 5 ps that the tree stage keeps below it
# are for the placement estimate, which the ECO does not use.
export BRANCH_ECO_TCL = $(FLOW_DIR)/branch_eco.tcl
export BRANCH_ECO_THRESHOLD = 5
export BRANCH_ECO_ROUNDS = 4
export BRANCH_ECO_SLEW_LIMIT = 50
# Repair slew to 80% of the limit: with the estimates of global routing, run full1 left 16 pins over 320 ps at
# sign-off's FF corner (worst 362.5 ps) where the flow saw one.
export SLEW_MARGIN = 20

# Routing
# The clock layer range starts at M5, for the upper levels of clk_core, which have wider spacing there. In run r2a the
# leaf nets, which reach every register's clock pin, still ran on M2 and M3.
export MIN_CLK_ROUTING_LAYER = M5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
export PRE_FILLCELL_TCL = $(FLOW_DIR)/pre_fill.tcl

# Reports
# The power report adds the SRAM power that the configuration's limits give for IR analysis.
export POWER_LIMITS ?= snowcap_mrf.limits.toml

# Final report
# Leave the static IR analysis out of the final report. It runs at 0.63 V (the synthesis corner) on default activity
# and gave 34.6% on VDD at 325 mW for run full5, where sign-off found 1.675% at 60.15 mW from the workload activity and
# the specification's SRAM powers. It follows the writing of the final database, DEF, netlist and SPEF, so none of them
# changes.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
