# Traunsee-COR clock balance and timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set pad_master [$db findMaster sg13g2_buf_4]

# Tree roots: the regional and lane trees, each bank gate's tree, hclk's register tree and the
# sample clocks. A bank gate's registers can lie hundreds of um apart, because they sit beside
# their data, so each gated tree is balanced on its own.
set ::tree_roots {}
foreach net [$block getNets] {
    if {[regexp {^(clk_core_(elbow|east|north)|clk_core_lane_\d+|(clk_core|hclk)_gated_\d+|hclk|hclk_registers|clk_smp_a|clk_smp_b|clk_smp_a_tree|clk_smp_b_tree)$} [$net getName]]} {
        lappend ::tree_roots [$net getName]
    }
}

# tree root net above a clock net, through buffers, or none
proc tree_root {net} {
    set path {}
    set root none
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::root_of($name)]} {
            set root $::root_of($name)
            break
        }
        if {$name in $::tree_roots} {
            set root $name
            break
        }
        lappend path $name
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_*gcp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    foreach name $path {
        set ::root_of($name) $root
    }
    return $root
}

# late arrival {min mean max} at the slow corner of the registers under each tree root
proc root_arrivals {} {
    array unset ::root_of
    set block [ord::get_db_block]
    array set arrivals {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set root [tree_root [$clock_pin getNet]]
        set pin [get_pins [string map {\\ ""} [$inst getName]]/CLK]
        lappend arrivals($root) [get_property $pin arrival_max_rise]
    }
    set result {}
    foreach root [lsort [array names arrivals]] {
        set values [lsort -real $arrivals($root)]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        dict set result $root [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] [llength $values]]
    }
    return $result
}

proc report_arrivals {label} {
    dict for {root values} [root_arrivals] {
        lassign $values low mean high count
        puts [format "clock balance: %-6s %-18s %5d registers, arrival %.2f to %.2f ns, mean %.2f" \
            $label $root $count $low $high $mean]
    }
}

# Pad the early trees of clk_core (regional, lane and bank-gate trees) and of hclk with buffers
# at their roots until every tree's mean arrival lies within one pad of the latest one of its
# clock, because the tree builder builds each listed net on its own and does not balance them
# against each other.
estimate_parasitics -placement
report_arrivals built
set groups [list [lsearch -all -inline $::tree_roots clk_core_*] [lsearch -all -inline $::tree_roots hclk_*]]
set pads 0
set pad_cells {}
for {set round 0} {$round < 24} {incr round} {
    set arrivals [root_arrivals]
    set padded 0
    foreach group $groups {
        set latest 0.0
        set group [lmap root $group {expr {[dict exists $arrivals $root] ? $root : [continue]}}]
        foreach root $group {
            set latest [expr {max($latest, [lindex [dict get $arrivals $root] 1])}]
        }
        foreach root $group {
            set mean [lindex [dict get $arrivals $root] 1]
            if {$latest - $mean < 0.12} {
                continue
            }
            set net [$block findNet $root]
            set below [odb::dbNet_create $block "${root}_pad$pads"]
            $below setSigType CLOCK
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    $iterm disconnect
                    $iterm connect $below
                }
            }
            set pad [odb::dbInst_create $block $pad_master "${root}_pad_buffer$pads"]
            $pad setLocation {*}[$driver getLocation]
            $pad setPlacementStatus PLACED
            [$pad findITerm A] connect $net
            [$pad findITerm X] connect $below
            lappend pad_cells $pad
            incr pads
            incr padded
        }
    }
    if {!$padded} {
        break
    }
    estimate_parasitics -placement
}
foreach pad $pad_cells {
    $pad setDoNotTouch 1
}
puts "clock balance: $pads pad buffers in $round rounds"
report_arrivals padded

# Read the constraints again with the trees built, so that the port budgets count from the
# mean clock arrival that the trees give.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# tree report by clock
set report $::env(REPORTS_DIR)/4_clock_trees.rpt
foreach clock {clk_core hclk clk_smp_a clk_smp_b} {
    report_clock_latency -clock $clock >> $report
}
report_clock_skew >> $report
puts "clock trees: latency and skew in $report"

# repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_arrivals repaired
report_worst_slack -max
report_worst_slack -min
