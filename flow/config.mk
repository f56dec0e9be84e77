# tct on ASAP7, OpenROAD-flow-scripts settings

TCT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TCT_RTL ?= $(TCT_ROOT)/rtl
TCT_WAYS ?= 3

# design
export DESIGN_NAME = tct
export DESIGN_NICKNAME = tct
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(TCT_RTL)/*.sv))
export VERILOG_TOP_PARAMS = WAYS $(TCT_WAYS)
export SDC_FILE = $(TCT_ROOT)/constraints/tct_func.sdc
export TCT_SDC = $(SDC_FILE)
export FLOW_SCAN_EN_FREE = 1
export LAYER_PARASITICS_FILE = $(TCT_ROOT)/flow/scripts/stage_setup.tcl

# macros, views from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# A 20 ps margin (route-w3-3) raised the hold endpoints to repair after the tree from
# 3,300 to 11,075, and repair gave up at -36.8 ps (RSZ-0064) with 446 buffers, so the
# margin stays at 10 ps. The misses of up to 4.2 ps that route-w3-1 left sat on long scan
# links, which now get repeaters.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Sign-off of route-w4-1 found two pins 0.5 ps over the 320 ps slew limit at the slow
# corner, after the flow's repair on estimated wires: repair aims 10% under the limits
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# floorplan
# core width and height fixed at RTL freeze (commit 211b897)
export TCT_FROZEN_CORE = 185.598 241.920
# floorplan.tcl sizes the outline before initialize_floorplan and places the macros after it
export PRE_FLOORPLAN_TCL = $(TCT_ROOT)/flow/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TCT_ROOT)/flow/scripts/floorplan.tcl
export IO_CONSTRAINTS = $(TCT_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(TCT_ROOT)/flow/scripts/scan_replace.tcl
# Sizing before placement works without wires and took minutes, so only the synthesis buffers go
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TCT_ROOT)/flow/scripts/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TCT_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TCT_ROOT)/flow/scripts/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(TCT_ROOT)/flow/scripts/pre_cts.tcl
# The tree is built of SLVT buffers: with LVT ones the latest register of route-w3-10 sat at
# 408.8 ps against the plan's 400 ps, and the SLVT tree of trial grt-w3-8 took 54 ps off it
# at global route, for some 20 uW more leakage at the typical corner (plan, Clock tree sizes)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# The builder balances each clock gate's input as if it were a register: in cts-w3-4 the
# gates' outputs came at 117 to 190 ps at the fast corner, the registers behind the latest
# at 310 ps against about 200 for the ungated ones, and 4,991 hold misses followed.
# -balance_levels is obsolete in this release, and -no_insertion_delay made it worse in
# cts-w3-5 (mean 244 ps, 6,501 hold misses), so post_cts.tcl balances each gate by its
# registers' mean arrival. Leaf clusters of at most 10 registers within 20 um are sized
# in the plan (Clock tree sizes); left to itself the builder took 10 within 50 um.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TCT_ROOT)/flow/scripts/post_cts.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TCT_ROOT)/flow/scripts/final_setup.tcl

# routing
export FASTROUTE_TCL = $(TCT_ROOT)/flow/scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TCT_ROOT)/flow/scripts/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TCT_ROOT)/flow/scripts/post_route.tcl
export PRE_FILLCELL_TCL = $(TCT_ROOT)/flow/scripts/pre_fill.tcl
