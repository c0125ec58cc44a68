# Traunsee-COR release 3.2 metal-only change

# released database and its constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/spare_distance.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts "eco: $text"
    puts $::eco_report $text
    flush $::eco_report
}
set ::eco_report $report

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# the one cell that drives a net, of an expected master
proc driver_of {net pattern} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        error "eco: net [$net getName] has [llength $drivers] drivers"
    }
    set inst [lindex $drivers 0]
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] drives [$net getName] but is [[$inst getMaster] getName], not $pattern"
    }
    return $inst
}

# the input pins of a cell that a net reaches
proc pins_on {inst net} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# the pin paired with another in an AND term of an AOI or NAND cell
proc partner {pin} {
    dict get {A B B A A1 A2 A2 A1 B1 B2 B2 B1} $pin
}

# the one load of a net that is not a flip-flop
proc logic_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "eco: net [$net getName] has [llength $loads] logic loads"
    }
    return [lindex $loads 0]
}

# nets of an input port's buffer tree, through buffers and inverters of either polarity
proc port_tree {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
                set out [[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $nets
}

# Find the cut through bit 4 of the interrupt registers, whose twin bit 5 is. Every query below
# stops the run if the netlist is not shaped as expected.
set status_flop [driver_of [net_named u_ahb.irq_status\[4\]] sg13g2_sdfrbpq_*]
set enable_flop [driver_of [net_named u_ahb.irq_enable\[4\]] sg13g2_sdfrbpq_*]
set data_bit4 [port_tree hwdata\[4\]]

# write of IRQ_STATUS: the clear term of bit 4 is NAND(write, hwdata[4])
set status_next4 [pin_net $status_flop D]
set status_gate4 [driver_of $status_next4 sg13g2_a21o_*]
if {[pins_on $status_gate4 [net_named u_ahb.irq_status\[4\]]] ne "A1"} {
    error "eco: [$status_gate4 getName] does not hold IRQ_STATUS[4] on A1"
}
set clear_gate4 [driver_of [pin_net $status_gate4 A2] sg13g2_nand2_*]
set write_status {}
foreach pin {A B} {
    if {[lsearch -exact $data_bit4 [pin_net $clear_gate4 $pin]] < 0} {
        lappend write_status [pin_net $clear_gate4 $pin]
    }
}
if {[llength $write_status] != 1} {
    error "eco: [$clear_gate4 getName] does not join hwdata[4] with one write term"
}
set write_status [lindex $write_status 0]

# write of IRQ_ENABLE: bit 4's next value is NOT(AOI22(write, hwdata[4], enable, not write))
set enable_next4 [pin_net $enable_flop D]
set enable_gate4 [driver_of [pin_net [driver_of $enable_next4 sg13g2_inv_*] A] sg13g2_a22oi_*]
set write_enable {}
foreach pin {A1 A2 B1 B2} {
    if {[lsearch -exact $data_bit4 [pin_net $enable_gate4 $pin]] >= 0} {
        lappend write_enable [pin_net $enable_gate4 [partner $pin]]
    }
}
if {[llength $write_enable] != 1} {
    error "eco: [$enable_gate4 getName] does not pair hwdata[4] with one write term"
}
set write_enable [lindex $write_enable 0]

# Take the register selects of the read from the AND terms that read bit 4's next values.
set read_status_gate4 [logic_load $status_next4]
set select_status [pin_net $read_status_gate4 [partner [pins_on $read_status_gate4 $status_next4]]]
set read_enable_gate4 [logic_load $enable_next4]
set select_enable [pin_net $read_enable_gate4 [partner [pins_on $read_enable_gate4 $enable_next4]]]

# Read data bit 5 is OAI21(read enable, AOI21(..., terms), ...) as bit 4 is, and bit 4's select
# terms reach its AOI21's B1 input, so the new terms join bit 5's B1 input.
set read_terms {}
foreach bit {4 5} {
    set flop [driver_of [net_named u_ahb.read_data\[$bit\]] sg13g2_sdfrbpq_*]
    set oai [driver_of [pin_net $flop D] sg13g2_o21ai_*]
    set aoi [driver_of [pin_net $oai A2] sg13g2_a21oi_*]
    dict set read_terms $bit [list $oai $aoi [pin_net $aoi B1]]
}
lassign [dict get $read_terms 4] oai4 aoi4 terms4
lassign [dict get $read_terms 5] oai5 read_gate read_old
if {[pin_net $oai4 A1] ne [pin_net $oai5 A1]} {
    error "eco: read data bits 4 and 5 have different read enables"
}
set terms_gate4 [driver_of $terms4 sg13g2_nand*]
if {[pins_on $terms_gate4 [[$read_status_gate4 findITerm Y] getNet]] eq ""} {
    error "eco: bit 4's IRQ_STATUS term does not reach [$aoi4 getName]/B1"
}

# irq is the output buffer's copy of the OR of the enabled bits
set irq_buffer [driver_of [[$block findBTerm irq] getNet] sg13g2_buf_*]
set irq_old [pin_net $irq_buffer A]

# short event, low active: XNOR of the synchronized toggle and its last value
set event_n {}
foreach iterm [[net_named u_ahb.count_last\[1\]] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [pins_on $inst [net_named u_ahb.u_count_sync.stage2\[1\]]] ne ""} {
        if {![string match sg13g2_xnor2_* [[$inst getMaster] getName]]} {
            error "eco: the short event is [[$inst getMaster] getName], not an XNOR"
        }
        lappend event_n [[$inst findITerm Y] getNet]
    }
}
if {[llength $event_n] != 1} {
    error "eco: [llength $event_n] short event gates"
}
set event_n [lindex $event_n 0]

# hwdata[5] after its input buffer, and the register file's reset
set data_bit5 [lindex [port_tree hwdata\[5\]] 1]
driver_of $data_bit5 sg13g2_buf_*
set register_reset [pin_net $status_flop RESET_B]
if {[pin_net $enable_flop RESET_B] ne $register_reset} {
    error "eco: IRQ_STATUS[4] and IRQ_ENABLE[4] have different resets"
}

set joined [dict create \
    write_status $write_status write_enable $write_enable \
    select_status $select_status select_enable $select_enable \
    read_old $read_old irq_old $irq_old event_n $event_n \
    data_bit5 $data_bit5 register_reset $register_reset]
dict for {role net} $joined {
    note [format "cut: %-15s %s" $role [$net getName]]
}
note "cut: read data bit 5 terms enter [$read_gate getName]/B1, irq enters [$irq_buffer getName]/A"

# Centre of the cells that the new logic joins, for the choice of spares
set cut_cells [list $status_flop $enable_flop $read_gate $irq_buffer]
dict for {role net} $joined {
    lappend cut_cells [[lindex [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {set iterm} else {continue}
    }] 0] getInst]
}
set sum_x 0.0
set sum_y 0.0
foreach inst $cut_cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
}
set centre_x [expr {$sum_x / [llength $cut_cells]}]
set centre_y [expr {$sum_y / [llength $cut_cells]}]
note [format "cut: centre of %d joined cells at (%.1f, %.1f) um" [llength $cut_cells] $centre_x $centre_y]

# SRAM boxes, which wires go round
set ::spare_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# A spare is unused while each input is on a tie cell's net and each output is open.
proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL" || ![string match spare_c*_tieoff_* [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Gather the clusters, and keep those whose every spare is unused.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c[0-9]+)_(.*)$} [$inst getName] -> cluster rest] && ![string match tie* $rest]} {
        dict lappend clusters $cluster $inst
    }
}
set ranked {}
dict for {cluster cells} $clusters {
    set complete 1
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        if {![spare_unused $inst]} {
            set complete 0
        }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x / double($dbu)}]
        set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    if {!$complete} {
        note "spares: $cluster is in use and is passed over"
        continue
    }
    set x [expr {$sum_x / [llength $cells]}]
    set y [expr {$sum_y / [llength $cells]}]
    lappend ranked [list $cluster [spare_distance $centre_x $centre_y $x $y]]
}
set ranked [lsort -real -index 1 $ranked]
note "spares: [llength $ranked] complete clusters"

proc centre_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Take each cell where its wire to the points that it joins is shortest, from the clusters that
# were complete. Where a cluster has no NAND2 left, its O21AI serves as one, with A2 left on its
# tie-low net (Y = NAND(A1, B1)).
set taken {}
proc take_spare {kind points} {
    set best {}
    foreach entry $::ranked {
        set cluster [lindex $entry 0]
        set free_nand 0
        foreach inst [dict get $::clusters $cluster] {
            if {[regexp "^${cluster}_nand2_\[0-9\]+\$" [$inst getName]] && [$inst getName] ni $::taken} {
                set free_nand 1
            }
        }
        foreach inst [dict get $::clusters $cluster] {
            set name [$inst getName]
            if {$name in $::taken} {
                continue
            }
            if {![regexp "^${cluster}_${kind}_\[0-9\]+\$" $name]
                    && !($kind eq "nand2" && !$free_nand && [regexp "^${cluster}_oai21_\[0-9\]+\$" $name])} {
                continue
            }
            lassign [centre_of $inst] x y
            set wire 0.0
            foreach point $points {
                set wire [expr {$wire + [spare_distance $x $y {*}$point]}]
            }
            if {$best eq "" || $wire < [lindex $best 1] - 1e-6} {
                set best [list $inst $wire]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no unused $kind spare left"
    }
    lassign $best inst wire
    lappend ::taken [$inst getName]
    note [format "spares: %-28s %-17s %6.1f um of wire to %d points" [$inst getName] \
        [[$inst getMaster] getName] $wire [llength $points]]
    return $inst
}

# points that a cell joins: cells already placed, or drivers of nets
proc points {args} {
    lmap item $args {
        if {[string match *dbNet* $item]} {
            centre_of [driver_cell $item]
        } else {
            centre_of $item
        }
    }
}

# The pins of a NAND2, or of an O21AI that serves as one
proc nand_pin {inst pin} {
    if {[string match sg13g2_o21ai_* [[$inst getMaster] getName]]} {
        return [dict get {A A1 B B1 Y Y} $pin]
    }
    return $pin
}

set centre [list $centre_x $centre_y]
set status_cell [take_spare flop_hclk [list $centre]]
set enable_cell [take_spare flop_hclk [list $centre]]
set clear_nand [take_spare nand2 [points $write_status $data_bit5]]
set hold_nand [take_spare nand2 [points $status_cell $clear_nand]]
set next_nand [take_spare nand2 [points $hold_nand $event_n $status_cell]]
set enable_mux [take_spare mux2 [points $enable_cell $data_bit5 $write_enable]]
set read_enable_aoi [take_spare aoi21 [points $select_enable $enable_mux $read_old]]
set read_status_nand [take_spare nand2 [points $select_status $next_nand]]
set read_merge_nand [take_spare nand2 [points $read_enable_aoi $read_status_nand $read_gate]]
set irq_aoi [take_spare aoi21 [points $status_cell $enable_cell $irq_old]]
set irq_inv [take_spare inv [points $irq_aoi $irq_buffer]]

# Take the flops' reset from the leaf of the register file's reset tree nearest them that has
# room for two more pins under the fanout limit of 8. The tree is the buffers below the net of
# IRQ_STATUS[4]'s reset, from its root.
set reset_root $register_reset
while {[string match sg13g2_buf_* [[[driver_cell $reset_root] getMaster] getName]]} {
    set reset_root [pin_net [driver_cell $reset_root] A]
}
set reset_nets [list $reset_root]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    foreach iterm [[lindex $reset_nets $index] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend reset_nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
proc fanout {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
set best {}
foreach net $reset_nets {
    if {[fanout $net] > 6} {
        continue
    }
    lassign [centre_of [driver_cell $net]] x y
    set wire 0.0
    foreach point [points $status_cell $enable_cell] {
        set wire [expr {$wire + [spare_distance $x $y {*}$point]}]
    }
    if {$best eq "" || $wire < [lindex $best 1] - 1e-6} {
        set best [list $net $wire]
    }
}
if {$best eq ""} {
    error "eco: no leaf of the register reset tree has room for two pins"
}
set register_reset [lindex $best 0]
note [format "cut: register_reset  %s, %d loads, %.1f um of wire from its driver to both flops, in a tree of %d nets from %s" \
    [$register_reset getName] [fanout $register_reset] [lindex $best 1] [llength $reset_nets] [$reset_root getName]]

# Record cells and their places before the change.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Record the routing, so that the router takes up the changed nets alone.
source $::env(PROJECT_DIR)/flow/route_global.tcl
global_route -start_incremental

# Join a pin to a net. A tied input leaves its tie net, which is routed again too.
set touched [dict create]
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    if {[fanout $net] > 8} {
        error "eco: [$net getName] would drive [fanout $net] pins, over the fanout limit of 8"
    }
    note "join: [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}

# Release the spare gates, which keep dont_touch while unused.
foreach inst [list $clear_nand $hold_nand $next_nand $enable_mux $read_enable_aoi $read_status_nand \
        $read_merge_nand $irq_aoi $irq_inv] {
    $inst setDoNotTouch 0
}

# nets of the new logic
set status_q [new_net eco_short_status]
set enable_q [new_net eco_short_enable]
set clear_n [new_net eco_short_clear_n]
set hold_n [new_net eco_short_hold_n]
set status_next [new_net eco_short_status_next]
set enable_next [new_net eco_short_enable_next]
set read_enable_n [new_net eco_short_read_enable_n]
set read_status_n [new_net eco_short_read_status_n]
set read_terms5 [new_net eco_short_read_terms]
set irq_n [new_net eco_short_irq_n]
set irq_next [new_net eco_short_irq]

# IRQ_STATUS[5]: set by the event, kept unless cleared by a write of 1
join_pin $clear_nand [nand_pin $clear_nand A] $write_status
join_pin $clear_nand [nand_pin $clear_nand B] $data_bit5
join_pin $clear_nand Y $clear_n
join_pin $hold_nand [nand_pin $hold_nand A] $status_q
join_pin $hold_nand [nand_pin $hold_nand B] $clear_n
join_pin $hold_nand Y $hold_n
join_pin $next_nand [nand_pin $next_nand A] $hold_n
join_pin $next_nand [nand_pin $next_nand B] $event_n
join_pin $next_nand Y $status_next
join_pin $status_cell D $status_next
join_pin $status_cell RESET_B $register_reset
join_pin $status_cell Q $status_q

# IRQ_ENABLE[5]: loaded by a write
join_pin $enable_mux A0 $enable_q
join_pin $enable_mux A1 $data_bit5
join_pin $enable_mux S $write_enable
join_pin $enable_mux X $enable_next
join_pin $enable_cell D $enable_next
join_pin $enable_cell RESET_B $register_reset
join_pin $enable_cell Q $enable_q

# Read both next values as bit 4 does, into bit 5's read terms.
join_pin $read_enable_aoi A1 $select_enable
join_pin $read_enable_aoi A2 $enable_next
join_pin $read_enable_aoi B1 $read_old
join_pin $read_enable_aoi Y $read_enable_n
join_pin $read_status_nand [nand_pin $read_status_nand A] $select_status
join_pin $read_status_nand [nand_pin $read_status_nand B] $status_next
join_pin $read_status_nand Y $read_status_n
join_pin $read_merge_nand [nand_pin $read_merge_nand A] $read_status_n
join_pin $read_merge_nand [nand_pin $read_merge_nand B] $read_enable_n
join_pin $read_merge_nand Y $read_terms5
join_pin $read_gate B1 $read_terms5

# irq gains the enabled bit 5.
join_pin $irq_aoi A1 $status_q
join_pin $irq_aoi A2 $enable_q
join_pin $irq_aoi B1 $irq_old
join_pin $irq_aoi Y $irq_n
join_pin $irq_inv A $irq_n
join_pin $irq_inv Y $irq_next
join_pin $irq_buffer A $irq_next

# Route every touched net afresh, tie nets included.
foreach name [dict keys $touched] {
    set net [net_named $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "nets to route again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    note "  net $name"
}
global_route -end_incremental

# Cure antennas with metal bridges alone, because no cell may be added.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_short_irq_drc.rpt -bridge_antennas \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "eco: unrouted nets after the change"
}
set violations [check_antennas]
note "antenna violations after routing: $violations"
if {$violations > 0} {
    repair_antennas -jumper_only
    detailed_route -bridge_antennas -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
    note "antenna violations after bridges: $violations"
    if {$violations > 0} {
        error "eco: antenna violations left"
    }
}
global_connect

# routed length of every touched net
foreach name [lsort [dict keys $touched]] {
    set wire [[net_named $name] getWire]
    note [format "routed: %-30s %7.1f um" $name [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]]
}

# Compare every cell with its record: none may be added, removed, moved or resized.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        note "  added $name"
        incr changed
        continue
    }
    lassign [dict get $before $name] master x y orient
    lassign [$inst getLocation] nx ny
    if {[[$inst getMaster] getName] ne $master || $nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
        note "  changed $name"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    note "  cell count [dict size $before] before, [llength [$block getInsts]] after"
    incr changed
}
note "cells added, removed, moved or resized: $changed"
if {$changed} {
    error "eco: the change is not metal-only"
}

write_db $::env(ECO_OUT_DB)
close $report
