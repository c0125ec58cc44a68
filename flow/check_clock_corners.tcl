# Traunsee-COR clock trees by corner and mode

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {$mode ni {func shift} || $corner ni {slow typ fast}} {
    puts "clock corners: FAIL unknown mode $mode or corner $corner"
    exit 1
}

# libraries of the corner
if {$corner eq "typ"} {
    set libraries [concat $::env(TYP_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libraries $::env([string toupper $corner]_LIB_FILES)
}
define_corners $corner
foreach library [lsort -unique $libraries] {
    read_liberty -corner $corner $library
}

# final layout, the mode's constraints with built trees, extracted parasitics
set spef $::env(RESULTS_DIR)/6_final.spef
foreach file [list $::env(RESULTS_DIR)/6_final.odb $spef] {
    if {![file exists $file]} {
        puts "clock corners: FAIL $file is missing"
        exit 1
    }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
read_spef $spef
puts "clock corners: 6_final in $mode mode at the $corner corner"

set block [ord::get_db_block]
set failures {}

proc fail {text} {
    upvar #0 failures failures
    lappend failures $text
    puts "clock corners: FAIL $text"
}

# insertion and skew targets in ns, judged at the slow corner
set targets {clk_core {3.5 0.6} hclk {2.7 0.6} clk_smp_a {3.5 0.5} clk_smp_b {3.5 0.5}}
set typical_slew_limit 0.150

# Read every pin of one net against its slew limit. The timer gives the tighter of the Liberty
# and the SDC limit, and leaves out a pin that has neither.
proc net_limits {net} {
    sta::with_output_to_variable report {
        report_check_types -max_slew -net [sta::db_to_sta_net $net] -max_count 100000 \
            -digits 4 -no_line_splits
    }
    set limits {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin limit]} {
            dict set limits $pin $limit
        }
    }
    return $limits
}

# Walk each clock from its port through every cell that passes the clock on. Record the slew at
# every pin of the tree and the late arrival at the clock pins of flops and macros.
set rows {}
dict for {clock target} $targets {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "$clock has no port or no net"
        continue
    }
    set sinks {}
    set macro_sinks 0
    set pins 0
    set worst_slew 0.0
    set worst_pin none
    set worst_limit none
    set tightest 1e9
    set unlimited 0
    set visited [dict create]
    set pending [list [$port getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        set limits [net_limits $net]
        if {![dict size $limits]} {
            fail "$clock: no slew limit could be read on net [$net getName]"
        }

        # slew at every cell pin of the net
        foreach iterm [$net getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            set name [get_full_name $pin]
            set slew [get_property $pin slew_max]
            incr pins
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $name
                set worst_limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : "none"}]
            }
            if {[dict exists $limits $name]} {
                set limit [dict get $limits $name]
                set slack [expr {$limit - $slew}]
                set tightest [expr {min($tightest, $slack)}]
                if {$slack < 0} {
                    fail "$clock: slew [format %.3f $slew] ns at $name, beyond its limit of $limit ns"
                }
            } else {
                incr unlimited
            }
            if {$corner eq "typ" && $slew > $typical_slew_limit} {
                fail "$clock: slew [format %.0f [expr {$slew * 1000}]] ps at $name, beyond [format %.0f [expr {$typical_slew_limit * 1000}]] ps at typical"
            }
        }

        # loads: clock pins end the walk, other cells pass the clock on
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin_name [[$iterm getMTerm] getName]
            set pin [sta::db_to_sta_pin $iterm]
            if {[$master isBlock]} {
                lappend sinks [get_property $pin arrival_max_rise]
                incr macro_sinks
            } elseif {[string match *gcp* [$master getName]]} {
                if {$pin_name eq "CLK"} {
                    lappend pending [[$inst findITerm GCLK] getNet]
                }
            } elseif {[$master isSequential]} {
                if {[get_property $pin is_register_clock]} {
                    lappend sinks [get_property $pin arrival_max_rise]
                }
            } else {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" \
                            && [llength [get_property [sta::db_to_sta_pin $out] clocks]]} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    if {![llength $sinks]} {
        fail "$clock reaches no register"
        continue
    }

    # insertion and skew over the flops and macros of the clock
    set sinks [lsort -real $sinks]
    set low [lindex $sinks 0]
    set high [lindex $sinks end]
    set spread [expr {$high - $low}]
    lassign $target insertion skew
    if {$corner eq "slow"} {
        if {$high > $insertion} {
            fail "$clock arrives at [format %.3f $high] ns, beyond $insertion ns"
        }
        if {$spread > $skew} {
            fail "$clock spreads over [format %.3f $spread] ns, beyond $skew ns"
        }
    }
    lappend rows [list $clock [llength $sinks] $macro_sinks $low $high $spread $insertion $skew \
        [dict size $visited] $pins $worst_slew $worst_pin $worst_limit $tightest $unlimited]
}

# table of the mode and corner
puts ""
puts "clock corners: $mode mode, $corner corner, late arrival of rising edges, slews in ps"
puts [format "%-10s %6s %6s %8s %8s %8s %12s %6s %6s %7s %8s %9s" \
    Clock Sinks Macros "Min ns" "Max ns" "Skew ns" "Target ns" Nets Pins "Slew" "Limit" "Margin"]
foreach row $rows {
    lassign $row clock count macros low high spread insertion skew nets pins slew pin limit margin unlimited
    set target [expr {$corner eq "slow" ? "$insertion / $skew" : "(report)"}]
    set limit_ps [expr {$limit eq "none" ? "none" : [format %.0f [expr {$limit * 1000}]]}]
    puts [format "%-10s %6d %6d %8.3f %8.3f %8.3f %12s %6d %6d %7.1f %8s %9.1f" \
        $clock $count $macros $low $high $spread $target $nets $pins [expr {$slew * 1000}] \
        $limit_ps [expr {$margin * 1000}]]
}
foreach row $rows {
    lassign $row clock count macros low high spread insertion skew nets pins slew pin limit margin unlimited
    puts "clock corners: $clock worst slew at $pin, $unlimited pins without a limit"
}
puts ""

if {[llength $failures]} {
    puts "clock corners: FAILED in $mode mode at the $corner corner, [llength $failures] faults"
    exit 1
}
puts "clock corners: passed in $mode mode at the $corner corner"
