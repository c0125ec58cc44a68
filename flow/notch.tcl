# Traunsee-COR notch

source $::env(PROJECT_DIR)/flow/outline.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [core_notch] keep_x0 keep_y0 keep_x1 keep_y1
lassign [die_notch] notch_x0 notch_y0 notch_x1 notch_y1
puts "notch: die notch ($notch_x0, $notch_y0) to ($notch_x1, $notch_y1), keep-out from ($keep_x0, $keep_y0)"

# cut the rows of the north arm at the keep-out
set keep_x [expr {round($keep_x0 * $dbu)}]
set keep_y [expr {round($keep_y0 * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $keep_y || [$box xMax] <= $keep_x} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set count [expr {($keep_x - $x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
    incr trimmed
}
puts "notch: $trimmed rows cut at x = $keep_x0"

# block placement over the notch and its keep-out
odb::dbBlockage_create $block $keep_x $keep_y \
    [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}]

# Block routing over the whole notch on every layer. The pins stand 0.3 um back from its edge.
set inset 0.0
set layers 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    odb::dbObstruction_create $block $layer \
        [expr {round(($notch_x0 + $inset) * $dbu)}] [expr {round(($notch_y0 + $inset) * $dbu)}] \
        [expr {round($notch_x1 * $dbu)}] [expr {round($notch_y1 * $dbu)}]
    incr layers
}
puts "notch: routing blocked on $layers layers"
