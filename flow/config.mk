# Traunsee-COR flow settings

# design
export DESIGN_NAME = traunsee_cor
export PLATFORM = ihp-sg13g2
export PROJECT_DIR ?= $(CURDIR)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/traunsee_cor.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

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

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# repair
# Hold into the SRAM address and enable pins needs extra margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
