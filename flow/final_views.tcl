# Traunsee-COR hand-off views

set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

# libraries of one corner
proc corner_libraries {corner} {
    if {$corner eq "typ"} {
        set libraries [concat $::env(TYP_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    } else {
        set libraries $::env([string toupper $corner]_LIB_FILES)
    }
    lsort -unique $libraries
}

# the final database with one corner's libraries and signed-off parasitics, and one mode's constraints
proc load_final {corner mode} {
    define_corners $corner
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
    read_db $::env(RESULTS_DIR)/6_final.odb
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
    read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

switch $view {
    lef {
        # Take the routing obstructions off the notch first, so that the abstract leaves it free.
        source $::env(PROJECT_DIR)/flow/outline.tcl
        read_db $::env(RESULTS_DIR)/6_final.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        lassign [die_notch] notch_x0 notch_y0
        set removed 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] >= round($notch_x0 * $dbu) && [$box yMin] >= round($notch_y0 * $dbu)} {
                odb::dbObstruction_destroy $obstruction
                incr removed
            }
        }
        write_abstract_lef $views/$design.lef
        puts "views: $views/$design.lef, $removed notch obstructions left out"

        # Give the abstract the L as an overlap polygon, so that the chip can place the notch
        # block inside the bounding box. The abstract writer draws rectangles only.
        lassign [die_notch] notch_x0 notch_y0 die_x1 die_y1
        set polygon [format "0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f" \
            $die_x1 $die_x1 $notch_y0 $notch_x0 $notch_y0 $notch_x0 $die_y1 $die_y1]
        set handle [open $views/$design.lef r]
        set text [read $handle]
        close $handle
        if {[regsub "\n  OBS\n" $text "\n  OBS\n    LAYER OVERLAP ;\n     POLYGON $polygon ;\n" text] != 1} {
            error "views: no OBS section in $views/$design.lef"
        }
        set handle [open $views/$design.lef w]
        puts -nonewline $handle $text
        close $handle
        puts "views: L outline as an overlap polygon: $polygon"
    }
    liberty {
        # One corner a session, because with several loaded the fast view gets the slow
        # clock-to-output times. The board driver is left out, because the model would count
        # it into every arc.
        set corner $::env(VIEW_CORNER)
        set mode $::env(VIEW_MODE)
        rename ::set_driving_cell ::board_driving_cell
        proc ::set_driving_cell {args} {}
        load_final $corner $mode
        rename ::set_driving_cell {}
        rename ::board_driving_cell ::set_driving_cell

        # Keep the func views under their first names, which the chip already reads, and put
        # the mode into the names of the others.
        set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
        write_timing_model -corner $corner -library_name $library $views/$library.lib
        puts "views: $views/$library.lib, $mode mode"
    }
    sdc {
        set mode $::env(VIEW_MODE)
        load_final slow $mode
        write_sdc -no_timestamp $views/${design}_$mode.sdc
        puts "views: $views/${design}_$mode.sdc"
    }
    default {
        error "views: unknown view $view"
    }
}
