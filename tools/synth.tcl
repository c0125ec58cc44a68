# Traunsee-COR synthesis with gatesyn

# command-line words
set design design.json
set lanes 4
set out build/synth
set threads 4
set sdc constraints/func.sdc
foreach word $argv {
    if {![regexp {^(design|lanes|out|threads|sdc)=(.+)$} $word -> key value]} {
        error "unknown word $word"
    }
    set $key $value
}
file mkdir $out
puts "synthesis: $design, NUM_LANES=$lanes, $sdc, into $out"

# kit views
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_2P_256x32_c2_bm_bist

# Read the macro's Liberty last, because the first file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef

# sources in the order that design.json gives
set handle [open $design]
set text [read $handle]
close $handle
if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top]} {
    error "$design names no top"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
    error "$design lists no files"
}
set sources {}
foreach {match file} [regexp -all -inline {"([^"]+)"} $listed] {
    lappend sources [file join [file dirname $design] $file]
}
puts "synthesis: [llength $sources] sources, top $top"
read_rtl -top $top -parameter NUM_LANES=$lanes {*}$sources

# cells left out
# The platform bars both clock gates, the bus keeper and the slow flop. Flops with QN and the larger
# flops are barred too, so that every register maps to sg13g2_dfrbpq_1 and the scan swap finds one
# pin-compatible twin. Scan flops stay out until scan insertion.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf*}

# registers as written
# Keep every register, also constant and duplicate ones, so that the register-level checks of the
# RTL can pair each one with a flop of the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# clock gates as instantiated
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# build
synthesize -stages $out/stages

# netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# counts with and without buffers and ties
set all 0
set logic 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    incr all
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
        continue
    }
    incr logic
}
set summary [open $out/summary.txt w]
puts $summary "num_lanes $lanes"
puts $summary "cells $all"
puts $summary "cells_without_buffers_and_ties $logic"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
close $summary
puts "synthesis: $all cells ($logic without buffers and ties), [format %.0f $area] um2 of cells"
