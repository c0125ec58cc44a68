# Traunsee-COR path classes of a saved stage

# libraries at both corners, the saved stage and its constraints
set stage $::env(STAGE)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Count ends within these slacks as near, the hold one just above the flow's hold margin.
set near(max) 0.30
set near(min) 0.15
set report $::env(REPORTS_DIR)/${stage}_path_classes.rpt
puts "path classes: $stage, every end at each check, near under $near(max) ns (setup) and $near(min) ns (hold), into $report"

# class of a path from the names of its ends
proc path_class {from to} {
    if {[regexp {/RESET_B$} $to]} {
        return "reset release"
    }
    if {[regexp {u_macro/[AB]_DOUT} $from]} {
        return "SRAM read data"
    }
    if {[regexp {u_macro/} $to]} {
        return "SRAM address, enable and write data"
    }
    if {[regexp {/GATE$} $to]} {
        return "clock gate enable"
    }
    if {![string match */* $from] || ![string match */* $to]} {
        return "port"
    }
    foreach {pattern class} {
        {^u_arbiter_}               "bank grant"
        {^u_xbar_}                  "read crossbar"
        {^g_lane.*u_correlator}     "lag correlator"
        {^g_lane.*u_fetch}          "lane fetch"
        {^g_lane}                   "lane model and control"
        {^u_dump}                   "dump"
        {^u_ahb}                    "AHB slave"
        {^u_timebase}               "time base"
        {^u_capture}                "capture"
        {^u_clock_reset}            "clock and reset control"
    } {
        if {[regexp $pattern $to]} {
            return $class
        }
    }
    return "other"
}

# ends by class, one path each, for setup at slow and hold at fast
set lines {}
foreach {delay corner} {max slow min fast} {
    array unset count
    array unset failing
    array unset worst
    array unset example
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e6] {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
            set class "clock crossing, bounded delay"
        } else {
            set class [path_class $from $to]
        }
        if {![info exists failing($class)]} {
            set failing($class) 0
            set count($class) 0
        }
        if {$slack < $near($delay)} {
            incr count($class)
        }
        if {$slack < 0} {
            incr failing($class)
        }
        if {![info exists worst($class)] || $slack < $worst($class)} {
            set worst($class) $slack
            set example($class) "$from -> $to"
            set worst_end($delay,$class) $to
        }
    }
    lappend lines "[expr {$delay eq "max" ? "setup" : "hold"}] at $corner"
    lappend lines [format "  %-38s %6s %6s %8s  %s" class failing near worst "worst path"]
    foreach class [lsort [array names count]] {
        lappend lines [format "  %-38s %6d %6d %8.3f  %s" $class $failing($class) $count($class) \
            $worst($class) $example($class)]
    }
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
    puts "path classes: $line"
}

# the worst setup path of each class in full
foreach key [lsort [array names worst_end max,*]] {
    set pin [get_pins -quiet $worst_end($key)]
    if {![llength $pin]} {
        set pin [get_ports $worst_end($key)]
    }
    report_checks -path_delay max -corner slow -to $pin -fields {fanout cap slew} >> $report
}
