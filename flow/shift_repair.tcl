# Traunsee-COR shift-mode repair after routing

# filled database in shift mode, both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
# The port budgets follow the built trees only with this flag set before the constraints.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
puts "eco: shift mode on 6_1_fill.odb"

# Repair shift paths on the extracted wires, as the final report's hook does for func mode, and
# write the database back only if the repair changed it, so that the later stages stay as built.
set ::env(ECO_NAME) 6_eco_shift
source $::env(PROJECT_DIR)/flow/eco.tcl
if {$::eco_changed} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    puts "eco: shift-mode repair written to 6_1_fill.odb"
}
