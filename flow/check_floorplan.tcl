# Traunsee-COR floorplan check

source $::env(PROJECT_DIR)/flow/outline.tcl

set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
puts "floorplan check: $database"

set block [ord::get_db_block]
set failures {}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_notch] notch_x0 notch_y0 die_x1 die_y1
lassign [core_notch] keep_x0 keep_y0

proc fail {text} {
    upvar failures failures
    lappend failures $text
    puts "floorplan check: FAIL $text"
}

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {to_um $value}
}

# Count a shared edge as no overlap, within a rounding of the database grid.
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set margin 0.005
    expr {$ax0 < $bx1 - $margin && $bx0 < $ax1 - $margin && $ay0 < $by1 - $margin && $by0 < $ay1 - $margin}
}

# true if the net carries the port, through buffers and pairs of inverters only
proc from_port {net port} {
    set inverted 0
    for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {!$inverted}]
            }
        }
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "NULL"} {
            return 0
        }
        set master [[$source getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# utilization on the L
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $keep_x0) * ($core_y1 - $keep_y0)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $l_area}]
puts "floorplan check: utilization on the L [format %.1f $utilization] % of [format %.0f $l_area] um2"
if {abs($utilization - 52.0) > 3.0} {
    fail "utilization [format %.1f $utilization] % is outside 52 +/- 3 %"
}

# notch and keep-out free of cells and rows
set keep_out [list $keep_x0 $keep_y0 $die_x1 $die_y1]
set intruders 0
foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keep_out]} {
        incr intruders
        if {$intruders <= 5} {
            fail "[$inst getName] lies in the notch or its keep-out"
        }
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keep_out]} {
        fail "row [$row getName] reaches into the notch"
    }
}
puts "floorplan check: $intruders cells in the notch and its keep-out"

# blockages over the notch
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    if {[lindex $box 0] <= $keep_x0 + 0.01 && [lindex $box 1] <= $keep_y0 + 0.01} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} {
    fail "no placement blockage covers the notch and its keep-out"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [box_um [$obstruction getBBox]]
    if {[lindex $box 0] <= $notch_x0 + 0.01 && [lindex $box 1] <= $notch_y0 + 0.01 && [lindex $box 2] >= $die_x1 - 0.01} {
        lappend blocked_layers [[$obstruction getBBox] getTechLayer]
    }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && $layer ni $blocked_layers} {
        fail "routing is not blocked over the notch on [$layer getName]"
    }
}

# no straps in the notch
set notch [list [expr {$notch_x0 + 1.0}] [expr {$notch_y0 + 1.0}] $die_x1 $die_y1]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[overlaps [box_um $sbox] $notch]} {
                fail "a [$net getName] wire on [[$sbox getTechLayer] getName] crosses the notch"
                break
            }
        }
    }
}

# pin sides and layers
proc side_of {box} {
    upvar core_x0 core_x0 core_y0 core_y0 notch_x0 notch_x0 notch_y0 notch_y0
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0.01} { return west }
    if {$y0 <= 0.01} { return south }
    # The notch pins stand up to 0.3 um back from its edge, clear of the routing blockage.
    if {$y1 <= $notch_y0 + 0.01 && $y1 >= $notch_y0 - 0.31 && $x0 >= $notch_x0} { return floor }
    if {$x1 <= $notch_x0 + 0.01 && $x1 >= $notch_x0 - 0.31 && $y0 >= $notch_y0} { return wall }
    return none
}
set sides {
    west  {clk_core por_n core_* test_mode scan_*}
    south {hclk hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata* irq}
    floor {clk_smp_a smp_a_*}
    wall  {clk_smp_b smp_b_*}
}
set layers {west Metal3 south Metal4 floor Metal4 wall Metal3}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted none
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [side_of [box_um $box]]
            set layer [[$box getTechLayer] getName]
            if {$side ne $wanted} {
                fail "pin $name is on the $side side, not the $wanted side"
            } elseif {$layer ne [dict get $layers $side]} {
                fail "pin $name is on $layer, not [dict get $layers $side]"
            }
            incr pins
        }
    }
}
puts "floorplan check: $pins pins checked"

# macro places and orientations
set site $::outline(site_width)
set groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    regexp {\[(\d+)} $name -> index
    foreach role {u_bank_a u_bank_b u_buffer} {
        if {[string match *$role* $name]} {
            dict lappend groups $role [list $index $inst]
        }
    }
}
dict for {role members} $groups {
    set members [lsort -integer -index 0 $members]
    foreach {lower upper} $members {
        set lower [lindex $lower 1]
        set upper [lindex $upper 1]
        set lower_box [box_um [$lower getBBox]]
        set upper_box [box_um [$upper getBBox]]
        if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
            fail "[$lower getName] and [$upper getName] are [$lower getOrient] and [$upper getOrient], not a facing pair MX and R0"
        }
        set channel [expr {[lindex $upper_box 1] - [lindex $lower_box 3]}]
        if {$channel < 60.0 || $channel > 80.0 + $::outline(row_height)} {
            fail "[$lower getName] and [$upper getName] face a channel of [format %.2f $channel] um"
        }
        if {[$lower getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[$lower getName] is not fixed"
        }
        switch $role {
            u_bank_a {
                set edge [lindex $lower_box 2]
                set target $core_x1
                set where "the east core edge"
            }
            u_bank_b {
                set edge [lindex $lower_box 2]
                set target $keep_x0
                set where "the notch keep-out"
            }
            u_buffer {
                set edge [lindex $lower_box 0]
                set target $core_x0
                set where "the west core edge"
            }
        }
        if {abs($edge - $target) > $site} {
            fail "[$lower getName] is [format %.2f [expr {abs($edge - $target)}]] um off $where"
        }
    }
}
if {[dict size $groups] != 3} {
    fail "found the SRAM groups [dict keys $groups]"
}

# routing layers
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to Metal5"
}

# scan flops, the spare flops aside
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    incr flops
    if {![string match sg13g2_sdfrbpq_* [$master getName]]} {
        fail "[$inst getName] is a [$master getName], not a scan flop"
    } elseif {![from_port [[$inst findITerm SCE] getNet] scan_en]} {
        fail "[$inst getName] has SCE off scan_en"
    }
}
puts "floorplan check: $flops scan flops"

if {[llength $failures]} {
    puts "floorplan check: FAILED, [llength $failures] faults"
    exit 1
}
puts "floorplan check: passed"
