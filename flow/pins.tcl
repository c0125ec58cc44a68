# Traunsee-COR pins

source $::env(PROJECT_DIR)/flow/outline.tcl

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_notch] notch_x0 notch_y0 die_x1 die_y1
set ::pin_length 1.0
set ::pin_width 0.2

# ports of a pattern, bus bits in order
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
            continue
        }
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend names [list [regsub {\[\d+\]$} $name {}] $index $name]
    }
    if {![llength $names]} {
        error "pins: no port matches $pattern"
    }
    lmap entry [lsort -integer -index 1 [lsort -index 0 $names]] {lindex $entry 2}
}

# Spread pins evenly along one side at a fixed coordinate, on the tracks of the layer. A side
# that runs in x carries vertical pins, one in y horizontal pins.
proc spread {names layer axis fixed from to pitch} {
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < $pitch} {
        error "pins: [llength $names] pins do not fit between $from and $to"
    }
    set position [expr {$from + $step / 2}]
    foreach name $names {
        set on_track [expr {round($position / $pitch) * $pitch}]
        if {$axis eq "x"} {
            set location [list $on_track $fixed]
            set size [list $::pin_width $::pin_length]
        } else {
            set location [list $fixed $on_track]
            set size [list $::pin_length $::pin_width]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
}

# west edge: core clock, reset and sideband in the elbow, test and scan in the north arm
set sideband [concat [ports core_epoch] [ports core_stop_req] [ports clk_core] [ports por_n] [ports core_stop_ack]]
spread $sideband Metal3 y [expr {$::pin_length / 2}] $core_y0 $notch_y0 0.42
set test [concat [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]]
spread $test Metal3 y [expr {$::pin_length / 2}] $notch_y0 $core_y1 0.42
puts "pins: [llength $sideband] sideband and [llength $test] test pins on the west edge"

# south edge: AHB-Lite and interrupt between the dump buffers and the A banks
set macro_width 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_width [to_um [[$inst getMaster] getWidth]]
        break
    }
}
set south_from [expr {$core_x0 + $macro_width + 20}]
set south_to [expr {$core_x1 - $macro_width - 20}]
set inputs [concat [ports hsel] [ports haddr*] [ports htrans*] [ports hwrite] [ports hsize*] \
                   [ports hburst*] [ports hprot*] [ports hready] [ports hwdata*]]
set south [concat $inputs [ports hclk] [ports hreadyout] [ports hresp] [ports hrdata*] [ports irq]]
spread $south Metal4 x [expr {$::pin_length / 2}] $south_from $south_to 0.48
puts "pins: [llength $south] pins on the south edge"

# Keep the notch pins 0.3 um back from its edge, so that the routing blockage can start at the
# edge itself with the pins at their spacing from it, and no wire end reaches into the notch.
set notch_gap 0.3

# notch floor: antenna A, just below the notch
set data [ports smp_a_data*]
set antenna_a [concat [lrange $data 0 7] [ports clk_smp_a] [lrange $data 8 end] [ports smp_a_valid]]
spread $antenna_a Metal4 x [expr {$notch_y0 - $notch_gap - $::pin_length / 2}] $notch_x0 $die_x1 0.48
puts "pins: [llength $antenna_a] pins on the notch floor"

# notch west wall: antenna B, just west of the notch
set data [ports smp_b_data*]
set antenna_b [concat [lrange $data 0 7] [ports clk_smp_b] [lrange $data 8 end] [ports smp_b_valid]]
spread $antenna_b Metal3 y [expr {$notch_x0 - $notch_gap - $::pin_length / 2}] $notch_y0 $die_y1 0.42
puts "pins: [llength $antenna_b] pins on the notch west wall"
