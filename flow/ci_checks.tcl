# Traunsee-COR flow checks

set mode $::env(SDC_MODE)
set failures {}

# libraries at both corners, then the placed design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/3_place.odb
puts "checks: $mode constraints on 3_place.odb"

# Make each query that finds nothing an error, because OpenSTA only warns and the constraint
# is then dropped.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc} message]} {
    lappend failures "constraints: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}

# endpoints, clocks and loops
foreach check {-unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock} {
    with_output_to_variable found {check_setup -verbose $check}
    if {[string trim $found] ne ""} {
        lappend failures "check_setup $check:\n$found"
    }
}
with_output_to_variable found {report_checks -unconstrained -format end -path_delay max -group_path_count 1}
puts $found

# legal placement of macros and cells
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

foreach failure $failures {
    puts "checks: FAIL $failure"
}
if {[llength $failures]} {
    puts "checks: $mode failed [llength $failures] checks"
    exit 1
}
puts "checks: $mode passed"
