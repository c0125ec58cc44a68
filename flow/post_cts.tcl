# Traunsee-COR clock balance and timing repair

set block [ord::get_db_block]
set db [ord::get_db]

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

# driver instance of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {inst pin} {
    get_property [get_pins "[string map {\\ ""} [$inst getName]]/$pin"] arrival_max_rise
}

# late arrival of a buffered clock net at its driver, its driver's location in um and its loads
proc net_point {net} {
    set driver [net_driver $net]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$driver getBBox]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    list [pin_arrival $driver X] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $loads
}

# nets from a clock net up through buffers, the net itself first
proc buffered_ancestors {net} {
    set nets {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        lappend nets $net
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}

estimate_parasitics -placement
report_arrivals built

# Pad the early trees of a clock group with buffers at their roots until every tree's mean
# arrival lies within one pad of the latest one of the clock, the latest taken over every
# tree of the clock. Returns the number of pads.
set ::pad_master [$db findMaster sg13g2_buf_4]
set ::pad_count 0
set ::pad_cells {}
proc pad_trees {group clock_roots} {
    set block [ord::get_db_block]
    set pads 0
    for {set round 0} {$round < 24} {incr round} {
        set arrivals [root_arrivals]
        set latest 0.0
        foreach root $clock_roots {
            if {[dict exists $arrivals $root]} {
                set latest [expr {max($latest, [lindex [dict get $arrivals $root] 1])}]
            }
        }
        set padded 0
        foreach root $group {
            if {![dict exists $arrivals $root] || $latest - [lindex [dict get $arrivals $root] 1] < 0.12} {
                continue
            }
            set net [$block findNet $root]
            set below [odb::dbNet_create $block "${root}_pad$::pad_count"]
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
            set pad [odb::dbInst_create $block $::pad_master "${root}_pad_buffer$::pad_count"]
            $pad setLocation {*}[$driver getLocation]
            $pad setPlacementStatus PLACED
            [$pad findITerm A] connect $net
            [$pad findITerm X] connect $below
            lappend ::pad_cells $pad
            incr ::pad_count
            incr pads
            incr padded
        }
        if {!$padded} {
            break
        }
        estimate_parasitics -placement
    }
    puts "clock balance: $pads pad buffers in $round rounds on [llength $group] trees"
    return $pads
}

# Take the pads off a tree root, and put its loads back on the root.
proc unpad_tree {root} {
    set block [ord::get_db_block]
    set net [$block findNet $root]
    set removed 0
    while 1 {
        set pad NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match "${root}_pad_buffer*" [[$iterm getInst] getName]]} {
                set pad [$iterm getInst]
            }
        }
        if {$pad eq "NULL"} {
            break
        }
        set below [[$pad findITerm X] getNet]
        set ::pad_cells [lsearch -all -inline -not -exact $::pad_cells $pad]
        odb::dbInst_destroy $pad
        foreach iterm [$below getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbNet_destroy $below
        incr removed
    }
    return $removed
}

# Balance the trees of clk_core (regional, lane and bank-gate trees) and of hclk, because the
# tree builder builds each listed net on its own and does not balance them against each other.
set core_roots [lsearch -all -inline $::tree_roots clk_core_*]
set hclk_roots [lsearch -all -inline $::tree_roots hclk_*]
pad_trees $core_roots $core_roots
pad_trees $hclk_roots $hclk_roots

# latest mean arrival of clk_core once balanced
estimate_parasitics -placement
set built [root_arrivals]
set latest 0.0
foreach root $core_roots {
    if {[dict exists $built $root]} {
        set latest [expr {max($latest, [lindex [dict get $built $root] 1])}]
    }
}

# Clock each ring SRAM about 0.4 ns before its read-data registers, because the macro's
# clock-to-output leaves the read too little of a 6.25 ns cycle on one edge. Delay the
# registers' leaves to the latest register arrival of the clock, and feed the macro by a
# buffer of its own from the latest net above them that leads by enough, so that the macros
# stay inside the clock's spread.
set lead 0.40
set buffer_delay 0.12
set latest_register 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match *gcp* [$master getName]] &&
        [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL" &&
        [string match clk_core_* [tree_root [[$inst findITerm CLK] getNet]]]} {
        set latest_register [expr {max($latest_register, [pin_arrival $inst CLK])}]
    }
}
puts [format "clock balance: latest clk_core register at %.2f ns" $latest_register]

# lead of a macro's clock pin before the mean of its read registers
proc macro_lead {inst registers} {
    set register_mean [expr {[tcl::mathop::+ {*}[lmap flop $registers {pin_arrival $flop CLK}]] / 32.0}]
    expr {$register_mean - [pin_arrival $inst B_CLK]}
}

set sram_buffer_master [$db findMaster sg13g2_buf_8]
set sram_buffers {}
set delay_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {g_ring\\?\[(\d+)\\?\]\.u_bank_(a|b)} [$inst getName] -> bank antenna]} {
        continue
    }

    # Follow the buffers and inverters that repair put on the read data.
    set registers {}
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[string match "u_arbiter_$antenna.bank_data*" [string map {\\ ""} [$cell getName]]] && [[$load getMTerm] getName] eq "D"} {
                    lappend registers $cell
                } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    lappend next [[lindex [lmap term [$cell getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $registers] != 32} {
        error "clock balance: [$inst getName] reads into [llength $registers] registers, not 32"
    }

    # Take the macro off the shared leaf, then delay the leaves one buffer at a time.
    set clock_pin [$inst findITerm B_CLK]
    set leaf_net [$clock_pin getNet]
    set leaf_point [[net_driver $leaf_net] getLocation]
    $clock_pin disconnect
    set leaves [[[net_driver $leaf_net] findITerm A] getNet]
    for {set step 0} {$step < 6} {incr step} {
        estimate_parasitics -placement
        set register_mean [expr {[tcl::mathop::+ {*}[lmap flop $registers {pin_arrival $flop CLK}]] / 32.0}]
        if {$register_mean >= $latest_register - 0.04} {
            break
        }
        set below [odb::dbNet_create $block "clk_core_sram_${antenna}${bank}_delay$step"]
        $below setSigType CLOCK
        foreach iterm [$leaves getITerms] {
            if {[$iterm isInputSignal]} {
                set leaf [$iterm getInst]
                set kept [$leaf isDoNotTouch]
                $leaf setDoNotTouch 0
                $iterm disconnect
                $iterm connect $below
                $leaf setDoNotTouch $kept
            }
        }
        set buffer [odb::dbInst_create $block $sram_buffer_master "clk_core_sram_${antenna}${bank}_delay_buffer$step"]
        $buffer setLocation {*}[[net_driver $leaves] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $leaves
        [$buffer findITerm X] connect $below
        lappend ::pad_cells $buffer
        set leaves $below
        incr delay_buffers
    }

    # Feed the macro from the latest net above its registers that gives a lead of 0.40 ns or
    # more, as measured with the feed buffer in place.
    set macro_net [odb::dbNet_create $block "clk_core_sram_${antenna}${bank}_macro"]
    $macro_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $sram_buffer_master "clk_core_sram_${antenna}${bank}_macro_buffer"]
    $buffer setLocation {*}$leaf_point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $macro_net
    $clock_pin connect $macro_net
    set candidates {}
    foreach ancestor [buffered_ancestors $leaves] {
        lassign [net_point $ancestor] arrival x y loads
        if {$loads < 8 && $arrival + $buffer_delay <= $register_mean - $lead + 0.05} {
            lappend candidates [list $ancestor $arrival]
        }
    }
    set feed ""
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set ancestor [lindex $candidate 0]
        set feed_pin [$buffer findITerm A]
        if {[$feed_pin getNet] ne "NULL"} {
            $feed_pin disconnect
        }
        $feed_pin connect $ancestor
        estimate_parasitics -placement
        if {[macro_lead $inst $registers] >= $lead} {
            set feed $ancestor
            break
        }
    }
    if {$feed eq ""} {
        error "clock balance: no net above [$inst getName]'s read registers gives a lead of $lead ns"
    }

    # Trim the lead by the feed buffer's drive, to the smallest lead of 0.40 ns or more whose
    # edge at the macro keeps the tree's transition target.
    set kept [[$buffer getMaster] getName]
    set kept_lead [macro_lead $inst $registers]
    foreach master {sg13g2_buf_4 sg13g2_buf_2} {
        $buffer swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set trimmed [macro_lead $inst $registers]
        set edge [get_property [get_pins [pin_name $clock_pin]] slew_max]
        if {$trimmed >= $lead && $trimmed < $kept_lead && $edge <= 0.11} {
            set kept $master
            set kept_lead $trimmed
        }
    }
    $buffer swapMaster [$db findMaster $kept]
    lappend ::pad_cells $buffer
    lappend sram_buffers [list $inst $registers [$feed getName]]
}

# Take back a lead beyond the plan's window by the buffer at the macro's pin that leaves the
# smallest lead of 0.40 ns or more, because a lead beyond 0.43 ns widens the clock's spread past
# 0.47 ns once the read registers sit at its late end.
set lead_high 0.43
set macro_pads 0
foreach entry $sram_buffers {
    lassign $entry inst registers feed
    estimate_parasitics -placement
    if {[macro_lead $inst $registers] <= $lead_high} {
        continue
    }
    set clock_pin [$inst findITerm B_CLK]
    set macro_net [$clock_pin getNet]
    set padded_net [odb::dbNet_create $block "[$macro_net getName]_pad"]
    $padded_net setSigType CLOCK
    set pad [odb::dbInst_create $block $::pad_master "[$macro_net getName]_pad_buffer"]
    $pad setLocation {*}[[net_driver $macro_net] getLocation]
    $pad setPlacementStatus PLACED
    $clock_pin disconnect
    [$pad findITerm A] connect $macro_net
    [$pad findITerm X] connect $padded_net
    $clock_pin connect $padded_net
    set kept ""
    set kept_lead 1.0
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
        $pad swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set padded_lead [macro_lead $inst $registers]
        if {$padded_lead >= $lead && $padded_lead < $kept_lead} {
            set kept $master
            set kept_lead $padded_lead
        }
    }
    if {$kept eq ""} {
        $clock_pin disconnect
        $clock_pin connect $macro_net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $padded_net
        continue
    }
    $pad swapMaster [$db findMaster $kept]
    lappend ::pad_cells $pad
    incr macro_pads
}
estimate_parasitics -placement
foreach entry $sram_buffers {
    lassign $entry inst registers feed
    set register_mean [expr {[tcl::mathop::+ {*}[lmap flop $registers {pin_arrival $flop CLK}]] / 32.0}]
    puts [format "clock balance: %s clocked at %.2f ns from %s, %.3f ns before its read registers at %.2f ns" \
        [$inst getName] [pin_arrival $inst B_CLK] $feed [expr {$register_mean - [pin_arrival $inst B_CLK]}] $register_mean]
}
puts "clock balance: $macro_pads SRAM clock pins delayed"
puts "clock balance: $delay_buffers buffers delay the SRAM read registers"

# Ungated clk_core nets that can take one more load: every buffered net above a register of
# a regional tree, leaf SRAM nets aside.
set open_nets [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {[tree_root $net] ni {clk_core_elbow clk_core_east clk_core_north}} {
        continue
    }
    foreach ancestor [buffered_ancestors $net] {
        set name [$ancestor getName]
        if {[dict exists $open_nets $name] || [string match clk_core_sram_* $name]} {
            continue
        }
        set point [net_point $ancestor]
        if {[lindex $point 3] < 8} {
            dict set open_nets $name $point
        }
    }
}
puts "clock balance: [dict size $open_nets] ungated clk_core nets below their fanout limit"

# Move each pending-model and tick gate from its region's gate group to the latest of those
# nets, within 200 um, from which its own unpadded tree still reaches its registers by the
# latest mean arrival of the clock, and pad its tree again. In the group the gate's clock came
# 1.9 ns before the lane registers that launch its enable, and the enable lost that time. The
# regional trees are balanced before, because a pad at their roots would move these gates too.
set late_gates [lmap inst [$block getInsts] {
    expr {[regexp {^g_lane\[\d+\]\.u_lane\.(g_pending_gate\[\d\]\.u_gate|u_tick_gate)\.} [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}
}]
if {[llength $late_gates] != 15} {
    error "clock balance: found [llength $late_gates] pending-model and tick gates, not 15"
}
set late_roots {}
set unpadded 0
set gate_slew 0.11
foreach gate $late_gates {
    set gate_driver [lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set root [[[$gate_driver findITerm X] getNet] getName]
    incr unpadded [unpad_tree $root]
    lappend late_roots $root
}
estimate_parasitics -placement
set unpadded_arrivals [root_arrivals]
foreach gate $late_gates root $late_roots {
    set clock_pin [$gate findITerm CLK]
    set gate_arrival [pin_arrival $gate CLK]
    set own [expr {[lindex [dict get $unpadded_arrivals $root] 1] - $gate_arrival}]
    set target [expr {$latest - $own - 0.05}]
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set candidates {}
    dict for {name point} $open_nets {
        lassign $point arrival x y loads
        if {$arrival <= $target && $arrival > $gate_arrival && abs($x - $gate_x) + abs($y - $gate_y) <= 200.0} {
            lappend candidates [list $name $arrival]
        }
    }

    # Take the latest net on which every clock pin keeps the tree's transition target, because
    # a gate hung on a far net had a 224 ps edge at the slow corner.
    set home [$clock_pin getNet]
    set best ""
    foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 5] {
        lassign $candidate name arrival
        set net [$block findNet $name]
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set edge 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set edge [expr {max($edge, [get_property [get_pins [pin_name $iterm]] slew_max])}]
            }
        }
        if {$edge <= $gate_slew} {
            set best $name
            set best_arrival $arrival
            break
        }
        $clock_pin disconnect
        $clock_pin connect $home
    }
    if {$best eq ""} {
        puts [format "clock balance: %s stays at %.2f ns, no later net within 200 um arrives by %.2f ns within %.0f ps" \
            [$gate getName] $gate_arrival $target [expr {$gate_slew * 1000}]]
        continue
    }
    set loads [expr {[lindex [dict get $open_nets $best] 3] + 1}]
    if {$loads >= 8} {
        dict unset open_nets $best
    } else {
        dict set open_nets $best [lreplace [dict get $open_nets $best] 3 3 $loads]
    }
    puts [format "clock balance: %s from %.2f ns to %s at %.2f ns, its tree takes %.2f ns" \
        [$gate getName] $gate_arrival $best $best_arrival $own]
}
puts "clock balance: $unpadded pads taken off the moved gates' trees"
estimate_parasitics -placement
pad_trees $late_roots $core_roots

# Size up each clock buffer whose net has an edge over the tree's transition target at a load,
# because the tree builder sized a few long branches on the nominal wires, and one sample clock
# branch of drive 2 over 290 um had a 161 ps edge on the slow corner's wires.
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [lsearch -exact [lrange $clock_sizes 0 end-1] [[$driver getMaster] getName]] < 0} {
            continue
        }
        set edge 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set edge [expr {max($edge, [get_property [get_pins [pin_name $iterm]] slew_max])}]
            }
        }
        if {$edge > 0.11} {
            lappend slow_nets $driver
        }
    }
    if {![llength $slow_nets]} {
        break
    }
    foreach driver $slow_nets {
        set size [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
        $driver setDoNotTouch $kept
        incr resized
    }
}
puts "clock balance: $resized clock buffers sized up for their edges"

foreach pad $::pad_cells {
    $pad setDoNotTouch 1
}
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
