# Traunsee-COR spare cell check

set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
puts "spare check: $database"
source $::env(PROJECT_DIR)/flow/spare_distance.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set ::spare_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

proc fail {text} {
    upvar #0 failures failures
    lappend failures $text
    if {[llength $failures] <= 20} {
        puts "spare check: FAIL $text"
    }
}

# plan figures: the mix of a cluster, the flops of each domain and the reach
set mix {nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 aoi21 sg13g2_a21oi_1 1 oai21 sg13g2_o21ai_1 1
    xor2 sg13g2_xor2_1 1 mux2 sg13g2_mux2_1 1 inv sg13g2_inv_1 2 buf2 sg13g2_buf_2 1
    buf8 sg13g2_buf_8 1 tiehi sg13g2_tiehi 1 tielo sg13g2_tielo 1}
set expected_clusters [expr {[info exists ::env(SPARE_CLUSTERS)] ? $::env(SPARE_CLUSTERS) : 68}]
set expected_flops [expr {[info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : {core 88 hclk 20 smp_a 10 smp_b 10}}]
set domain_ports {core clk_core hclk hclk smp_a clk_smp_a smp_b clk_smp_b}
set reach 200.0
set two_stage_reach 157.0
set loop_reach 80.0
set tie_fanout 8
set mix_masters [dict create]
foreach {type master count} $mix {
    dict set mix_masters $type $master
}

# After a metal-only change the spares that it uses are named apart, and every other spare is
# checked as before. The reach is then that of the clusters left complete.
set allow_used [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) eq "1"}]
set used {}

# Plant a fault for the check's own test, after the database is read.
if {[info exists ::env(SPARE_PLANT)] && $::env(SPARE_PLANT) ne ""} {
    source $::env(PROJECT_DIR)/flow/spare_plants.tcl
    plant_spare_fault $::env(SPARE_PLANT)
}

proc centre_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# clock port behind a clock pin, through the tree's buffers, inverters and gates
proc clock_port {net} {
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*gcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Sort the spares into clusters by name.
set clusters [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    incr spare_count
    if {![regexp {^spare_(c\d+)_(\w+?)_(?:(core|hclk|smp_a|smp_b)_)?(\d+)$} $name -> cluster type domain number]} {
        fail "$name does not follow the spare names"
        continue
    }
    if {$type eq "flop"} {
        set type flop_$domain
    }
    dict lappend clusters $cluster [list $type $inst]
}
puts "spare check: $spare_count spare cells in [dict size $clusters] clusters"

# A spare is used when an input other than a flop's clock has left its tie cells, or an output
# drives a load.
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {[$iterm isInputSignal] && ![string match spare_c*_tieoff_* [$net getName]]} {
            return 1
        }
        if {[$iterm isOutputSignal] && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
            return 1
        }
    }
    return 0
}

# Check each cluster's contents, ties and open outputs.
set complete {}
set flop_totals [dict create]
set type_totals [dict create]
dict for {cluster members} $clusters {
    set counts [dict create]
    set ties [dict create]
    foreach member $members {
        lassign $member type inst
        dict incr counts $type
        dict incr type_totals $type
        if {[string match tieoff* $type]} {
            dict set ties [$inst getName] $inst
        }
    }

    # mix and flops
    set whole 1
    foreach {type master count} $mix {
        set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        if {$found != $count} {
            fail "$cluster holds $found $type, the plan gives $count"
            set whole 0
        }
    }
    set domains {}
    foreach domain [dict keys $domain_ports] {
        set found [expr {[dict exists $counts flop_$domain] ? [dict get $counts flop_$domain] : 0}]
        if {$found == 2} {
            lappend domains $domain
        } elseif {$found != 0} {
            fail "$cluster holds $found flops of $domain, not 2"
        }
        dict incr flop_totals $domain $found
    }

    foreach member $members {
        lassign $member type inst
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$allow_used && ![string match tieoff* $type] && [spare_used $inst]} {
            lappend used [list $name $master]
            set whole 0
            continue
        }

        # master and dont_touch
        if {[string match flop_* $type]} {
            if {$master ne "sg13g2_sdfrbpq_1"} {
                fail "$name is a $master, not sg13g2_sdfrbpq_1"
            }
        } elseif {[string match tieoff_lo* $type]} {
            set want sg13g2_tielo
        } elseif {[string match tieoff_hi* $type]} {
            set want sg13g2_tiehi
        } elseif {[dict exists $mix_masters $type]} {
            set want [dict get $mix_masters $type]
        } else {
            fail "$name is of no planned type"
            continue
        }
        if {![string match flop_* $type]} {
            if {$master ne $want} {
                fail "$name is a $master, not $want"
            }
            if {![$inst isDoNotTouch]} {
                fail "$name is not dont_touch"
            }
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
            fail "$name is not placed"
        }

        # Every input of a spare is on a tie cell of its own cluster, and a flop's clock on the
        # tree of its domain.
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {[string match tieoff* $type]} {
                    continue
                }
                if {$net eq "NULL"} {
                    fail "$name/$pin floats"
                    continue
                }
                if {[string match flop_* $type] && $pin eq "CLK"} {
                    set port [clock_port $net]
                    set want [dict get $domain_ports [string range $type 5 end]]
                    if {$port ne $want} {
                        fail "$name/CLK is clocked from '$port', not $want"
                    }
                    continue
                }
                set driver [driver_of $net]
                if {$driver eq "NULL" || ![dict exists $ties [$driver getName]]} {
                    fail "$name/$pin is on [$net getName], not on a tie cell of $cluster"
                    continue
                }
                set high [string match sg13g2_tiehi [[$driver getMaster] getName]]
                if {$high != ($pin eq "RESET_B")} {
                    fail "$name/$pin is tied [expr {$high ? "high" : "low"}]"
                }
            } elseif {[$iterm isOutputSignal] && ![string match tieoff* $type]} {
                if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
                    fail "$name/$pin drives [$net getName]"
                }
            }
        }
    }

    # A tie cell of the cluster drives spares of that cluster alone, at most eight of them.
    dict for {tie_name tie} $ties {
        set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        if {$net eq "NULL"} {
            fail "$tie_name ties nothing"
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] > $tie_fanout} {
            fail "$tie_name ties [llength $loads] pins, more than $tie_fanout"
        }
        foreach iterm $loads {
            if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
                fail "$tie_name ties [[$iterm getInst] getName]/[[$iterm getMTerm] getName], outside $cluster"
            }
        }
        if {[llength [$net getBTerms]]} {
            fail "$tie_name reaches a port"
        }
    }

    if {$whole} {
        set centre [list 0.0 0.0]
        set weight 0
        foreach member $members {
            lassign [centre_um [lindex $member 1]] x y
            lset centre 0 [expr {[lindex $centre 0] + $x}]
            lset centre 1 [expr {[lindex $centre 1] + $y}]
            incr weight
        }
        lappend complete [list $cluster [expr {[lindex $centre 0] / $weight}] [expr {[lindex $centre 1] / $weight}] $domains]
    }
}

# spares in use, named apart
if {$allow_used} {
    puts "spare check: [llength $used] spares in use, [llength $complete] clusters left complete"
    foreach entry [lsort -index 0 $used] {
        puts [format "spare check:   used %-28s %s" {*}$entry]
    }
}

# counts against the plan
puts "spare check: [llength $complete] complete clusters, the plan gives $expected_clusters"
if {[dict size $clusters] != $expected_clusters} {
    fail "[dict size $clusters] clusters, the plan gives $expected_clusters"
}
foreach {type master count} $mix {
    set found [expr {[dict exists $type_totals $type] ? [dict get $type_totals $type] : 0}]
    puts [format "spare check:   %-12s %5d" $type $found]
}
dict for {domain count} $expected_flops {
    set found [expr {[dict exists $flop_totals $domain] ? [dict get $flop_totals $domain] : 0}]
    puts [format "spare check:   %-12s %5d of %d" flop_$domain $found $count]
    if {$found != $count} {
        fail "$found spare flops of $domain, the plan gives $count"
    }
}
set tieoffs [tcl::mathop::+ 0 {*}[lmap {type count} $type_totals {expr {[string match tieoff* $type] ? $count : 0}}]]
puts [format "spare check:   %-12s %5d" tieoff $tieoffs]
puts "spare check: every unused spare flop has D, SCD and SCE tied low and Q open, so none is on a scan chain"

# Distance from every logic cell to the nearest complete cluster, which holds the whole gate mix
# and its tie cells, as wire round the SRAMs, and from every register to a cluster with spare
# flops of its domain. Fill, decap, antenna diodes, the spares and the clock
# trees' buffers and inverters are not logic that a fix changes.
set worst 0.0
set worst_cell ""
set worst_register 0.0
set worst_register_cell ""
set logic 0
set fewest 1000
set reach_sum 0
set within_two_stage 0
set within_loop 0
set register_count 0
set beyond 0
set registers_beyond 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* $name]
            || [regexp {^sg13g2_(fill|decap|antennanp)} $master_name]} {
        continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            continue
        }
    }
    incr logic
    lassign [centre_um $inst] x y
    set nearest 1e9
    set wire 1e9
    set in_reach 0
    foreach entry $complete {
        lassign $entry cluster cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        set nearest [expr {min($nearest, $distance)}]
        if {$distance <= $reach} {
            incr in_reach
        }
        if {$distance < $wire} {
            set wire [expr {min($wire, [spare_distance $x $y $cx $cy])}]
        }
    }
    set fewest [expr {min($fewest, $in_reach)}]
    incr reach_sum $in_reach
    if {$wire <= $two_stage_reach} {
        incr within_two_stage
    }
    if {$wire > $worst} {
        set worst $wire
        set worst_cell $name
    }
    if {$wire > $reach} {
        if {$allow_used} {
            incr beyond
        } else {
            fail [format "%s lies %.1f um of wire from the nearest complete cluster" $name $wire]
        }
    }
    set nearest $wire
    set cluster_nearest $nearest
    if {[$master isSequential] && ![string match *gcp* $master_name] && [$inst findITerm CLK] ne "NULL"} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
        set domain [lindex [dict keys [dict filter $domain_ports value $port]] 0]
        if {$domain eq ""} {
            fail "$name is clocked from '$port', no spare domain"
            continue
        }
        set nearest 1e9
        foreach entry $complete {
            lassign $entry cluster cx cy domains
            if {$domain in $domains && abs($x - $cx) + abs($y - $cy) < $nearest} {
                set nearest [expr {min($nearest, [spare_distance $x $y $cx $cy])}]
            }
        }
        incr register_count
        if {$cluster_nearest <= $loop_reach} {
            incr within_loop
        }
        if {$nearest > $worst_register} {
            set worst_register $nearest
            set worst_register_cell $name
        }
        if {$nearest > $reach} {
            if {$allow_used} {
                incr registers_beyond
            } else {
                fail [format "%s lies %.1f um of wire from the nearest spare flop of %s" $name $nearest $port]
            }
        }
    }
}
puts [format "spare check: %d logic cells, the farthest %.1f um of wire from a complete cluster (%s), limit %.0f um" \
    $logic $worst $worst_cell $reach]
puts [format "spare check: the farthest register %.1f um of wire from a spare flop of its clock (%s)" \
    $worst_register $worst_register_cell]
puts [format "spare check: %d to %.1f complete clusters (fewest to mean) within %.0f um of a logic cell" \
    $fewest [expr {double($reach_sum) / $logic}] $reach]
puts [format "spare check: %.1f%% of the logic cells within %.0f um of a complete cluster (two stages)" \
    [expr {100.0 * $within_two_stage / $logic}] $two_stage_reach]
puts [format "spare check: %.1f%% of the registers within %.0f um of a complete cluster (a reset value in a loop)" \
    [expr {100.0 * $within_loop / $register_count}] $loop_reach]
if {$allow_used} {
    puts [format "spare check: with the used spares taken, %d logic cells and %d registers lie beyond %.0f um" \
        $beyond $registers_beyond $reach]
}

if {[llength $failures]} {
    puts "spare check: FAILED, [llength $failures] faults"
    exit 1
}
puts "spare check: passed"
