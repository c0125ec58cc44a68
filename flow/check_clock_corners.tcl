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

# final layout and the mode's constraints with built trees
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach file [list $::env(RESULTS_DIR)/6_final.odb $rules] {
    if {![file exists $file]} {
        puts "clock corners: FAIL $file is missing"
        exit 1
    }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc

# extract with the kit's nominal rules, spread by corner
source $::env(PROJECT_DIR)/flow/corner_rc.tcl
set nominal $::env(RESULTS_DIR)/6_final_nominal_${mode}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $nominal
set spef $::env(RESULTS_DIR)/6_final_${mode}_$corner.spef
if {[catch {corner_spef $nominal $corner $spef} message]} {
    puts "clock corners: FAIL $message"
    exit 1
}
read_spef $spef
puts "clock corners: 6_final in $mode mode at the $corner corner"

set block [ord::get_db_block]
set failures {}

proc fail {text} {
    upvar #0 failures failures
    lappend failures $text
    puts "clock corners: FAIL $text"
}

# insertion and skew targets in ns, judged at the slow corner, and slew limits in ns
set targets {clk_core {3.5 0.6} hclk {2.7 0.6} clk_smp_a {3.5 0.5} clk_smp_b {3.5 0.5}}
set typical_slew_limit 0.150
set clock_path_limit 0.150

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

# late and early arrival {late early} of a rising edge at a clock pin
proc sink_arrivals {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Give the pessimism that the late and early arrivals at a net's driver share, which every
# pair of sinks below that net has in common. A port drives with none.
proc driver_credit {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [sink_arrivals [sta::db_to_sta_pin $iterm]] late early
            return [expr {$late - $early}]
        }
    }
    return 0.0
}

# Walk a net's subtree bottom up, giving {latest late, earliest early, worst skew}. The worst
# skew is the largest late less early arrival over pairs of sinks, each pair less the
# pessimism credit at the net where their paths part.
proc subtree_skew {name} {
    upvar #0 net_sinks net_sinks net_children net_children net_credit net_credit
    set items $net_sinks($name)
    set worst 0.0
    foreach child $net_children($name) {
        lassign [subtree_skew $child] late early child_worst
        if {$late eq "none"} {
            continue
        }
        lappend items [list $late $early]
        set worst [expr {max($worst, $child_worst)}]
    }
    if {![llength $items]} {
        return {none none 0.0}
    }

    # Pair the latest item with the earliest other one, and the reverse.
    set by_late [lsort -real -decreasing -index 0 $items]
    set by_early [lsort -real -increasing -index 1 $items]
    set latest [lindex $by_late 0 0]
    set earliest [lindex $by_early 0 1]
    if {[llength $items] > 1} {
        set first_late [lsearch -exact $items [lindex $by_late 0]]
        set first_early [lsearch -exact $items [lindex $by_early 0]]
        if {$first_late != $first_early} {
            set pair [expr {$latest - $earliest}]
        } else {
            set pair [expr {max($latest - [lindex $by_early 1 1], [lindex $by_late 1 0] - $earliest)}]
        }
        set worst [expr {max($worst, $pair - $net_credit($name))}]
    }
    list $latest $earliest $worst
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
    array unset net_sinks
    array unset net_children
    array unset net_credit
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
        set net_name [$net getName]
        set net_sinks($net_name) {}
        set net_children($net_name) {}
        set net_credit($net_name) [driver_credit $net]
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
                if {$limit > $clock_path_limit + 1e-6} {
                    fail "$clock: $name has a slew limit of $limit ns, so the constraints' clock-path limit of $clock_path_limit ns is not applied"
                }
                set slack [expr {$limit - $slew}]
                set tightest [expr {min($tightest, $slack)}]
                if {$slack < 0} {
                    fail "$clock: slew [format %.3f $slew] ns at $name, beyond its limit of $limit ns"
                }
            } else {
                incr unlimited
                fail "$clock: $name has no slew limit"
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
                lappend net_sinks($net_name) [sink_arrivals $pin]
                incr macro_sinks
            } elseif {[string match *gcp* [$master getName]]} {
                if {$pin_name eq "CLK"} {
                    set child [[$inst findITerm GCLK] getNet]
                    lappend pending $child
                    lappend net_children($net_name) [$child getName]
                }
            } elseif {[$master isSequential]} {
                if {[get_property $pin is_register_clock]} {
                    lappend sinks [get_property $pin arrival_max_rise]
                    lappend net_sinks($net_name) [sink_arrivals $pin]
                }
            } else {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" \
                            && [llength [get_property [sta::db_to_sta_pin $out] clocks]]} {
                        lappend pending [$out getNet]
                        lappend net_children($net_name) [[$out getNet] getName]
                    }
                }
            }
        }
    }
    if {![llength $sinks]} {
        fail "$clock reaches no register"
        continue
    }

    # Judge insertion and skew on the late arrivals, at one derate as the tree builder sees
    # them. Give the spread between late and early arrivals too, raw and with the pessimism of
    # common paths removed, as the timing of a path between two sinks sees it.
    set sinks [lsort -real $sinks]
    set low [lindex $sinks 0]
    set high [lindex $sinks end]
    set tree_skew [expr {$high - $low}]
    lassign [subtree_skew [[$port getNet] getName]] latest earliest skew_crpr
    set spread [expr {$latest - $earliest}]
    lassign $target insertion skew
    if {$corner eq "slow"} {
        if {$high > $insertion} {
            fail "$clock arrives at [format %.3f $high] ns, beyond $insertion ns"
        }
        if {$tree_skew > $skew} {
            fail "$clock has a skew of [format %.3f $tree_skew] ns, beyond $skew ns"
        }
    }
    lappend rows [list $clock [llength $sinks] $macro_sinks $low $high $tree_skew $spread $skew_crpr $insertion $skew \
        [dict size $visited] $pins $worst_slew $worst_pin $worst_limit $tightest $unlimited]
}

# table of the mode and corner
puts ""
puts "clock corners: $mode mode, $corner corner, rising edges, times in ns, slews in ps"
puts "clock corners: Min, Max and Skew from late arrivals; Raw is the latest late less the earliest"
puts "clock corners: early arrival, CRPR the worst pair of sinks less their common-path pessimism"
puts [format "%-10s %6s %6s %7s %7s %7s %7s %7s %10s %6s %6s %6s %6s %7s" \
    Clock Sinks Macros Min Max Skew Raw CRPR Target Nets Pins Slew Limit Margin]
foreach row $rows {
    lassign $row clock count macros low high tree_skew spread skew_crpr insertion skew nets pins slew pin limit margin unlimited
    set target [expr {$corner eq "slow" ? "$insertion/$skew" : "(report)"}]
    set limit_ps [expr {$limit eq "none" ? "none" : [format %.0f [expr {$limit * 1000}]]}]
    puts [format "%-10s %6d %6d %7.3f %7.3f %7.3f %7.3f %7.3f %10s %6d %6d %6.1f %6s %7.1f" \
        $clock $count $macros $low $high $tree_skew $spread $skew_crpr $target $nets $pins [expr {$slew * 1000}] \
        $limit_ps [expr {$margin * 1000}]]
}
foreach row $rows {
    lassign $row clock count macros low high tree_skew spread skew_crpr insertion skew nets pins slew pin limit margin unlimited
    puts "clock corners: $clock worst slew at $pin, $unlimited pins without a limit"
}
puts ""

if {[llength $failures]} {
    puts "clock corners: FAILED in $mode mode at the $corner corner, [llength $failures] faults"
    exit 1
}
puts "clock corners: passed in $mode mode at the $corner corner"
