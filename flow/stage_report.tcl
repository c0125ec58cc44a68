# Traunsee-COR stage report

# libraries at both corners, the saved stage and its constraints
set stage $::env(STAGE)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/$stage.odb
set mode func
if {[info exists ::env(REPORT_MODE)]} {
    set mode $::env(REPORT_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
} else {
    read_sdc $::env(RESULTS_DIR)/$stage.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics as far as the stage has come
if {[string match 6_* $stage] && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set parasitics extracted
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
    estimate_parasitics -global_routing
    set parasitics "global routing"
} else {
    estimate_parasitics -placement
    set parasitics placement
}
set report $::env(REPORTS_DIR)/${stage}_${mode}_summary.rpt
puts "stage report: $stage in $mode mode with $parasitics parasitics, into $report"

# worst and total negative slack of the ends of one clock
proc slack_summary {clock delay corner} {
    with_output_to_variable endpoints {
        report_checks -path_delay $delay -corner $corner -path_group $clock -group_path_count 100000 -format end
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
    if {$worst eq ""} {
        set worst "none"
    }
    list $worst [format %.2f $total] $count
}

set lines {}
lappend lines "stage $stage, $mode mode, $parasitics parasitics"
lappend lines [format "%-10s %9s %10s %6s %9s %10s %6s" clock setup_wns setup_tns fails hold_wns hold_tns fails]
foreach clock {clk_core hclk clk_smp_a clk_smp_b} {
    lassign [slack_summary $clock max slow] setup_worst setup_total setup_count
    lassign [slack_summary $clock min fast] hold_worst hold_total hold_count
    lappend lines [format "%-10s %9s %10s %6d %9s %10s %6d" $clock \
        $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}

# cells and area without fill, and the macros apart
set block [ord::get_db_block]
set cells 0
set buffers 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $master_area}]
        continue
    }
    if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + $master_area}]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        incr buffers
    }
}
lappend lines [format "cells %d (%d buffers and inverters), cell area %.0f um2, macro area %.0f um2" \
    $cells $buffers $area $macro_area]

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
    puts "stage report: $line"
}

# worst paths by start and end point
report_checks -path_delay max -corner slow -group_path_count 10 -format summary >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format summary >> $report
report_checks -path_delay max -corner slow -path_group clk_core -fields {fanout cap slew} >> $report
