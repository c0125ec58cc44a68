# Traunsee-COR spare reach

# Distance in um between two points for a wire, Manhattan, or round the nearer end of a macro
# that lies across its way, because the SRAMs block Metal2 to Metal4 and a crossing needs a
# vertical layer. Set ::spare_macros to the macro boxes {x0 y0 x1 y1} first. A macro is over
# 700 um wide, so only a north-south crossing is within reach.
proc spare_distance {x1 y1 x2 y2} {
    set dy [expr {abs($y1 - $y2)}]
    set distance [expr {abs($x1 - $x2) + $dy}]
    if {$dy < 130.0} {
        return $distance
    }
    set detour 0.0
    foreach box $::spare_macros {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x1 < $bx1 && $x2 > $bx0 && $x2 < $bx1 && min($y1, $y2) < $by0 && max($y1, $y2) > $by1} {
            set around [expr {min(($x1 - $bx0) + ($x2 - $bx0), ($bx1 - $x1) + ($bx1 - $x2)) - abs($x1 - $x2)}]
            set detour [expr {max($detour, $around)}]
        }
    }
    expr {$distance + $detour}
}
