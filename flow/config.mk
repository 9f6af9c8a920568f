# ============================================================================
# config.mk  Layout flow settings for gelada_rru
# ============================================================================
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# ---------------------------------------------------------------- design
export DESIGN_NAME      = gelada_rru
export DESIGN_NICKNAME  = gelada_rru
export PLATFORM         = asap7

# Netlist and constraints are copied into the results folder by the top
# Makefile, so synthesis of the flow itself never runs.
export VERILOG_FILES    = $(NETLIST)
export SDC_FILE         = $(SDC)

# ---------------------------------------------------------------- libraries
export ASAP7_USE_VT     = LVT SLVT RVT
export CORNER           = WC
export CORNERS          = slow fast

MACRO_NAMES             = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
MACRO_LIBS              = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# ---------------------------------------------------------------- floorplan
export CORE_MARGIN      = 1.5
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)die_area.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)post_floorplan.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)macro_place.tcl
# The macro placer still runs after the script and puts soft blockages of
# this width around every macro: wider ones would close the channels.
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 0.5
export MACRO_ROWS_HALO_Y    = 0.54
export TAPCELL_TCL          = $(FLOW_DIR)tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)pdn.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY        = 0.55
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)first_placement.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export TNS_END_PERCENT      = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)dont_use.tcl

# ---------------------------------------------------------------- clock tree
# The clock structure is built ahead of the tree builder. Timing is
# repaired after the tree is balanced and the constraints are read again,
# which needs their path under a name of the flow's own.
export PRE_CTS_TCL            = $(FLOW_DIR)clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(SDC)
export HOLD_SLACK_MARGIN      = 4

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route_report.tcl

# ---------------------------------------------------------------- reports
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_timing.tcl

# ---------------------------------------------------------------- ECO
# Setup margin of the repair on the routed layout, in ps. The flow's final
# slack lay within 4 ps of sign-off's on the macro read paths (runs/).
export ECO_SETUP_MARGIN       = 5
