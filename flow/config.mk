# OpenROAD-flow-scripts settings for lacquer_pmi on ASAP7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = lacquer_pmi
export DESIGN_NICKNAME = lacquer_pmi
export PLATFORM        = asap7

# Design sources
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
endif
export SDC_FILE      = $(PROJECT_DIR)/constraints/flow.sdc
export LACQUER_SDC   = $(SDC_FILE)

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Libraries and corners
# LVT comes first, so flops, tie cells and clock buffers are LVT.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The ECO stage also loads TT, where the specification holds clock slew.
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE         :=
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# Reports
# The stock metrics reports take minutes a stage at this size, and OpenSTA's
# report_checks -from never ends where an input gates a clock, as scan_en
# does through the clock gates.
export SKIP_REPORT_METRICS = 1

# Floorplan
# The outline is fixed at RTL freeze (doc/spec.rst, section Physical plan):
# die 479.52 x 119.88 um, core 477.36 x 117.72 um (8,840 sites by 436 rows)
# inside a margin of 1.08 um, its top edge on the 48 nm M4 track pitch of the
# SRAM pins. flow/outline.tcl reports the utilization that the netlist gives
# in it; scripts/check_floorplan.tcl holds die and core to these numbers.
export DIE_AREA           = 0 0 479.52 119.88
export CORE_AREA          = 1.08 1.08 478.44 118.80
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl

# Clock tree
# Port budgets count from the clock tree's mean arrival, so the SDC is read
# again once the tree exists and timing is repaired after that.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(PROJECT_DIR)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl

# Repair after global routing is left out: its hold repair stalls on the
# shift paths as it did after the tree, adding buffers up to 20% of the
# cells.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing stops after its sixth round (iteration 5), and the ECO
# stage's detailed route on the routed database goes on for up to 30 more. The routed
# database in between is kept, so a slow ECO route can be stopped without
# losing the routing.
export DETAILED_ROUTE_END_ITERATION = 5
export LACQUER_ECO_ROUTE_ITERATIONS = 30

# Antenna repair after detailed routing costs a further detailed route a
# round, so it runs once, in the ECO stage, after the ECO's own route.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
