# Traunsee-COR functional ECO

# released database, its constraints and both corners' libraries
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_report_handle [open $::env(ECO_REPORT) w]

proc eco_note {text} {
    puts "eco: $text"
    puts $::eco_report_handle $text
    flush $::eco_report_handle
}

# master, location and orientation of every cell before the change
proc eco_fill_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set fill_before [eco_fill_count $block]
eco_note "released database: [dict size $before] cells, $fill_before of them fill"

# Record the routing, so that the router takes up the changed nets alone.
source $::env(PROJECT_DIR)/flow/route_global.tcl
global_route -start_incremental

# edits of the netlist, written by flow/eco_cones.py
set ::eco_added {}
set ::eco_removed {}
set ::eco_touched [dict create]

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco_add_cell {name master} {
    set cell [$::eco_db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    odb::dbInst_create $::eco_block $cell $name
    lappend ::eco_added $name
}

proc eco_add_net {name} {
    odb::dbNet_create $::eco_block $name
}

proc eco_connect {inst pin net} {
    set iterm [[eco_inst $inst] findITerm $pin]
    $iterm connect [eco_net $net]
    dict set ::eco_touched $net 1
}

proc eco_reconnect {inst pin net} {
    set iterm [[eco_inst $inst] findITerm $pin]
    dict set ::eco_touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [eco_net $net]
    dict set ::eco_touched $net 1
}

proc eco_remove_cell {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::eco_touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    lappend ::eco_removed $name
}

set ::eco_block $block
set ::eco_db $db
source $::env(ECO_EDITS)
eco_note "netlist edits: [llength $::eco_added] cells added, [llength $::eco_removed] removed"

# Put each new cell at the mean of the placed cells that share its nets.
proc eco_target {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} {
                continue
            }
            lassign [$peer getLocation] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place new cells that feed only new cells in a second round, beside their loads.
set pending $::eco_added
for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
    set waiting {}
    foreach name $pending {
        set inst [eco_inst $name]
        set target [eco_target $inst]
        if {$target eq {}} {
            lappend waiting $name
            continue
        }
        $inst setLocation {*}$target
        $inst setPlacementStatus PLACED
    }
    set pending $waiting
}
if {[llength $pending]} {
    error "eco: no place found for $pending"
}

# Clear fill cells around each new cell, so that legal sites are free next to it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x [expr {8 * [$db getDbuPerMicron]}]
set window_y [expr {2 * $row_height}]
set windows {}
foreach name $::eco_added {
    lassign [[eco_inst $name] getLocation] x y
    lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] \
        [expr {$x + $window_x}] [expr {$y + $window_y}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
eco_note "fill cells cleared beside the new cells: $fill_removed"

# Legalize the new cells alone: every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $::eco_added} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count what moved; a start cell must not.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master x y orient
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
        incr moved
        eco_note "  moved $name"
    }
}
eco_note "start cells moved: $moved"
foreach name $::eco_added {
    set inst [eco_inst $name]
    eco_note "  added [[$inst getMaster] getName] $name at [$inst getLocation]"
}

# Route the touched nets afresh.
set touched {}
dict for {name dummy} $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
eco_note "nets to route again: [llength $touched]"
foreach name $touched {
    eco_note "  net $name"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_functional_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "eco: unrouted nets after the functional change"
}

# Repair antennas on the new wires, then fill and supplies.
set violations [check_antennas]
eco_note "antenna violations after routing: $violations"
if {$violations > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
    eco_note "antenna violations after repair: [check_antennas]"
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# Count the cells added and removed, fill aside.
set fill_after [eco_fill_count $block]
eco_note "cells_added [llength $::eco_added]"
eco_note "cells_removed [llength $::eco_removed]"
eco_note "cells_moved $moved"
eco_note "nets_rerouted [llength $touched]"
eco_note "fill cells: $fill_removed cleared, $fill_before before and $fill_after after"

write_db $::env(ECO_OUT_DB)
close $::eco_report_handle
