# Traunsee-COR clock trunk and leaves

source $::env(PROJECT_DIR)/flow/outline.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [core_notch] keep_x0 keep_y0
set ::trunk_master [$db findMaster sg13g2_buf_16]
# Keep repeaters of the trunk at most 400 um apart, so that its edges stay sharp at the slow corner.
set ::trunk_step 400.0

# region of a point in um
proc region_of {x y} {
    lassign [core_notch] keep_x0 keep_y0
    if {$y >= $keep_y0} {
        return north
    }
    expr {$x >= $keep_x0 ? "east" : "elbow"}
}

# region boxes {x0 y0 x1 y1} in um, 20 um inside the region
set inset 20.0
set regions [dict create \
    elbow [list [expr {$core_x0 + $inset}] [expr {$core_y0 + $inset}] [expr {$keep_x0 - $inset}] [expr {$keep_y0 - $inset}]] \
    east  [list [expr {$keep_x0 + $inset}] [expr {$core_y0 + $inset}] [expr {$core_x1 - $inset}] [expr {$keep_y0 - $inset}]] \
    north [list [expr {$core_x0 + $inset}] [expr {$keep_y0 + $inset}] [expr {$keep_x0 - $inset}] [expr {$core_y1 - $inset}]]]

proc clamp {value low high} {
    expr {min(max($value, $low), $high)}
}

# centre {x y} of an instance or a pin in um
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
    if {[$iterm getBBox] ne "NULL" && [[$iterm getBBox] xMax] > [[$iterm getBBox] xMin]} {
        set box [$iterm getBBox]
        return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    inst_centre [$iterm getInst]
}

# mean {x y} of a list of points
proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# New buffer at {x y} in um between two nets. Give it a name that no net has, because a netlist
# reader refuses a cell and a wire of one name.
set ::clock_buffers {}
proc clock_buffer {master name point input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::clock_buffers $inst
    return $inst
}

# A chain of repeaters from one point to another, the last at the end point. Returns its output net.
proc repeater_chain {prefix input from to stages} {
    set block [ord::get_db_block]
    lassign $from x0 y0
    lassign $to x1 y1
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set point [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        set next [odb::dbNet_create $block "${prefix}_$stage"]
        $next setSigType CLOCK
        clock_buffer $::trunk_master "${prefix}_buffer_$stage" $point $net $next
        set net $next
    }
    return $net
}

# Split pins into at most parts groups of neighbours, halving along the longer side each time
proc split_groups {pins parts} {
    if {$parts <= 1 || [llength $pins] <= 1} {
        return [list $pins]
    }
    set points [lmap pin $pins {iterm_centre $pin}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lmap entry [lsort -real -index 1 [lmap pin $pins point $points {list $pin [lindex $point $axis]}]] {lindex $entry 0}]
    set half [expr {[llength $ordered] / 2}]
    concat [split_groups [lrange $ordered 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
        [split_groups [lrange $ordered $half end] [expr {$parts / 2}]]
}

# instance name without the escapes of its bus indices
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Place the regional core reset stages at the middle of their loads, kept inside their regions,
# so that recovery and removal paths stay local in each region.
set reset_regions {elbow east north}
for {set index 0} {$index < 3} {incr index} {
    set stage ""
    foreach inst [$block getInsts] {
        if {[string match "u_clock_reset.region_ready\\\[$index\\\]*" [plain_name $inst]]} {
            set stage $inst
        }
    }
    if {$stage eq ""} {
        error "clock trees: no reset stage u_clock_reset.region_ready\[$index\]"
    }
    set region [lindex $reset_regions $index]

    # Collect the reset pins behind the stage, through its test-mode gate and buffers.
    set points {}
    set movable [list $stage]
    set pending [list [[$stage findITerm Q] getNet]]
    set depth 0
    while {[llength $pending] && $depth < 12} {
        set next_nets {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "RESET_B"} {
                    lappend points [inst_centre $inst]
                } elseif {[regexp {^sg13g2_(buf|inv|or2|nor2|and2|nand2)} $master]} {
                    if {$depth == 0} {
                        lappend movable $inst
                    }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next_nets [$out getNet]
                        }
                    }
                }
            }
        }
        set pending $next_nets
        incr depth
    }
    if {![llength $points]} {
        error "clock trees: [$stage getName] reaches no reset pin"
    }
    lassign [centroid $points] x y
    lassign [dict get $regions $region] x0 y0 x1 y1
    set x [clamp $x $x0 $x1]
    set y [clamp $y $y0 $y1]
    foreach inst $movable {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    puts [format "clock trees: reset stage %s and %d gates to the %s at (%.0f, %.0f) um, %d reset pins" \
        [$stage getName] [expr {[llength $movable] - 1}] $region $x $y [llength $points]]
}

# read-data registers of each ring SRAM, {macro antenna bank clock pins}
set rings {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    if {![regexp {g_ring\\?\[(\d+)\\?\]\.u_bank_(a|b)} [$inst getName] -> bank antenna]} {
        continue
    }
    set registers {}
    set moved 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_net [$iterm getNet]

        # Follow the buffers and inverter pairs that repair put on the read data.
        set loads [$pin_net getITerms]
        set inverted [lrepeat [llength $loads] 0]
        set buffers {}
        for {set index 0} {$index < [llength $loads]} {incr index} {
            set load [lindex $loads $index]
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            set flip [string match sg13g2_inv_* $master]
            if {[$load isInputSignal] && ($flip || [string match sg13g2_buf_* $master])} {
                lappend buffers $cell
                set next [[[$cell findITerm [expr {$flip ? "Y" : "X"}]] getNet] getITerms]
                lappend loads {*}$next
                lappend inverted {*}[lrepeat [llength $next] [expr {[lindex $inverted $index] ^ $flip}]]
            }
        }
        foreach load $loads parity $inverted {
            set flop [$load getInst]
            if {![string match "u_arbiter_$antenna.bank_data*" [plain_name $flop]] || [[$load getMTerm] getName] ne "D"} {
                continue
            }
            if {$parity} {
                error "clock trees: [$flop getName] takes [[$iterm getMTerm] getName] inverted"
            }
            lappend registers [$flop findITerm CLK]

            # Move a register that placement left far from its pin to the channel beside the
            # pin, and feed it straight from the pin, because the read path has no time for wire.
            lassign [iterm_centre $iterm] pin_x pin_y
            lassign [inst_centre $flop] flop_x flop_y
            if {[distance [list $pin_x $pin_y] [list $flop_x $flop_y]] > 40.0} {
                set side [expr {[$inst getOrient] eq "MX" ? 4.0 : -4.0}]
                $flop setLocation [expr {round($pin_x * $dbu)}] [expr {round(($pin_y + $side) * $dbu)}]
                $flop setPlacementStatus PLACED
                $load disconnect
                $load connect $pin_net
                incr moved
            }
        }

        # Take out buffers that now drive nothing.
        foreach cell [lreverse $buffers] {
            set out [[lindex [lmap term [$cell getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
            if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $out
            }
        }
    }
    if {[llength $registers] != 32} {
        error "clock trees: [$inst getName] reads into [llength $registers] registers, not 32"
    }
    if {$moved} {
        puts "clock trees: $moved read-data registers of [$inst getName] moved beside its pins"
    }
    lappend rings [list $inst $antenna $bank [concat [list [$inst findITerm B_CLK]] $registers]]
}

# Move each bank clock gate to the middle of its registers. Placement puts a gate beside the
# logic of its enable, up to 300 um from registers that sit beside their data, and the gated
# tree then needs a chain of repeaters that makes it the latest tree of its clock.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*gcp* [[$inst getMaster] getName]] || [string match "g_lane*u_clock_gate*" [plain_name $inst]]} {
        continue
    }
    set points {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [iterm_centre $iterm]
        }
    }
    if {![llength $points]} {
        continue
    }
    set middle [centroid $points]
    if {[distance [inst_centre $inst] $middle] > 30.0} {
        $inst setLocation [expr {round([lindex $middle 0] * $dbu)}] [expr {round([lindex $middle 1] * $dbu)}]
        $inst setPlacementStatus PLACED
        incr gates_moved
    }
}
puts "clock trees: $gates_moved bank clock gates moved to the middle of their registers"

# clk_core sinks by region
set port_net [[$block findBTerm clk_core] getNet]
set sinks {elbow {} east {} north {}}
set gate_sinks {elbow {} east {} north {}}
set gate_pins {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [iterm_centre $iterm] x y
    if {[string match sg13g2_*gcp* [[[$iterm getInst] getMaster] getName]]} {
        if {[string match "g_lane*u_clock_gate*" [plain_name [$iterm getInst]]]} {
            lappend gate_pins $iterm
        } else {
            dict lappend gate_sinks [region_of $x $y] $iterm
        }
        continue
    }
    dict lappend sinks [region_of $x $y] $iterm
}
dict for {region members} $sinks {
    puts "clock trees: [llength $members] clk_core sinks and [llength [dict get $gate_sinks $region]] bank gates in the $region"
}

# tap nets, one a region
foreach region {elbow east north} {
    set tap($region) [odb::dbNet_create $block "clk_core_$region"]
    $tap($region) setSigType CLOCK
    foreach iterm [dict get $sinks $region] {
        $iterm disconnect
        $iterm connect $tap($region)
    }
}

# Hang each ring SRAM's clock pin and its 32 read-data registers on shared leaf buffers under a
# local driver, because the read path leaves only about 1 ns for wire and skew.
set leaf_master [$db findMaster sg13g2_buf_8]
foreach ring $rings {
    lassign $ring inst antenna bank pins
    set points [lmap pin $pins {iterm_centre $pin}]
    lassign [iterm_centre [lindex $pins 0]] pin_x pin_y
    set region [region_of $pin_x $pin_y]
    set driver_net [odb::dbNet_create $block "clk_core_sram_${antenna}${bank}"]
    $driver_net setSigType CLOCK
    clock_buffer $leaf_master "clk_core_sram_${antenna}${bank}_driver" [centroid $points] $tap($region) $driver_net

    # leaves of seven or six pins, grouped along x
    set ordered [lsort -real -index 1 [lmap pin $pins point $points {list $pin [lindex $point 0]}]]
    set leaves 5
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set group [lrange $ordered [expr {($leaf * [llength $ordered]) / $leaves}] [expr {(($leaf + 1) * [llength $ordered]) / $leaves - 1}]]
        set leaf_net [odb::dbNet_create $block "clk_core_sram_${antenna}${bank}_leaf$leaf"]
        $leaf_net setSigType CLOCK
        foreach entry $group {
            set pin [lindex $entry 0]
            $pin disconnect
            $pin connect $leaf_net
        }
        clock_buffer $leaf_master "clk_core_sram_${antenna}${bank}_leaf${leaf}_buffer" \
            [centroid [lmap entry $group {iterm_centre [lindex $entry 0]}]] $driver_net $leaf_net
    }
}
puts "clock trees: [llength $rings] SRAMs on their own leaf buffers"

# tap points at the middle of each region's sinks
foreach region {elbow east north} {
    set members [$tap($region) getITerms]
    set tap_point($region) [centroid [lmap iterm $members {iterm_centre $iterm}]]
    lassign [dict get $regions $region] x0 y0 x1 y1
    set tap_point($region) [list [clamp [lindex $tap_point($region) 0] $x0 $x1] [clamp [lindex $tap_point($region) 1] $y0 $y1]]
}

# Trunk from the west pin to the elbow's tap point, then one branch a region. Every branch has
# the same number of repeaters, so that the regions come out level before their own trees.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_point [list [expr {$core_x0 + 2.0}] [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
clock_buffer $::trunk_master clk_core_root_buffer $pin_point $port_net $root_net
set trunk_stages [expr {max(1, int(ceil([distance $pin_point $tap_point(elbow)] / $::trunk_step)))}]
set split [repeater_chain clk_core_trunk $root_net $pin_point $tap_point(elbow) $trunk_stages]
# The gate feed buffers take drive 8, because each loads a trunk net that already drives a
# repeater of drive 16 and the smaller input keeps that net's edge within the limit.
set feed_master [$db findMaster sg13g2_buf_8]
set branch_stages 1
foreach region {east north} {
    set branch_stages [expr {max($branch_stages, int(ceil([distance $tap_point(elbow) $tap_point($region)] / $::trunk_step)))}]
}
foreach region {elbow east north} {
    set end [repeater_chain clk_core_branch_$region $split $tap_point(elbow) $tap_point($region) $branch_stages]
    foreach iterm [$tap($region) getITerms] {
        $iterm disconnect
        $iterm connect $end
    }
    odb::dbNet_destroy $tap($region)
    $end rename "clk_core_$region"
    set tap($region) $end
    puts [format "clock trees: clk_core %s tap at (%.0f, %.0f) um, %d + %d repeaters" \
        $region {*}$tap_point($region) $trunk_stages $branch_stages]

    # Feed the region's bank gates from the input of the branch's last repeater, by a tree of
    # their own, so that the gate level takes the place of levels of the register tree.
    set members [dict get $gate_sinks $region]
    if {![llength $members]} {
        continue
    }
    set last_repeater [$block findInst "clk_core_branch_${region}_buffer_$branch_stages"]
    set feed_input [[$last_repeater findITerm A] getNet]
    set feed [odb::dbNet_create $block "clk_core_${region}_gates"]
    $feed setSigType CLOCK
    clock_buffer $feed_master "clk_core_${region}_gate_feed_buffer" $tap_point($region) $feed_input $feed

    # Drive the gates by groups of up to eight neighbours, one buffer a group. The tree builder
    # gave these few, scattered sinks a chain of up to 13 small buffers, which made the gated
    # trees the latest of the clock.
    set fan [odb::dbNet_create $block "clk_core_${region}_gates_fan"]
    $fan setSigType CLOCK
    clock_buffer $::trunk_master "clk_core_${region}_gate_fan_buffer" $tap_point($region) $feed $fan
    set parts 1
    while {$parts * 8 < [llength $members]} {
        set parts [expr {$parts * 2}]
    }
    if {$parts > 8} {
        error "clock trees: [llength $members] bank gates in the $region, more than 64"
    }
    set groups [split_groups $members $parts]

    # Give each half of the groups a buffer of its own from eight groups on, because one net
    # across the elbow to eight buffers had a 154 ps edge at the slow corner.
    set halves [expr {[llength $groups] > 4 ? 2 : 1}]
    set group_index 0
    for {set half 0} {$half < $halves} {incr half} {
        set half_groups [lrange $groups [expr {$half * [llength $groups] / $halves}] [expr {($half + 1) * [llength $groups] / $halves - 1}]]
        set half_net $fan
        if {$halves > 1} {
            set half_net [odb::dbNet_create $block "clk_core_${region}_gates_half$half"]
            $half_net setSigType CLOCK
            set half_point [centroid [lmap group $half_groups {centroid [lmap iterm $group {iterm_centre $iterm}]}]]
            clock_buffer $::trunk_master "clk_core_${region}_gate_half_buffer$half" $half_point $fan $half_net
        }
        foreach group $half_groups {
            set group_net [odb::dbNet_create $block "clk_core_${region}_gates_group$group_index"]
            $group_net setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $group_net
            }
            clock_buffer $feed_master "clk_core_${region}_gate_group_buffer$group_index" \
                [centroid [lmap iterm $group {iterm_centre $iterm}]] $half_net $group_net
            incr group_index
        }
    }
    puts "clock trees: [llength $members] bank gates of the $region in [llength $groups] groups on clk_core_${region}_gates"
}

# Feed each lane's clock gate from the split by a buffer of its own, because the gated trees
# are the deepest and would come out late behind a regional tree.
set feeds 0
foreach pin $gate_pins {
    set feed [odb::dbNet_create $block "clk_core_gate_feed_$feeds"]
    $feed setSigType CLOCK
    $pin disconnect
    $pin connect $feed
    clock_buffer $::trunk_master "clk_core_gate_feed_buffer_$feeds" [iterm_centre $pin] $split $feed
    incr feeds
}
puts "clock trees: $feeds lane clock gates fed from the split"

# Split hclk at its pin into the register tree and a tree of the bank gates, for the same reason.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_trees hclk
set hclk_gates {}
set hclk_registers {}
foreach iterm [$hclk_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[string match sg13g2_*gcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend hclk_gates $iterm
    } else {
        lappend hclk_registers $iterm
    }
}
if {[llength $hclk_gates]} {
    set pin_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
    set hclk_point [list [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$core_y0 + 2.0}]]
    set hclk_trees {}
    foreach {name members} [list hclk_registers $hclk_registers hclk_gates $hclk_gates] {
        set tree_net [odb::dbNet_create $block $name]
        $tree_net setSigType CLOCK
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $tree_net
        }
        clock_buffer $::trunk_master "${name}_root_buffer" $hclk_point $hclk_net $tree_net
        lappend hclk_trees $name
    }
    puts "clock trees: hclk split at its pin into [llength $hclk_registers] sinks and [llength $hclk_gates] bank gates"
}

# Keep the trunk and the SRAM leaves as built, once they are wired.
foreach inst $::clock_buffers {
    $inst setDoNotTouch 1
}
puts "clock trees: [llength $::clock_buffers] trunk and leaf buffers kept"

# Put a buffer of drive 4 beside each clock gate and give the gated tree a plain name on its
# output. The gate cell has drive 1, and with the tree's root buffer at the middle of the lane
# its edge was 155 ps at the slow corner.
set tree_nets [list clk_core_elbow clk_core_east clk_core_north]
set gate_driver_master [$db findMaster sg13g2_buf_4]
set lanes 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match "g_lane*u_clock_gate*" [plain_name $inst]]} {
        set name "clk_core_lane_$lanes"
        incr lanes
    } else {
        set clock [expr {[string match hclk* [[[$inst findITerm CLK] getNet] getName]] ? "hclk" : "clk_core"}]
        set name "${clock}_gated_$gates"
        incr gates
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    $gate_net rename "${name}_gate_out"
    set tree_net [odb::dbNet_create $block $name]
    $tree_net setSigType CLOCK
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tree_net
        }
    }
    set driver [clock_buffer $gate_driver_master "${name}_driver" [inst_centre $inst] $gate_net $tree_net]
    $driver setDoNotTouch 1
    lappend tree_nets $name
}
puts "clock trees: $lanes lane gates and $gates bank gates with a driver beside each"

# Build the bank gates' trees first, with clusters up to 200 um across. Their registers sit
# beside their data, often hundreds of um apart, and the 60 um clusters of the register trees
# gave such a tree up to 34 buffers and 1.4 ns.
set bank_nets [lsearch -all -inline -regexp $tree_nets {_gated_\d+$}]
set tree_nets [lsearch -all -inline -not -regexp $tree_nets {_gated_\d+$}]
set cts_common [list \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -distance_between_buffers [expr {[info exists ::env(CTS_BUF_DISTANCE)] ? $::env(CTS_BUF_DISTANCE) : 150}] \
    -balance_levels \
    -repair_clock_nets \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_8 \
    {*}[expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]]
if {[llength $bank_nets]} {
    clock_tree_synthesis -clk_nets $bank_nets -sink_clustering_max_diameter 200 {*}$cts_common
    puts "clock trees: [llength $bank_nets] bank gate trees built"
}

# Trees on the regional taps, the gated clocks and the other three clocks, built to the slow
# corner with the Liberty fanout limit of 8 at the leaves. The roots are of drive 8, because the
# clock gate cell has drive 1 and a root of drive 16 slows its edge past 150 ps at typical.
# Put a buffer of drive 16 beside each sample clock's pin and build the tree below it. A pin on
# the notch wall sits in the gap beside a bank, and with the input's own drive of 4 a route round
# that bank to the tree's root gave a 337 ps edge at the slow corner.
set sample_trees {}
foreach clock {clk_smp_a clk_smp_b} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set tree_net [odb::dbNet_create $block "${clock}_tree"]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tree_net
        }
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {abs($pin_x - $keep_x0) < 1.0} {
        set pin_x [expr {$pin_x - 4.0}]
    } else {
        set pin_y [expr {$pin_y - 4.0}]
    }
    set root [clock_buffer $::trunk_master "${clock}_root_buffer" [list $pin_x $pin_y] $port_net $tree_net]
    $root setDoNotTouch 1
    lappend sample_trees "${clock}_tree"
}
puts "clock trees: sample clocks on root buffers beside their pins"
lappend tree_nets {*}$hclk_trees {*}$sample_trees
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] -sink_clustering_max_diameter 60 $cts_common]
puts "clock trees: building on [llength $tree_nets] nets"
