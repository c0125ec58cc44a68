# Traunsee-COR shift-mode timing after the functional ECO

# changed database in shift mode, both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_DB)
# The port budgets follow the built trees only with this flag set before the constraints.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
puts "eco: shift mode on $::env(ECO_IN_DB)"

# Repair shift paths on the extracted wires, as the post-route stage does for func mode.
set ::env(ECO_NAME) 6_eco_shift
source $::env(PROJECT_DIR)/flow/eco.tcl

write_db $::env(ECO_OUT_DB)
