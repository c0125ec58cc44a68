# Traunsee-COR placed timing

# libraries at both corners, the placed design and its functional constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/placed_timing.rpt
puts "timing: slow corner, placement parasitics, into $report"

# worst and total negative setup slack per capturing clock
set summary {}
foreach clock {clk_core hclk clk_smp_a clk_smp_b} {
    with_output_to_variable endpoints {
        report_checks -path_delay max -corner slow -path_group $clock -group_path_count 100000 -format end
    }
    set worst ""
    set total 0.0
    set count 0
    foreach line [split $endpoints "\n"] {
        if {[regexp {(-?\d+\.\d+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
    }
    lappend summary [format "%-10s WNS %8s  TNS %10.2f  failing %d" $clock $worst $total $count]
}

# worst paths of the core clock, and of every group
set handle [open $report w]
puts $handle [join $summary "\n"]
close $handle
foreach line $summary {
    puts "timing: $line"
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -path_group clk_core -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
