# Traunsee-COR after the floorplan

source $::env(PROJECT_DIR)/flow/notch.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
