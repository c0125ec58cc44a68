# Traunsee-COR paths of the SHORT interrupt

# libraries of one corner
set corner $::env(PATH_CORNER)
define_corners $corner
foreach library [lsort -unique [set ::env([string toupper $corner]_LIB_FILES)]] {
    read_liberty -corner $corner $library
}

# final layout and the functional constraints with built trees
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach file [list $::env(RESULTS_DIR)/6_final.odb $rules $::env(CONSTRAINTS_SDC)] {
    if {![file exists $file]} {
        puts "eco paths: FAIL $file is missing"
        exit 1
    }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# extract with the kit's nominal rules, spread to the corner
source $::env(PROJECT_DIR)/flow/corner_rc.tcl
set nominal $::env(RESULTS_DIR)/6_final_eco_paths_nominal.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $nominal
set spef $::env(RESULTS_DIR)/6_final_eco_paths_$corner.spef
corner_spef $nominal $corner $spef
read_spef $spef
puts "eco paths: [file tail $::env(RESULTS_DIR)] at the $corner corner, func mode"

# Print the worst setup and hold path of each group, and fail where a group has none.
set failures 0
proc group {label args} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "eco paths: FAIL no [expr {$delay eq "max" ? "setup" : "hold"}] path for $label"
            incr ::failures
            continue
        }
        set path [lindex $paths 0]
        puts [format "eco paths: %-34s %-5s slack %7.3f ns  from %s to %s" $label \
            [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}

# ports and the read data register in both releases
group "irq output" -to [get_ports irq]
group "hrdata outputs" -to [get_ports hrdata*]
group "read_data\[5\] D" -to [get_pins {u_ahb.read_data[5]$*/D}]

# new logic, where the change is present
set new_nets [get_nets -quiet eco_short_*]
if {[llength $new_nets]} {
    foreach net [lsort [lmap object $new_nets {get_full_name $object}]] {
        group "through $net" -through [get_nets $net]
    }
} else {
    puts "eco paths: no eco_short_* net, so the layout is without the change"
}

if {$failures} {
    puts "eco paths: FAILED, $failures groups without a path"
    exit 1
}
puts "eco paths: done"
