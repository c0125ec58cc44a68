# Traunsee-COR hand-off view check

set script [file normalize [info script]]

# Stop on a missing setting as on a failed check, so that no run ends without a verdict.
foreach name {DESIGN_NAME PROJECT_DIR PDK_ROOT RESULTS_DIR OBJECTS_DIR VIEWS_DIR VIEW_CORNER VIEW_MODE TECH_LEF SC_LEF
        ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER
        MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        puts "views check: FAILED, $name is not set"
        exit 1
    }
}
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set work [file join $::env(OBJECTS_DIR) check_views_${mode}_$corner]

# Liberty library of one mode and corner, as the views name it
proc view_library {mode corner} {
    expr {$mode eq "func" ? "$::env(DESIGN_NAME)_$corner" : "$::env(DESIGN_NAME)_${mode}_$corner"}
}

# libraries of the kit at one corner
proc corner_libraries {corner} {
    if {$corner eq "typ"} {
        set libraries [concat $::env(TYP_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    } else {
        set libraries $::env([string toupper $corner]_LIB_FILES)
    }
    lsort -unique $libraries
}

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

proc um {value} {
    format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc ns {seconds} {
    sta::time_sta_ui $seconds
}

# the views' netlist with sign-off's parasitics at one corner
proc load_netlist {corner} {
    foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    define_corners $corner
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
    read_verilog $::env(VIEWS_DIR)/$::env(DESIGN_NAME).v
    link_design $::env(DESIGN_NAME)
    read_spef [file join $::work $::env(DESIGN_NAME)_$corner.spef]
}

proc top_ports {} {
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    return $ports
}

# Measure each port of the plan with zero port delays, in ns. An input gets its setup and hold
# against the clock at its own port, and an output its late and early time after the clock edge.
# Setup is taken as the data arrival plus the register's setup less the clock's arrival at the
# register, so that the clock uncertainty stays out of both sides.
proc measure_ports {plan} {
    set found {}
    set inputs [dict get $plan inputs]
    set outputs [dict get $plan outputs]

    # inputs against their own clock
    dict for {port clock} $inputs {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    dict for {port clock} $inputs {
        foreach edge {rise fall} {
            foreach {kind side} {setup max hold min} {
                set worst ""
                foreach path [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                        -path_delay $side] {
                    if {![$path is_check]} {
                        continue
                    }
                    set arrival [$path data_arrival_time]
                    set margin [$path margin]
                    set latency [$path target_clk_delay]
                    if {$kind eq "setup"} {
                        set value [ns [expr {$arrival + $margin - $latency}]]
                    } else {
                        set value [ns [expr {$latency + $margin - $arrival}]]
                    }
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
                if {$worst ne ""} {
                    dict set found $kind "$port $edge" $worst
                }
            }
        }
    }
    dict for {port clock} $inputs {
        unset_input_delay -clock $clock [get_ports $port]
    }

    # outputs from their own clock, with the inputs unclocked
    dict for {port clock} $outputs {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
    dict for {port clock} $outputs {
        foreach edge {rise fall} {
            foreach {kind side} {late max early min} {
                set worst ""
                foreach path [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                        -path_delay $side] {
                    set value [ns [$path data_arrival_time]]
                    if {$worst eq "" || ($kind eq "late" && $value > $worst) || ($kind eq "early" && $value < $worst)} {
                        set worst $value
                    }
                }
                if {$worst ne ""} {
                    dict set found $kind "$port $edge" $worst
                }
            }
        }
    }

    # inputs straight to outputs
    set output_ports [get_ports [dict keys $outputs]]
    set limit [expr {[dict size $outputs] + 1}]
    dict for {port clock} $inputs {
        foreach {kind side} {through_late max through_early min} {
            foreach path [find_timing_paths -from [get_ports $port] -to $output_ports -unconstrained \
                    -path_delay $side -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
                dict set found $kind "$port [get_full_name [$path pin]]" [ns [$path data_arrival_time]]
            }
        }
    }
    return $found
}

# one step in a session of its own
if {[info exists ::env(CHECK_VIEWS_STEP)]} {
    set step $::env(CHECK_VIEWS_STEP)
    set result {}
    if {[catch {
        switch $step {
            layout {
                # die, notch and pins
                read_db $::env(RESULTS_DIR)/6_final.odb
                source $::env(PROJECT_DIR)/flow/outline.tcl
                set block [ord::get_db_block]
                set die [$block getDieArea]
                dict set result die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
                dict set result notch [lmap value [die_notch] {format %.3f $value}]
                set pins {}
                foreach bterm [$block getBTerms] {
                    if {[$bterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set box [$bterm getBBox]
                    dict set pins [$bterm getName] [list [$bterm getIoType] \
                        [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
                }
                dict set result pins $pins
                puts "views check: layout die [dict get $result die], notch [dict get $result notch], [dict size $pins] signal pins"
            }
            parasitics {
                # Extract the final layout as sign-off does, so that the flat block is timed on the
                # wires that it was signed off with and not on the views' own SPEF.
                set ::env(SIGNOFF_RC_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
                set ::env(SIGNOFF_RC_DEF) $::env(RESULTS_DIR)/6_final.def
                set ::env(SIGNOFF_RC_STEM) [file join $::work $::env(DESIGN_NAME)]
                set ::env(SIGNOFF_RC_CORNERS) $::env(VIEW_CORNER)
                source $::env(PROJECT_DIR)/flow/signoff_rc.tcl
                dict set result spef [file join $::work $::env(DESIGN_NAME)_$::env(VIEW_CORNER).spef]
            }
            lef {
                # technology, SRAM and block abstracts
                read_lef $::env(TECH_LEF)
                foreach lef $::env(ADDITIONAL_LEFS) {
                    read_lef $lef
                }
                read_lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
                set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
                if {$master eq "NULL"} {
                    error "no macro $::env(DESIGN_NAME) in the abstract"
                }
                dict set result macro [list [$master getType] [um [$master getWidth]] [um [$master getHeight]]]

                # pins with their shapes
                set pins {}
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set box [$mterm getBBox]
                    set box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                    dict set pins [$mterm getName] [list [$mterm getIoType] $box]
                }
                dict set result pins $pins

                # obstructions and overlap shapes
                lassign $::env(CHECK_VIEWS_NOTCH) notch_x0 notch_y0 notch_x1 notch_y1
                set layers {}
                set overlap {}
                set in_notch {}
                set outside 0
                foreach shape [$master getObstructions] {
                    set layer [[$shape getTechLayer] getName]
                    set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
                    lassign $box x0 y0 x1 y1
                    if {$layer eq "OVERLAP"} {
                        lappend overlap $box
                        continue
                    }
                    dict incr layers $layer
                    if {$x1 > $notch_x0 && $y1 > $notch_y0 && $x0 < $notch_x1 && $y0 < $notch_y1} {
                        lappend in_notch "$layer $box"
                    }
                    if {$x0 < 0 || $y0 < 0 || $x1 > [um [$master getWidth]] || $y1 > [um [$master getHeight]]} {
                        incr outside
                    }
                }
                dict set result layers $layers
                set routing {}
                foreach layer [[ord::get_db_tech] getLayers] {
                    if {[$layer getType] eq "ROUTING"} {
                        lappend routing [$layer getName]
                    }
                }
                dict set result routing $routing
                dict set result overlap $overlap
                dict set result in_notch $in_notch
                dict set result outside $outside
                puts "views check: abstract [dict get $result macro], [dict size $pins] signal pins,\
                    obstructions $layers, [llength $overlap] overlap rectangles"
            }
            liberty {
                # the view and its abstract
                set path $::env(VIEWS_DIR)/[view_library $::env(VIEW_MODE) $::env(VIEW_CORNER)].lib
                read_lef $::env(TECH_LEF)
                read_lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
                read_liberty $path
                dict set result libraries [lmap library [get_libs *] {get_name $library}]
                dict set result cells [lmap cell [get_lib_cells */*] {get_name $cell}]
                set cell [lindex [get_lib_cells */$::env(DESIGN_NAME)] 0]
                if {$cell eq ""} {
                    error "no cell $::env(DESIGN_NAME) in $path"
                }
                regexp {nom_voltage\s*:\s*([-\d.]+)} [read_text $path] -> voltage
                dict set result voltage $voltage

                # pins and arcs
                set pins {}
                set buses {}
                set iterator [$cell liberty_port_iterator]
                while {[$iterator has_next]} {
                    set port [$iterator next]
                    if {[$port is_pwr_gnd]} {
                        continue
                    }
                    set name [get_name $port]
                    set direction [sta::liberty_port_direction $port]
                    dict set pins $name $direction
                    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
                        dict lappend buses $base $bit
                    } else {
                        dict set buses $name {}
                    }
                }
                $iterator finish
                dict set result pins $pins
                set arcs {}
                foreach arcset [$cell timing_arc_sets] {
                    lappend arcs [list [get_name [$arcset from]] [get_name [$arcset to]] [$arcset role]]
                }
                dict set result arcs $arcs
                puts "views check: Liberty library [dict get $result libraries], cells [dict get $result cells],\
                    [dict size $pins] pins, [llength $arcs] arcs, nominal $voltage V"

                # Time the view inside a wrapper that only connects its pins, as a top would.
                set declarations {}
                set connections {}
                dict for {base bits} $buses {
                    if {![llength $bits]} {
                        lappend declarations "  [dict get $pins $base] $base;"
                        lappend connections ".$base\($base\)"
                        continue
                    }
                    set bits [lsort -integer $bits]
                    if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} {
                        error "bus $base has gaps: $bits"
                    }
                    lappend declarations "  [dict get $pins ${base}\[[lindex $bits 0]\]] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
                    lappend connections ".$base\($base\)"
                }
                set wrapper [file join $::work wrapper.v]
                set lines [list "module views_top ([join [dict keys $buses] {, }]);" {*}$declarations \
                    "  $::env(DESIGN_NAME) u_block ([join $connections {, }]);" endmodule]
                write_text $wrapper "[join $lines "\n"]\n"
                read_verilog $wrapper
                link_design views_top

                # Keep the mode's derates on the view, because its delay arcs are written underated
                # for the top to derate, and its setup and hold already hold the block's derates.
                # Keep the clocks propagated too, because with an ideal clock the timer takes the
                # block's own clock tree out of every arc.
                read_sdc [file join $::work measuring.sdc]
                dict set result ports [top_ports]
                dict set result timing [measure_ports [read_text [file join $::work plan]]]
                puts "views check: Liberty view timed at [dict size [dict get $result ports]] ports"
            }
            flat {
                # netlist, parasitics and constraints
                load_netlist $::env(VIEW_CORNER)
                read_sdc [file join $::work measuring.sdc]
                dict set result ports [top_ports]
                dict set result timing [measure_ports [read_text [file join $::work plan]]]
                puts "views check: flat netlist timed at [dict size [dict get $result ports]] ports"
            }
            func - shift {
                # mode constraints as written
                load_netlist $::env(VIEW_CORNER)
                read_sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$step.sdc
                sta::with_output_to_variable report {
                    check_setup -verbose
                }
                set sections {}
                foreach line [split [string trim $report] "\n"] {
                    if {[regexp {^\s+(\S+)$} $line -> name] && [info exists heading]} {
                        dict lappend sections $heading $name
                    } elseif {[string trim $line] ne ""} {
                        set heading [string trim $line]
                        dict set sections $heading {}
                    }
                }
                dict set result sections $sections
                set listed [lsort -unique [concat {*}[dict values $sections]]]

                # Tell an input port that drives nothing from a real unconstrained endpoint,
                # because the timer lists such a port as an endpoint of its own.
                set dangling {}
                set bounded {}
                foreach name $listed {
                    set port [get_ports -quiet $name]
                    if {$port eq "" || [get_property $port direction] ne "input"} {
                        continue
                    }
                    set net [get_nets -quiet -of_objects $port]
                    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                        lappend dangling $name
                    }

                    # inputs bounded by a path delay
                    foreach path [find_timing_paths -from $port -path_delay max] {
                        if {[$path is_path_delay]} {
                            lappend bounded $name
                            break
                        }
                    }
                }
                dict set result dangling $dangling
                dict set result bounded $bounded
                puts "views check: $step constraints read, check_setup gave [dict size $sections] warnings"
            }
            default {
                error "unknown step $step"
            }
        }
    } message]} {
        puts "views check: step $step stopped: $message"
        exit 1
    }
    write_text [file join $work $step.result] $result
    exit 0
}

set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "views check: FAIL $text"
}

proc finish {} {
    puts ""
    if {[llength $::failures]} {
        set count [llength $::failures]
        puts "views check: FAILED at the $::corner corner in $::mode mode with $count [expr {$count == 1 ? "fault" : "faults"}],\
            first: [lindex $::failures 0]"
        exit 1
    }
    puts "views check: passed"
    exit 0
}

puts "views check: $design views in $views at the $corner corner in $mode mode"
if {$corner ni {slow typ fast}} {
    fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
if {[llength $failures]} {
    finish
}

# input files
set view_files [list $views/$design.lef $views/[view_library $mode $corner].lib $views/$design.v \
    $views/${design}_func.sdc $views/${design}_shift.sdc]
set layout_files [list $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.v]
set kit_files [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS) [corner_libraries $corner]]
foreach path [concat $view_files $layout_files $kit_files] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}
if {[llength $failures]} {
    finish
}
file delete -force $work
file mkdir $work

# Compare the netlist with the layout's, because the views copy it unchanged and a set from two
# layouts would pass every timing comparison below.
proc same_content {first second} {
    if {[file size $first] != [file size $second]} {
        return 0
    }
    set one [open $first rb]
    set two [open $second rb]
    set same 1
    while {$same && ![eof $one]} {
        set same [expr {[read $one 1048576] eq [read $two 1048576]}]
    }
    close $one
    close $two
    return $same
}
if {[same_content $views/$design.v $::env(RESULTS_DIR)/6_final.v]} {
    puts "views check: $design.v is the layout's 6_final.v"
} else {
    fail "$design.v differs from the layout's 6_final.v\
        ([file size $views/$design.v] against [file size $::env(RESULTS_DIR)/6_final.v] bytes)"
}

# port clocks of the mode
set port_clock {}
foreach line [split [read_text $views/${design}_$mode.sdc] "\n"] {
    if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} \
            $line -> direction clock port]} {
        if {[dict exists $port_clock $port] && [lindex [dict get $port_clock $port] 1] ne $clock} {
            fail "$port has delays on [lindex [dict get $port_clock $port] 1] and on $clock"
        }
        dict set port_clock $port [list $direction $clock]
    }
}

# compared port groups, by bus or by single bit
set groups {
    ahb_in    {AHB inputs}   input  {hclk {hsel haddr htrans hwrite hsize hburst hprot hwdata hready}}
    ahb_out   {AHB outputs}  output {hclk {hreadyout hresp hrdata}}
    samples_a {samples A}    input  {clk_smp_a {smp_a_data smp_a_valid}}
    samples_b {samples B}    input  {clk_smp_b {smp_b_data smp_b_valid}}
    side_in   {sideband in}  input  {clk_core {core_epoch core_stop_req}}
    side_out  {sideband out} output {clk_core {core_stop_ack} hclk {irq}}
    scan_in   {scan inputs}  input  {clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
                                     hclk {scan_in[5]} clk_smp_a {scan_in[6]} clk_smp_b {scan_in[7]}}
    scan_out  {scan outputs} output {clk_core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
                                     hclk {scan_out[5]} clk_smp_a {scan_out[6]} clk_smp_b {scan_out[7]}}
}
set port_group {}
set plan {inputs {} outputs {}}
set covered {}
dict for {port entry} $port_clock {
    lassign $entry direction clock
    regsub {\[\d+\]$} $port {} base
    foreach {group label group_direction clocks} $groups {
        dict for {group_clock names} $clocks {
            if {$port in $names} {
                set name $port
            } elseif {$base in $names} {
                set name $base
            } else {
                continue
            }
            dict set covered "$group $name" 1
            if {$direction ne $group_direction} {
                fail "$port has an $direction delay, but is an $group_direction of the $label"
            } elseif {$clock ne $group_clock} {
                fail "$port is timed on $clock, but the $label list it on $group_clock"
            } else {
                dict set port_group $port $group
                dict set plan ${direction}s $port $clock
            }
        }
    }
}
foreach {group label direction clocks} $groups {
    foreach name [concat {*}[dict values $clocks]] {
        if {![dict exists $covered "$group $name"]} {
            fail "the $mode constraints time no port $name of the $label"
        }
    }
}
write_text [file join $work plan] $plan

# Write the view's constraints without the port delays and the board drivers, because the
# timing model was written without the drivers and both sides time each port on its own. Leave
# out the design name too, because the wrapper of the Liberty view has a top of its own, and
# exceptions between the block's own cells, which the timing model cannot name and no port path
# crosses.
set kept {}
set command ""
foreach line [split [read_text $views/${design}_$mode.sdc] "\n"] {
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    set internal [expr {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $command] &&
        [regexp {\mget_(cells|pins)\M} $command]}]
    if {!$internal && ![regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|current_design)\M} $command]} {
        append kept $command
    }
    set command ""
}
write_text [file join $work measuring.sdc] $kept
puts "views check: [dict size [dict get $plan inputs]] inputs and [dict size [dict get $plan outputs]] outputs to compare"

# Run a step in a session of its own and pass its output on. Fail it on any message that is not
# expected, on a missing result and after the time limit in seconds. The parasitics step runs in
# OpenROAD, which sign-off extracts with.
set expected {}
set step_limit 900
proc run_step {step} {
    set log [file join $::work $step.log]
    set ::env(CHECK_VIEWS_STEP) $step
    set executable [expr {$step eq "parasitics" ? "openroad" : [info nameofexecutable]}]
    puts "views check: step $step"
    set status [catch {
        exec timeout $::step_limit $executable -exit -no_init -no_splash \
            -threads [sta::thread_count] $::script >& $log
    } message options]
    unset ::env(CHECK_VIEWS_STEP)
    if {[file exists $log]} {
        foreach line [split [string trimright [read_text $log]] "\n"] {
            if {[regexp {\[(WARNING|ERROR) ([A-Z]+-\d+)\]} $line -> level code]} {
                # Pass the parasitics' notes on antenna diodes, because the netlist leaves them out.
                if {$code in {STA-1647 STA-1654} && [regexp {no (pin|node) ANTENNA_\d+:} $line]} {
                    dict incr ::expected "$step $code"
                    continue
                }
                fail "step $step: $line"
            } elseif {[regexp {^(Error|Warning)\M} $line]} {
                fail "step $step: $line"
            }
            puts $line
        }
    }
    if {$status} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
            fail "step $step ran past its limit of $::step_limit s"
        } elseif {[lindex $code 0] eq "CHILDSTATUS"} {
            fail "step $step ended with exit status [lindex $code 2]"
        } else {
            fail "step $step could not run: $message"
        }
    }
    set path [file join $::work $step.result]
    if {![file exists $path]} {
        fail "step $step gave no result"
        return {}
    }
    read_text $path
}

set layout [run_step layout]
if {![dict size $layout]} {
    finish
}

# compare the views' parasitics with sign-off's at the corner
# Go on to the timing after a fault here, because the flat block reads the check's own
# extraction and the comparison shows what a set on other wires costs.
set parasitics [run_step parasitics]
if {![dict size $parasitics]} {
    finish
}
set view_spef $views/${design}_$corner.spef
if {![file isfile $view_spef] || [file size $view_spef] == 0} {
    fail "$view_spef is missing or empty"
} elseif {[same_content $view_spef [dict get $parasitics spef]]} {
    puts "views check: [file tail $view_spef] holds sign-off's parasitics at the $corner corner"
} else {
    fail "[file tail $view_spef] differs from sign-off's parasitics at the $corner corner\
        ([file size $view_spef] against [file size [dict get $parasitics spef]] bytes)"
}
if {[file exists $views/$design.spef]} {
    fail "$design.spef is left in the views, with parasitics that sign-off times at no corner"
}
set ::env(CHECK_VIEWS_NOTCH) [dict get $layout notch]
set lef [run_step lef]
set liberty [run_step liberty]
set flat [run_step flat]
set modes [dict create $mode [run_step $mode]]
if {![dict size $lef] || ![dict size $liberty] || ![dict size $flat]} {
    finish
}

# abstract against the layout
puts ""
lassign [dict get $layout die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $layout notch] notch_x0 notch_y0 notch_x1 notch_y1
lassign [dict get $lef macro] class width height
set die_size [format "%.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
set macro_size [format "%.3f x %.3f" $width $height]
if {$class ne "BLOCK"} {
    fail "the abstract is of class $class, not BLOCK"
}
if {$macro_size ne $die_size} {
    fail "the abstract is $macro_size um, the die $die_size um"
}
puts "views check: abstract $macro_size um, die $die_size um"

set pin_faults 0
dict for {name entry} [dict get $layout pins] {
    lassign $entry direction box
    if {![dict exists $lef pins $name]} {
        fail "pin $name of the layout is not in the abstract"
        incr pin_faults
        continue
    }
    lassign [dict get $lef pins $name] lef_direction lef_box
    if {$lef_direction ne $direction || $lef_box ne $box} {
        fail "pin $name is $lef_direction at {$lef_box} in the abstract, $direction at {$box} in the layout"
        incr pin_faults
    }
}
foreach name [dict keys [dict get $lef pins]] {
    if {![dict exists $layout pins $name]} {
        fail "pin $name of the abstract is not in the layout"
        incr pin_faults
    }
}
puts "views check: [dict size [dict get $lef pins]] abstract pins against [dict size [dict get $layout pins]]\
    layout pins, $pin_faults differ"

# routing obstructions, none in the notch
set routing [lrange [dict get $lef routing] [lsearch [dict get $lef routing] $::env(MIN_ROUTING_LAYER)] \
    [lsearch [dict get $lef routing] $::env(MAX_ROUTING_LAYER)]]
foreach layer $routing {
    if {![dict exists $lef layers $layer]} {
        fail "the abstract has no obstruction on $layer"
    }
}
if {[llength [dict get $lef in_notch]]} {
    fail "[llength [dict get $lef in_notch]] obstructions reach into the notch, first [lindex [dict get $lef in_notch] 0]"
}
if {[dict get $lef outside]} {
    fail "[dict get $lef outside] obstructions lie outside the macro"
}
puts "views check: obstructions [dict get $lef layers], none in the notch, routing layers [join $routing {, }]"

# Cover the L exactly, so that the overlap shapes lie in the die, miss the notch and add up to
# its area. Sum the area over a grid of the shapes' edges, so that shapes may overlap.
set overlap [dict get $lef overlap]
set l_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
if {![llength $overlap]} {
    fail "the abstract has no overlap shape"
} else {
    set xs [lsort -real -unique [concat {*}[lmap box $overlap {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap box $overlap {list [lindex $box 1] [lindex $box 3]}]]]
    set overlap_area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach box $overlap {
                lassign $box box_x0 box_y0 box_x1 box_y1
                if {$box_x0 <= $x0 && $x1 <= $box_x1 && $box_y0 <= $y0 && $y1 <= $box_y1} {
                    set overlap_area [expr {$overlap_area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    foreach box $overlap {
        lassign $box x0 y0 x1 y1
        if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
            fail "overlap shape {$box} leaves the die"
        }
        if {$x1 > $notch_x0 && $y1 > $notch_y0 && $x0 < $notch_x1 && $y0 < $notch_y1} {
            fail "overlap shape {$box} reaches into the notch"
        }
    }
    if {abs($overlap_area - $l_area) > 1e-3} {
        fail "the overlap shapes cover [format %.3f $overlap_area] um2, the L [format %.3f $l_area] um2"
    }
    puts "views check: overlap [llength $overlap] rectangles of [format %.3f $overlap_area] um2 on an L of\
        [format %.3f $l_area] um2, notch from $notch_x0 $notch_y0"
}

# Liberty library, cell and corner
set library_name [view_library $mode $corner]
if {[dict get $liberty libraries] ne [list $library_name]} {
    fail "the Liberty view holds the libraries [dict get $liberty libraries], not $library_name"
}
if {[dict get $liberty cells] ne [list $design]} {
    fail "the Liberty view holds the cells [dict get $liberty cells], not $design"
}
set kit_voltage ""
foreach library [corner_libraries $corner] {
    if {[string match *stdcell* [file tail $library]]} {
        set handle [open $library r]
        regexp {nom_voltage\s*:\s*([-\d.]+)} [read $handle 65536] -> kit_voltage
        close $handle
    }
}
if {$kit_voltage eq "" || abs([dict get $liberty voltage] - $kit_voltage) > 1e-6} {
    fail "the Liberty view is at [dict get $liberty voltage] V, the kit's $corner cells at $kit_voltage V"
}

# pins of every view
set directions {}
dict for {name entry} [dict get $lef pins] {
    dict set directions $name lef [string tolower [lindex $entry 0]]
}
dict for {name direction} [dict get $liberty pins] {
    dict set directions $name liberty $direction
}
dict for {name direction} [dict get $flat ports] {
    dict set directions $name netlist $direction
}
set pin_faults 0
dict for {name views_of} $directions {
    if {[dict size $views_of] != 3 || [llength [lsort -unique [dict values $views_of]]] != 1} {
        fail "pin $name is $views_of"
        incr pin_faults
    }
}
puts "views check: [dict size $directions] pins in the abstract, the Liberty view and the netlist, $pin_faults differ"

# arcs of the compared ports
# Fail on an arc that the check cannot compare, so that a view never passes with arcs left
# unchecked. Only the clock pins' own arcs and the arcs of an input bounded by a path delay
# (por_n) are left out, because no port delay times them.
set bounded [expr {[dict exists $modes $mode bounded] ? [dict get $modes $mode bounded] : {}}]
set arc_count {}
set left_out {}
foreach arc [dict get $liberty arcs] {
    lassign $arc from to role
    if {$role in {width period {min clock tree path} {max clock tree path}}} {
        dict incr left_out "clock pins"
        continue
    }
    if {$role in {setup hold}} {
        set port $to
        set related $from
        set direction inputs
    } elseif {$role eq "Reg Clk to Q"} {
        set port $to
        set related $from
        set direction outputs
    } elseif {$role eq "combinational"} {
        if {![dict exists $plan inputs $from] || ![dict exists $plan outputs $to]} {
            fail "the Liberty view has a combinational arc from $from to $to, which the $mode constraints do not time"
        }
        continue
    } else {
        fail "the Liberty view has a $role arc from $from to $to, which the check cannot compare"
        continue
    }
    if {![dict exists $plan $direction $port]} {
        if {$direction eq "inputs" && $port in $bounded} {
            dict incr left_out $port
        } else {
            fail "the Liberty view has a $role arc from $related to $port, which the $mode constraints do not time"
        }
        continue
    }
    if {$related ne [dict get $plan $direction $port]} {
        fail "the Liberty view has a $role arc from $related to $port, which is timed on\
            [dict get $plan $direction $port]"
    }
    dict lappend arc_count $port $role
}
foreach {group label direction clocks} $groups {
    set ports [dict keys [dict filter $port_group value $group]]
    set roles [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    set complete 0
    foreach port $ports {
        set found [expr {[dict exists $arc_count $port] ? [dict get $arc_count $port] : {}}]
        set present 1
        foreach role $roles {
            if {$role ni $found} {
                set present 0
            }
        }
        incr complete $present
    }
    puts "views check: Liberty arcs of the $label: $complete of [llength $ports] ports with [join $roles { and }]"
    if {!$complete} {
        fail "the Liberty view has no arc for any of the $label"
    }
}
dict for {owner count} $left_out {
    set reason [expr {$owner eq "clock pins" ? "pulse width, period and tree" : "bounded by a path delay"}]
    puts "views check: Liberty arcs not compared: $count on $owner ($reason)"
}

# Allow 20 ps or 3% of the flat figure, whichever is larger, for the interpolation in the view's
# tables.
set tolerance_ps 20.0
set tolerance_share 0.03

# table rows by port group
set view_timing [dict get $liberty timing]
set flat_timing [dict get $flat timing]
set rows {}
foreach {group label direction clocks} $groups {
    set kinds [expr {$direction eq "input" ? {setup hold} : {late early}}]
    set clock_names [expr {[dict size $clocks] > 2 ? "[dict size $clocks] clocks" : [join [dict keys $clocks] /]}]
    dict set rows $group [list $label $clock_names $kinds]
}
dict set rows through [list {input to output} - {through_late through_early}]

# view against flat figures
set worst {}
set counts {}
set missing {}
set beyond {}
foreach kind {setup hold late early through_late through_early} {
    set keys {}
    foreach timing [list $view_timing $flat_timing] {
        if {[dict exists $timing $kind]} {
            lappend keys {*}[dict keys [dict get $timing $kind]]
        }
    }
    foreach key [lsort -unique $keys] {
        if {[string match through_* $kind]} {
            set row through
        } elseif {[dict exists $port_group [lindex $key 0]]} {
            set row [dict get $port_group [lindex $key 0]]
        } else {
            continue
        }
        set in_view [dict exists $view_timing $kind $key]
        set in_flat [dict exists $flat_timing $kind $key]
        if {!$in_view || !$in_flat} {
            dict lappend missing $row [list $kind $key [expr {$in_view ? "no path in the netlist" : "no arc in the view"}]]
            continue
        }
        set view_value [dict get $view_timing $kind $key]
        set flat_value [dict get $flat_timing $kind $key]
        set difference [expr {($view_value - $flat_value) * 1000.0}]
        set limit [expr {max($tolerance_ps, $tolerance_share * abs($flat_value) * 1000.0)}]
        dict incr counts "$row $kind"
        if {abs($difference) > $limit} {
            dict lappend beyond "$row $kind" [list $key $view_value $flat_value $difference $limit]
        }
        if {![dict exists $worst "$row $kind"] || abs($difference) > abs([lindex [dict get $worst "$row $kind"] 3])} {
            dict set worst "$row $kind" [list $key $view_value $flat_value $difference $limit]
        }
    }
}

# table of the corner
puts ""
puts "views check: $corner corner, $mode mode, Liberty view against the flat netlist with sign-off's parasitics,\
    view less flat in ps, tolerance $tolerance_ps ps or [expr {round($tolerance_share * 100)}]%"
puts [format "%-16s %-16s %6s %8s %8s %8s %8s %8s  %s" Group Clock Figures Setup Hold Late Early Missing Result]
dict for {row entry} $rows {
    lassign $entry label clock kinds
    set cells {}
    set figures 0
    set result match
    foreach kind {setup hold late early} {
        set actual [expr {$row eq "through" ? "through_$kind" : $kind}]
        if {$actual ni $kinds || ![dict exists $worst "$row $actual"]} {
            lappend cells -
            continue
        }
        incr figures [dict get $counts "$row $actual"]
        lappend cells [format %+.1f [lindex [dict get $worst "$row $actual"] 3]]
        if {[dict exists $beyond "$row $actual"]} {
            set result DIFFER
        }
    }
    set lost [expr {[dict exists $missing $row] ? [llength [dict get $missing $row]] : 0}]
    if {$lost} {
        set result [expr {$result eq "match" ? "MISSING" : "DIFFER, MISSING"}]
    }
    if {!$figures && !$lost} {
        set result "nothing compared"
    }
    puts [format "%-16s %-16s %6d %8s %8s %8s %8s %8d  %s" $label $clock $figures {*}$cells $lost $result]
}
puts ""

# worst figures and faults
dict for {row entry} $rows {
    lassign $entry label clock kinds
    foreach kind $kinds {
        if {![dict exists $worst "$row $kind"]} {
            continue
        }
        lassign [dict get $worst "$row $kind"] key view_value flat_value difference limit
        puts [format "views check: %-15s %-5s worst %-26s view %7.3f ns, flat %7.3f ns, %+7.1f ps (limit %.0f ps)" \
            $label [string map {through_ {}} $kind] $key $view_value $flat_value $difference $limit]
        if {[dict exists $beyond "$row $kind"]} {
            set over [dict get $beyond "$row $kind"]
            fail "$label [string map {through_ {}} $kind]: [llength $over] of [dict get $counts "$row $kind"] figures beyond tolerance,\
                worst [lindex [dict get $worst "$row $kind"] 0]"
        }
    }
    if {[dict exists $missing $row]} {
        foreach item [dict get $missing $row] {
            lassign $item kind key reason
            fail "$label [string map {through_ {}} $kind] $key: $reason"
        }
    }
}

# ports with neither an arc nor a path
set unused {}
foreach direction {inputs outputs} {
    dict for {port clock} [dict get $plan $direction] {
        set seen 0
        foreach timing [list $view_timing $flat_timing] {
            dict for {kind figures} $timing {
                foreach key [dict keys $figures] {
                    if {[lindex $key 0] eq $port || ([string match through_* $kind] && [lindex $key 1] eq $port)} {
                        set seen 1
                    }
                }
            }
        }
        if {!$seen} {
            lappend unused $port
        }
    }
}
if {[llength $unused]} {
    puts "views check: no arc in the view and no path in the netlist: [join $unused {, }]"
}
set others {}
dict for {name direction} [dict get $flat ports] {
    if {![dict exists $port_group $name]} {
        regsub {\[\d+\]$} $name {} base
        dict incr others $base
    }
}
puts "views check: ports not compared: [join [lmap {base bits} $others {expr {$bits > 1 ? "$base ($bits bits)" : $base}}] {, }]"

# constraints of the mode
puts ""
dict for {mode result} $modes {
    if {![dict size $result]} {
        continue
    }
    dict for {heading names} [dict get $result sections] {
        if {[string match "*unconstrained endpoint*" $heading]} {
            set kept [lmap name $names {expr {$name in [dict get $result dangling] ? [continue] : $name}}]
            set reason "drive nothing"
        } elseif {[string match "*missing set_input_delay*" $heading]} {
            set kept [lmap name $names {expr {$name in [dict get $result bounded] ? [continue] : $name}}]
            set reason "are bounded by a path delay"
        } else {
            set kept $names
            set reason ""
        }
        regsub {^Warning: There (is|are) (.*)\.$} $heading {\2} finding
        if {[llength $kept] || $reason eq ""} {
            fail "$mode constraints: check_setup found $finding: [join $kept {, }]"
        } else {
            puts "views check: $mode constraints: check_setup found $finding, inputs that $reason:\
                [join $names {, }]"
        }
    }
    if {![dict size [dict get $result sections]]} {
        puts "views check: $mode constraints: check_setup clean"
    }
}

# expected messages
dict for {key count} $expected {
    puts "views check: step [lindex $key 0] gave $count expected [lindex $key 1] messages"
}

finish
