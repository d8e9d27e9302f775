# ==============================================================
#  config.mk  ORFS settings of the L2C slice
# ==============================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# --------------------------------------------------------------
#  Design
# --------------------------------------------------------------

export DESIGN_NAME = l2c_slice
export PLATFORM    = asap7
export NUM_CORES   = 8

DESIGN_JSON := $(PROJECT_ROOT)/design.json

export VERILOG_FILES        := $(shell python3 -c 'import json; print(" ".join("$(PROJECT_ROOT)/" + name \
                                for name in json.load(open("$(DESIGN_JSON)"))["files"]))')
export VERILOG_INCLUDE_DIRS := $(shell python3 -c 'import json; print(" ".join("$(PROJECT_ROOT)/" + name \
                                for name in json.load(open("$(DESIGN_JSON)"))["inc"]))')
export SDC_FILE              = $(PROJECT_ROOT)/constraints/l2c_slice_func.sdc

MACROS = fakeram7_256x256 fakeram7_256x32 fakeram7_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# --------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------

# The platform's default corner is the fast one
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# Only the two tag pipelines keep their hierarchy, so that the placement
# regions can collect their cells by name; every other module is flattened.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_KEEP_INSTANCES    = u_tag_main u_tag_checker u_bank_west u_bank_east
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_keep.tcl

# --------------------------------------------------------------
#  Corners
# --------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# --------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------

# Core at 53% utilisation, macros and taps included, from the synthesis of
# the frozen RTL with every flip-flop swapped for its scan twin:
#   cells   70,371 at 10,622 um2 (LEF area, scan flip-flops)
#   macros  20 at 26,598 um2
#   taps    246 um2
#   core    37,466 / 0.53 = 70,691 um2, at 1.3:1 = 303.1 x 233.2 um
#   grid    5614 sites of 0.054 by 864 rows of 0.27 = 303.156 x 233.28 um
# The margins are 52 sites and 8 rows, so the die keeps 1.3:1 as well.
export CORE_AREA = 2.808 2.16 305.964 235.44
export DIE_AREA  = 0 0 308.772 237.6

# Pins are placed after the macros and left firm, so the flow's own pin
# placement keeps them where they are.
export MACRO_PLACEMENT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL     = $(FLOW_DIR)/pins.tcl
export MACRO_HALO               = 2.16
export MACRO_ROWS_HALO_X        = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y        = $(MACRO_HALO)
export MACRO_PLACE_HALO         = $(MACRO_HALO) $(MACRO_HALO)
export BANK_WIDTH               = 107.0
export BANK_HEIGHT              = 176.0
export REGION_DENSITY           = 0.40
export MAIN_REGION_INSTANCES    = u_tag_main
export CHECKER_REGION_INSTANCES = u_tag_checker

# The datapath region takes the stage-E logic between the read and payload
# registers and the bank input registers, with both. Synthesis flattens the
# datapath, so floorplan.tcl traces this cone in the netlist; with the
# datapath kept as a module its logic came out slower (run P4).
export DATAPATH_REGION_FROM = u_datapath.read_data_q* u_datapath.read_check_q* u_datapath.payload_q* u_datapath.strobe_q* u_datapath.address_check_q*
export DATAPATH_REGION_TO   = u_bank_*[./]wdata_q* u_bank_*[./]g_way*.check_bits*

# --------------------------------------------------------------
#  Power
# --------------------------------------------------------------

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_extend.tcl

# --------------------------------------------------------------
#  Scan
# --------------------------------------------------------------

# Every functional flip-flop becomes its scan twin after the floorplan is
# made, before the macros and regions are placed; placed_cells.tcl stitches
# the chains by location after global placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# --------------------------------------------------------------
#  Placement
# --------------------------------------------------------------

# Repair of slew and load keeps 20% and 10% below the limits: with none,
# 516 pins ended over the 320 ps slew limit at SS on the extracted layout.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/placed_cells.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/placed_cells.tcl

# --------------------------------------------------------------
#  CTS
# --------------------------------------------------------------

# cts.tcl lays the trunks and takes the macro clock pins off the tree;
# post_cts.tcl hangs them on their taps, reads the constraints again with
# the built tree and repairs setup and hold at both corners.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_SL \
                                -root_buf BUFx12_ASAP7_75t_SL -apply_ndr none -dont_use_dummy_load
# The hold margin stays at 10 ps. At 25 ps the repair after the tree
# inserted 16,073 buffers (run F5, against 8,255 in F3c) and, in a second
# run, stalled on scan inputs that it could not mend. The few misses left on
# the extracted layout are for the ECO stage (eco.tcl).
export HOLD_SLACK_MARGIN      = 10

# --------------------------------------------------------------
#  Routing
# --------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/detail_route.tcl

# --------------------------------------------------------------
#  Finishing
# --------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_names.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# The stock metrics reports take minutes a stage at this size and change
# no database. Timing is read from the sign-off run instead.
export SKIP_REPORT_METRICS = 1
