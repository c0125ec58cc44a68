# Traunsee-COR post-route ECO

source $::env(PROJECT_DIR)/flow/corner_rc.tcl
set ::eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set ::eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02}]
set ::eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "6_eco"}]
set ::eco_report $::env(REPORTS_DIR)/$::eco_name.rpt
set ::eco_block [ord::get_db_block]

proc eco_note {text} {
    puts "eco: $text"
    set handle [open $::eco_report a]
    puts $handle $text
    close $handle
}

# Extract the routed database and annotate each corner with its spread of the nominal wires.
proc eco_parasitics {label} {
    set nominal $::env(RESULTS_DIR)/${::eco_name}_${label}_nominal.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
    foreach corner {slow fast} {
        set spef $::env(RESULTS_DIR)/${::eco_name}_${label}_$corner.spef
        corner_spef $nominal $corner $spef
        read_spef -corner $corner $spef
    }
}

# worst setup and hold slack {setup hold} over both corners
proc eco_slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# master and location of every cell, to find what the repair changed
proc eco_cells {} {
    set cells [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

file delete $::eco_report
set_propagated_clock [all_clocks]
eco_parasitics before
lassign [eco_slacks] setup_before hold_before
eco_note [format "routed database: worst setup %.3f ns, worst hold %.3f ns over the slow and fast corners" \
    $setup_before $hold_before]
report_checks -path_delay max -group_path_count 1 -format end >> $::eco_report
report_checks -path_delay min -group_path_count 1 -format end >> $::eco_report

# Count the pins over their capacitance limit on the routed wires, because the repair at global
# route sees estimated wires and one long net came out 3% over at the slow corner.
set cap_before [sta::max_capacitance_violation_count]
eco_note "routed database: $cap_before pins over their capacitance limit"

set ::eco_changed 0
if {$setup_before >= $::eco_setup_margin && $hold_before >= $::eco_hold_margin && $cap_before == 0} {
    eco_note [format "nothing to repair against margins of %.3f ns (setup) and %.3f ns (hold) and no pin over its capacitance limit, database unchanged" \
        $::eco_setup_margin $::eco_hold_margin]
} else {
    set ::eco_changed 1

    # Take out the fill cells, so that repair has room next to the failing cells.
    set cells_before [eco_cells]
    remove_fillers
    set_dont_use $::env(DONT_USE_CELLS)

    # repair with the routed wires
    source $::env(PROJECT_DIR)/flow/route_global.tcl
    global_route -start_incremental
    repair_design -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::eco_setup_margin
    repair_timing -hold -hold_margin $::eco_hold_margin
    detailed_placement
    check_placement -verbose

    # Unroute every net on a new, resized or moved cell, so that the router wires it afresh.
    set cells_after [eco_cells]
    set changed {}
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
            lappend changed $name
        }
    }
    set removed 0
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name] && ![string match *FILLER* $name]
                && ![string match sg13g2_fill_* [lindex $cell 0]]} {
            incr removed
        }
    }
    set touched [dict create]
    foreach name $changed {
        foreach iterm [[$::eco_block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    eco_note "repair changed [llength $changed] cells and removed $removed, [dict size $touched] nets to route again"
    foreach name [lrange $changed 0 49] {
        eco_note "  [lindex [dict get $cells_after $name] 0] $name"
    }

    # route the touched nets
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_name}_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "eco: unrouted nets after the repair"
    }

    # fill and supplies again
    filler_placement $::env(ECO_FILL_CELLS)
    check_placement
    global_connect

    eco_parasitics after
    lassign [eco_slacks] setup_after hold_after
    eco_note [format "after the ECO: worst setup %.3f ns, worst hold %.3f ns, %d pins over their capacitance limit" \
        $setup_after $hold_after [sta::max_capacitance_violation_count]]
    report_checks -path_delay max -group_path_count 1 -format end >> $::eco_report
    report_checks -path_delay min -group_path_count 1 -format end >> $::eco_report
}
