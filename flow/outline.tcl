# Traunsee-COR outline geometry

# shape of the outline and the cell grid
set ::outline(aspect) 1.5
set ::outline(notch_width) 0.40
set ::outline(notch_height) 0.45
# Keep 10 um between die and core, on the site and row grid.
set ::outline(margin_x) 10.08
set ::outline(margin_y) 11.34
set ::outline(site_width) 0.48
set ::outline(row_height) 3.78
# Keep the die of release 1.1, which the chip floorplan holds. It was sized from the first
# synthesis for 52% on the L.
set ::outline(core_width) 2384.64
set ::outline(core_height) 1591.38

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Derive the notch from the die in this one way, because each hook of the flow runs in a
# session of its own and none can see where another put it.
# lower-left corner {x y} of the die notch for a die at the origin
proc notch_origin {die_width die_height} {
    set margin_x $::outline(margin_x)
    set margin_y $::outline(margin_y)
    set x [snap [expr {(1.0 - $::outline(notch_width)) * $die_width - 2 * $margin_x}] $::outline(site_width)]
    set y [snap [expr {(1.0 - $::outline(notch_height)) * $die_height - 2 * $margin_y}] $::outline(row_height)]
    list [expr {$x + 2 * $margin_x}] [expr {$y + 2 * $margin_y}]
}

# die notch {x0 y0 x1 y1} in um
proc die_notch {} {
    set die [[ord::get_db_block] getDieArea]
    set width [to_um [$die xMax]]
    set height [to_um [$die yMax]]
    concat [notch_origin $width $height] $width $height
}

# core notch {x0 y0 x1 y1} in um: the die notch with its keep-out
proc core_notch {} {
    lassign [die_notch] x0 y0 x1 y1
    list [expr {$x0 - $::outline(margin_x)}] [expr {$y0 - $::outline(margin_y)}] $x1 $y1
}

# core box {x0 y0 x1 y1} in um
proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]
}
