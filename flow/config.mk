# Traunsee-COR flow settings

# design
export DESIGN_NAME = traunsee_cor
export PLATFORM = ihp-sg13g2
export PROJECT_DIR ?= $(CURDIR)

# netlist and constraints
export SYNTH_DIR ?= build/synth
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(SYNTH_DIR)/traunsee_cor.v
export FUNC_SDC ?= constraints/func.sdc
export SDC_FILE = $(PROJECT_DIR)/$(FUNC_SDC)

# SRAM views at both corners
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
# Keep cells 2 um off the SRAM edges, and no more, because the channels hold the read registers.
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement
# Stitch the scan chains, then add the spare cells, which stay off the chains.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl

# clock trees, and repair once they are built
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The flow unsets SDC_FILE before the tree step, so the hook reads the constraints by a name of
# its own.
export CONSTRAINTS_SDC = $(PROJECT_DIR)/$(FUNC_SDC)

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_global.tcl
# Fill with plain fill cells only, because IHP's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# repair
# Hold into the SRAM address and enable pins needs extra margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
# Keep 15% of each pin's capacitance limit free, because sign-off extracts its slow corner with
# 1.12 times the nominal capacitance and one read-data output came out 2.6% over.
export CAP_MARGIN = 15

# post-route ECO ahead of the final database, on the routed wires at both corners
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/eco.tcl
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_SETUP_MARGIN ?= 0.0
export ECO_HOLD_MARGIN ?= 0.02
