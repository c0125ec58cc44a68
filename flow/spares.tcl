# Traunsee-COR spare cells

source $::env(PROJECT_DIR)/flow/outline.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_dbu $dbu
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [core_notch] notch_x0 notch_y0 notch_x1 notch_y1

# Every logic cell must lie within reach of a complete cluster, by Manhattan distance between
# centres. Sites are chosen 30 um inside the reach, or at SPARE_SITE_REACH, so that
# legalization and the cells that repair and the trees add later keep within it.
set ::spare_reach 200.0
set site_reach [expr {[info exists ::env(SPARE_SITE_REACH)] ? $::env(SPARE_SITE_REACH) : 170.0}]
set bin_size 10.0
set grid_step 20.0
set macro_margin 15.0

# cluster contents {type master count}
set ::spare_mix {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    xor2 sg13g2_xor2_1 1
    mux2 sg13g2_mux2_1 1
    inv sg13g2_inv_1 2
    buf2 sg13g2_buf_2 1
    buf8 sg13g2_buf_8 1
    tiehi sg13g2_tiehi 1
    tielo sg13g2_tielo 1
}
set ::spare_flop_master sg13g2_sdfrbpq_1
set ::spare_flops_per_domain 2
set ::spare_tie_fanout 8
set domains {clk_core hclk clk_smp_a clk_smp_b}
set domain_tags {clk_core core hclk hclk clk_smp_a smp_a clk_smp_b smp_b}

proc centre_um {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::spare_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu}]
}

# clock port behind a register's clock pin, through buffers and clock gates
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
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

set ::spare_notch [list $notch_x0 $notch_y0]
# Macros and the notch with its keep-out, as boxes {x0 y0 x1 y1} in um
set ::spare_obstacles [list [list $notch_x0 $notch_y0 $core_x1 $core_y1]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

proc obstacle_at {x y margin} {
    foreach box $::spare_obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return $box
        }
    }
    return ""
}

# Move a point that global placement left on a macro or in the notch to the nearest free
# side, where legalization will put its cell.
proc free_point {x y} {
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    for {set step 0} {$step < 8} {incr step} {
        set box [obstacle_at $x $y 5.0]
        if {$box eq ""} {
            break
        }
        lassign $box x0 y0 x1 y1
        set best ""
        foreach point [list [list [expr {$x0 - 6.0}] $y] [list [expr {$x1 + 6.0}] $y] \
                [list $x [expr {$y0 - 6.0}]] [list $x [expr {$y1 + 6.0}]]] {
            lassign $point px py
            if {$px < $core_x0 || $px > $core_x1 || $py < $core_y0 || $py > $core_y1} {
                continue
            }
            set cost [expr {([obstacle_at $px $py 5.0] ne "" ? 1e6 : 0) + abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $px $py $cost]
            }
        }
        lassign $best x y
    }
    list $x $y
}

# Collect the logic cells in bins, and the registers by clock domain.
set bins [dict create]
set registers [dict create]
foreach domain $domains {
    dict set registers $domain {}
}
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]
            || [string match *tap* [$master getName]]} {
        continue
    }
    lassign [free_point {*}[centre_um $inst]] x y
    set key [list [expr {int(($x - $core_x0) / $bin_size)}] [expr {int(($y - $core_y0) / $bin_size)}]]
    dict set bins $key [list $x $y]
    incr logic_cells
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential] && ![string match *gcp* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
        set domain [clock_domain $inst]
        if {$domain in $domains} {
            dict lappend registers $domain [list $x $y]
        }
    }
}
puts [format "spares: %d logic cells of %.0f um2 in %d bins of %.0f um" $logic_cells $logic_area [dict size $bins] $bin_size]

# candidate sites on a grid, clear of the macros and the notch
set candidates {}
for {set y [expr {$core_y0 + $grid_step / 2}]} {$y < $core_y1 - 5.0} {set y [expr {$y + $grid_step}]} {
    for {set x [expr {$core_x0 + $grid_step / 2}]} {$x < $core_x1 - 5.0} {set x [expr {$x + $grid_step}]} {
        if {[obstacle_at $x $y $macro_margin] eq ""} {
            lappend candidates [list $x $y]
        }
    }
}

# Cover the free core as well as the logic where SPARE_COVER_CORE is set, because repair can
# put a buffer on a long net where global placement left no logic.
if {[info exists ::env(SPARE_COVER_CORE)] && $::env(SPARE_COVER_CORE)} {
    foreach candidate $candidates {
        lassign $candidate x y
        dict set bins [list [expr {int(($x - $core_x0) / $bin_size)}] [expr {int(($y - $core_y0) / $bin_size)}]] $candidate
    }
    puts "spares: [dict size $bins] bins with the free core"
}

# Cover the bins greedily: take the bin farthest from every site, and put the next site at the
# candidate within reach of it that covers the most bins not yet covered.
set points [dict values $bins]
set nearest [lrepeat [llength $points] 1e9]
set sites {}
while 1 {
    set worst 0.0
    set worst_index -1
    foreach distance $nearest index [lsearch -all $nearest *] {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
    }
    if {$worst <= $site_reach} {
        break
    }
    lassign [lindex $points $worst_index] far_x far_y
    set open {}
    foreach point $points distance $nearest {
        lassign $point x y
        if {$distance > $site_reach && abs($x - $far_x) + abs($y - $far_y) <= 2 * $site_reach} {
            lappend open $point
        }
    }
    set best ""
    set best_count -1
    foreach candidate $candidates {
        lassign $candidate cx cy
        if {abs($cx - $far_x) + abs($cy - $far_y) > $site_reach} {
            continue
        }
        set count 0
        foreach point $open {
            if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $site_reach} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $candidate
            set best_count $count
        }
    }
    if {$best eq ""} {
        error "spares: no free site within $site_reach um of the logic at $far_x $far_y"
    }
    lappend sites $best
    lassign $best sx sy
    set nearest [lmap point $points distance $nearest {
        expr {min($distance, abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy))}
    }]
}
puts "spares: [llength $sites] clusters, every logic bin within [format %.0f $worst] um of one"

# Give spare flops to the fewest clusters: for each clock domain, add a pair to the cluster that
# brings the most of the domain's registers within reach, until every register has one. Flops
# far from their domain's registers would stretch its tree.
set register_margin [expr {[info exists ::env(SPARE_REGISTER_MARGIN)] ? $::env(SPARE_REGISTER_MARGIN) : 15.0}]
set flop_reach [expr {$::spare_reach - $register_margin}]
set cluster_domains [lrepeat [llength $sites] {}]
foreach domain $domains {
    set register_bins [dict create]
    foreach point [dict get $registers $domain] {
        lassign $point x y
        dict set register_bins [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] $point
    }
    set open [dict values $register_bins]
    while {[llength $open]} {
        set best -1
        set best_count 0
        foreach site $sites held $cluster_domains index [lsearch -all $sites *] {
            if {$domain in $held} {
                continue
            }
            lassign $site sx sy
            set count 0
            foreach point $open {
                if {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy) <= $flop_reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $index
                set best_count $count
            }
        }
        if {$best < 0} {
            error "spares: no cluster within $flop_reach um of [llength $open] $domain registers"
        }
        lset cluster_domains $best [concat [lindex $cluster_domains $best] $domain]
        lassign [lindex $sites $best] sx sy
        set open [lmap point $open {
            if {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy) <= $flop_reach} {
                continue
            }
            set point
        }]
    }
}

# cell at a point in um, placed for the legalizer
proc spare_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie a list of input pins to tie cells of the cluster, at most the fanout limit each.
proc tie_pins {prefix master output pins x y} {
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
        set index [llength $ties]
        set tie [spare_cell $master ${prefix}_$index $x $y]
        set net [odb::dbNet_create [ord::get_db_block] ${prefix}_${index}_net]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }
    return $ties
}

# Create the clusters. The cells start in rows of about 30 um at the site and the
# legalizer gives them their places. Gates and ties keep dont_touch, so that repair neither
# sizes nor removes them, and the flops stay free for the tree builder.
set row_height $::outline(row_height)
set counts [dict create]
set spare_area 0.0
set flop_count 0
foreach site $sites held $cluster_domains index [lsearch -all $sites *] {
    lassign $site sx sy
    set prefix [format "spare_c%03d" $index]
    set gates {}
    set x $sx
    set y [snap $sy $row_height]
    foreach {type master count} $::spare_mix {
        for {set number 0} {$number < $count} {incr number} {
            set inst [spare_cell $master ${prefix}_${type}_$number $x $y]
            lappend gates $inst
            dict incr counts $type
            set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
            if {$x > $sx + 30.0} {
                set x $sx
                set y [expr {$y + $row_height}]
            }
        }
    }
    set flops {}
    foreach domain $held {
        set tag [dict get $domain_tags $domain]
        set clock_net [[$block findBTerm $domain] getNet]
        for {set number 0} {$number < $::spare_flops_per_domain} {incr number} {
            set y [expr {$y + $row_height}]
            set flop [spare_cell $::spare_flop_master ${prefix}_flop_${tag}_$number $sx $y]
            [$flop findITerm CLK] connect $clock_net
            lappend flops $flop
            dict incr counts flop_$tag
            incr flop_count
        }
    }

    # Tie every input low but the flops' resets, which are tied high so that they stay free.
    set low_pins {}
    set high_pins {}
    foreach inst [concat $gates $flops] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    set ties [concat [tie_pins ${prefix}_tieoff_lo sg13g2_tielo L_LO $low_pins $sx [expr {$sy - $row_height}]] \
        [tie_pins ${prefix}_tieoff_hi sg13g2_tiehi L_HI $high_pins $sx [expr {$sy - $row_height}]]]
    foreach inst [concat $gates $ties] {
        $inst setDoNotTouch 1
    }
    foreach inst [concat $gates $flops $ties] {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    dict incr counts tieoff [llength $ties]
}

# summary by type
dict for {type count} $counts {
    puts [format "spares: %-10s %5d" $type $count]
}
puts [format "spares: %d clusters, %d spare flops, %.0f um2, %.2f%% of the logic area" \
    [llength $sites] $flop_count $spare_area [expr {100.0 * $spare_area / $logic_area}]]
