# Traunsee-COR outline

source $::env(PROJECT_DIR)/flow/outline.tcl

# Count each flop at the size of its scan twin, because the swap after the floorplan makes every
# flop one, and the utilization is held at the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[to_um [$scan_master getWidth]] * [to_um [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isSequential] && ![string match *gcp* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# the die of release 1.1 and the utilization that it gives on the L
set core_width $::outline(core_width)
set core_height $::outline(core_height)
set margin_x $::outline(margin_x)
set margin_y $::outline(margin_y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
lassign [notch_origin $die_width $die_height] notch_x notch_y
set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y)}]
set placeable [expr {$core_width * $core_height - $notch_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $placeable}]

puts "outline: $flops flops, cells [format %.0f $cell_area] um2 with scan flops, macros [format %.0f $macro_area] um2"
puts "outline: L [format %.0f $placeable] um2, [format %.1f $utilization] % used, core box $core_width x $core_height um"
puts "outline: die notch from ($notch_x, $notch_y)"

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"
