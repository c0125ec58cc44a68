# Traunsee-COR SRAM placement

source $::env(PROJECT_DIR)/flow/outline.tcl

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [core_notch] notch_x0 notch_y0 notch_x1 notch_y1

# find the SRAMs by their master and sort them by role
set banks_a {}
set banks_b {}
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        error "macros: [$inst getName] has the unknown master [$master getName]"
    }
    set name [$inst getName]
    if {![regexp {\[(\d+)} $name -> index]} {
        error "macros: $name has no index"
    }
    if {[string match *u_bank_a* $name]} {
        lappend banks_a [list $index $name]
    } elseif {[string match *u_bank_b* $name]} {
        lappend banks_b [list $index $name]
    } elseif {[string match *u_buffer* $name]} {
        lappend buffers [list $index $name]
    } else {
        error "macros: $name belongs to no bank or buffer"
    }
}
foreach group {banks_a banks_b buffers} count {4 4 2} {
    if {[llength [set $group]] != $count} {
        error "macros: found [llength [set $group]] instead of $count in $group"
    }
    set $group [lmap entry [lsort -integer -index 0 [set $group]] {lindex $entry 1}]
}
set master [[$block findInst [lindex $banks_a 0]] getMaster]
set width [to_um [$master getWidth]]
set height [to_um [$master getHeight]]

# rows of the core grid at or above y
proc row_above {y} {
    lassign [core_box] core_x0 core_y0
    set row $::outline(row_height)
    expr {$core_y0 + ceil(($y - $core_y0) / $row - 1e-6) * $row}
}

# Place a facing pair from its lower edge up, the lower macro mirrored with its pins on top and
# the upper one upright, so that both pin rows face the channel between them. Both sit on the
# site and row grid of the core, and the top edge of the pair is returned. With place 0 the
# pair is only measured.
proc place_pair {lower upper x y channel {place 1}} {
    lassign [core_box] core_x0 core_y0
    set height [to_um [[[[ord::get_db_block] findInst $lower] getMaster] getHeight]]
    set x [expr {$core_x0 + floor(($x - $core_x0) / $::outline(site_width)) * $::outline(site_width)}]
    set lower_y [row_above $y]
    set upper_y [row_above [expr {$lower_y + $height + $channel}]]
    if {$place} {
        place_macro -macro_name $lower -location [list $x $lower_y] -orientation MX -exact
        place_macro -macro_name $upper -location [list $x $upper_y] -orientation R0 -exact
        puts "macros: $lower and $upper at x = $x, y = $lower_y, channel [format %.2f [expr {$upper_y - $lower_y - $height}]] um"
    }
    expr {$upper_y + $height}
}

# Widen a channel to 80 um where the stack still leaves the strip above it, else keep 60 um.
proc channel_for {room strip} {
    expr {$room - $strip >= 160 ? 80.0 : 60.0}
}

# A banks flush with the east edge, from the south edge up, below the capture strip
set elbow_height [expr {$notch_y0 - $core_y0}]
set channel [channel_for [expr {$elbow_height - 4 * $height}] 60]
set x [expr {$core_x1 - $width}]
set top [place_pair [lindex $banks_a 0] [lindex $banks_a 1] $x $core_y0 $channel]
place_pair [lindex $banks_a 2] [lindex $banks_a 3] $x $top $channel

# B banks against the notch's west wall, from the north edge down; bank B0 drops into the elbow
# below the notch floor where the north arm is too short for the whole stack
set arm_height [expr {$core_y1 - $notch_y0}]
set channel [channel_for [expr {$arm_height - 4 * $height}] 0]
set x [expr {$notch_x0 - $width}]
set middle [place_pair [lindex $banks_b 0] [lindex $banks_b 1] $x $core_y0 $channel 0]
set stack [expr {[place_pair [lindex $banks_b 2] [lindex $banks_b 3] $x $middle $channel 0] - $core_y0}]
set y [expr {[row_above [expr {$core_y1 - $stack}]] - $::outline(row_height)}]
if {$y < $notch_y0} {
    puts "macros: north arm of [format %.1f $arm_height] um is short of [format %.1f $stack], so B0 moves into the elbow"
}
set top [place_pair [lindex $banks_b 0] [lindex $banks_b 1] $x $y $channel]
set top [place_pair [lindex $banks_b 2] [lindex $banks_b 3] $x $top $channel]
if {$top > $core_y1} {
    error "macros: the B stack ends at $top, beyond the core"
}

# dump buffers in the southwest corner
place_pair [lindex $buffers 0] [lindex $buffers 1] $core_x0 $core_y0 80.0

# fix them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
