# Traunsee-COR scan stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster sg13g2_buf_2]
set tree_master [$db findMaster sg13g2_buf_4]

# chains and their clocks, as the constraints time the scan ports
set chain_clocks {clk_core clk_core clk_core clk_core clk_core hclk clk_smp_a clk_smp_b}
set core_chains 5

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# centre {x y} of an instance in dbu
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order items {name x y ...} along a serpentine of horizontal bands, west to east in the lowest
# band, and give an even number of bands so that the order ends on the side where it started.
proc serpentine {items} {
    if {[llength $items] < 2} {
        return $items
    }
    set ys [lmap item $items {lindex $item 2}]
    set xs [lmap item $items {lindex $item 1}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set pitch [expr {2.0 * sqrt(double($width) * $height / [llength $items])}]
    set bands [expr {max(2, 2 * int(ceil($height / $pitch / 2.0)))}]
    set keyed {}
    foreach item $items {
        set band [expr {min($bands - 1, int(($bands * ([lindex $item 2] - $y0)) / ($height + 1)))}]
        set x [lindex $item 1]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# new buffer at a place in dbu, between two nets
proc add_buffer {master name x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# port pin centre {x y} in dbu
proc port_place {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $chain_clocks} {
        error "scan stitch: [$inst getName] is clocked from '$clock', which no chain takes"
    }
    lassign [centre $inst] x y
    dict lappend flops $clock [list [$inst getName] $x $y]
}
dict for {clock members} $flops {
    puts "scan stitch: [llength $members] flops on $clock"
}

# Split the core clock's flops into strips of equal count from south to north, so that the
# five chains are balanced and each stays in one part of the L.
set chains {}
set core [lsort -integer -index 2 [dict get $flops clk_core]]
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($chain * $count) / $core_chains}]
    set last [expr {(($chain + 1) * $count) / $core_chains - 1}]
    lappend chains [lrange $core $first $last]
}
foreach clock [lrange $chain_clocks $core_chains end] {
    lappend chains [dict get $flops $clock]
}

# Order each chain by location, with the synchronizers' first stages and the SRAM read-data
# registers at its head. A chain that ends on a first stage fails the crossing checks, and one
# that ends on a read-data register drives scan_out with the SRAM's output, which is unknown
# until the first read after reset.
set ordered {}
foreach members $chains {
    set first_stages {}
    set others {}
    foreach item $members {
        if {[string match *stage1* [lindex $item 0]] || [string match *bank_data* [lindex $item 0]]} {
            lappend first_stages $item
        } else {
            lappend others $item
        }
    }
    lappend ordered [concat [serpentine $first_stages] [serpentine $others]]
}

# stitch scan_in to SCD, Q to the next SCD, and the last Q to scan_out
set stitched 0
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
    set members [lindex $ordered $chain]
    set last_name [lindex $members end 0]
    if {[string match *stage1* $last_name] || [string match *bank_data* $last_name]} {
        error "scan stitch: chain $chain ends on $last_name, a first stage or SRAM read-data register"
    }

    # input buffer at the scan_in pin
    set in_port "scan_in\[$chain\]"
    set in_net [[$block findBTerm $in_port] getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    add_buffer $buffer_master "scan_in_buffer_$chain" {*}[port_place $in_port] $in_net $previous

    foreach item $members {
        set inst [$block findInst [lindex $item 0]]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        incr stitched
    }

    # Replace the tie cell that drives scan_out by an output buffer from the last flop.
    set out_port "scan_out\[$chain\]"
    set out_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tielo* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[string match sg13g2_buf_* $master] && [$iterm isOutputSignal]} {
            odb::dbInst_destroy $driver
        } else {
            error "scan stitch: $out_port is driven by [$driver getName] ($master), not a tie cell"
        }
    }
    add_buffer $buffer_master "scan_out_buffer_$chain" {*}[port_place $out_port] $previous $out_net

    set head [lindex $members 0]
    set tail [lindex $members end]
    puts [format "scan stitch: chain %d on %s, %d flops, from (%.0f, %.0f) to (%.0f, %.0f) um" \
        $chain [lindex $chain_clocks $chain] [llength $members] \
        [expr {[lindex $head 1] / double($dbu)}] [expr {[lindex $head 2] / double($dbu)}] \
        [expr {[lindex $tail 1] / double($dbu)}] [expr {[lindex $tail 2] / double($dbu)}]]
}

# Build the scan enable tree by location, at most eight loads a buffer, because the
# functional constraints hold scan_en constant and repair does not time it. The buffers that
# placement put on scan_en are taken out first.
set enable_net [[$block findBTerm scan_en] getNet]
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                error "scan stitch: scan_en reaches [$inst getName] ([[$inst getMaster] getName])"
            }
            lappend old_buffers $inst
            lappend pending [[$inst findITerm [expr {[[$inst getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        }
    }
}
set sinks {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    $iterm connect $enable_net
    lassign [centre $inst] x y
    lappend sinks [list $iterm $x $y]
}
foreach inst $old_buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts "scan stitch: [llength $old_buffers] placement buffers taken off scan_en"
set level 0
set buffers 0
while {[llength $sinks] > 1} {
    set parents {}
    set ordered_sinks [serpentine $sinks]
    for {set first 0} {$first < [llength $ordered_sinks]} {incr first 8} {
        set group [lrange $ordered_sinks $first [expr {$first + 7}]]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$buffers"]
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        set master [expr {$level ? $tree_master : $buffer_master}]
        set inst [add_buffer $master "scan_en_buffer_${level}_$buffers" $x $y $enable_net $net]
        lappend parents [list [$inst findITerm A] $x $y]
        incr buffers
    }
    set sinks $parents
    incr level
}
# Drive the tree's root from a buffer at the port, so that the port sees one load.
set root_net [odb::dbNet_create $block scan_en_buffered]
foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $root_net
}
add_buffer $tree_master scan_en_port_buffer {*}[port_place scan_en] $enable_net $root_net
puts "scan stitch: $stitched flops in [llength $ordered] chains, scan_en tree of [expr {$buffers + 1}] buffers in [expr {$level + 1}] levels"
