# Traunsee-COR loss flag chain

# libraries of the slow corner
define_corners slow
foreach library [lsort -unique $::env(SLOW_LIB_FILES)] {
    read_liberty -corner slow $library
}

# final layout and the functional constraints with built trees
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach file [list $::env(RESULTS_DIR)/6_final.odb $rules $::env(CONSTRAINTS_SDC)] {
    if {![file exists $file]} {
        puts "loss chain: FAIL $file is missing"
        exit 1
    }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# extract with the kit's nominal rules, spread to the slow corner
source $::env(PROJECT_DIR)/flow/corner_rc.tcl
set nominal $::env(RESULTS_DIR)/6_final_loss_chain_nominal.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $nominal
set spef $::env(RESULTS_DIR)/6_final_loss_chain_slow.spef
if {[catch {corner_spef $nominal slow $spef} message]} {
    puts "loss chain: FAIL $message"
    exit 1
}
read_spef $spef
puts "loss chain: 6_final with $::env(CONSTRAINTS_SDC) at the slow corner"

set failures {}

proc fail {text} {
    upvar #0 failures failures
    lappend failures $text
    puts "loss chain: FAIL $text"
}

proc ns {seconds} {
    sta::time_sta_ui $seconds
}

# Give the one register that a name pattern matches, or an error.
proc register {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend found [list $cell $pin]
            }
        }
    }
    if {[llength $found] != 1} {
        error "$pattern matches [llength $found] registers instead of one"
    }
    return [lindex $found 0]
}

# Give the driver pins of a clock pin's tree, from its leaf buffer up to the port.
proc clock_drivers {pin} {
    set drivers {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return $drivers
        }
        lappend drivers $driver
        set inputs {}
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            error "[get_full_name $driver] passes on [llength $inputs] clock inputs"
        }
        set pin [lindex $inputs 0]
    }
}

# Give the worst-case paths from one register to a register or port, or an error.
proc chain_paths {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 10 \
        -endpoint_path_count 10]
    if {![llength $paths]} {
        error "no timed path from [get_full_name $from] to [get_full_name $to]"
    }
    return $paths
}

# core period and the specification's limit
set core_period [get_property [get_clocks clk_core] period]
set hclk_period [get_property [get_clocks hclk] period]
set limit_cycles 24
set limit [expr {$limit_cycles * $core_period}]

# Count hclk cycles as the RTL does, from the toggle's arrival at the first stage to the status
# register's edge. A metastable first sample that settles to the old value only stands for a
# sample just missed, so it adds no cycle, while the edge that loads alive_last adds one.
set cycle_steps {
    "first synchronizer stage, a metastable sample included" 1
    "second synchronizer stage" 1
    "change detected against alive_last" 1
    "four cycles without a change, into the status register" 4
}

set index 0
foreach antenna {a b} {
    puts "loss chain: antenna $antenna"
    set terms {}
    if {[catch {
        # registers of the chain
        lassign [register "u_capture_$antenna.alive*"] toggle toggle_clock
        lassign [register "u_clock_reset.g_antenna\[$index\].u_alive_sync.stage1*"] stage1 stage1_clock
        lassign [register "u_clock_reset.g_antenna\[$index\].u_alive_sync.stage2*"] stage2
        lassign [register "u_ahb.irq_status\[$index\]*"] status status_clock
        set irq [get_ports irq]
        if {[lmap clock [get_property $toggle_clock clocks] {get_full_name $clock}] ne "clk_smp_$antenna"} {
            error "[get_full_name $toggle_clock] is not clocked by clk_smp_$antenna alone"
        }

        # Require timed paths from the first stage to the second and from the second straight to
        # the status register, because the cycle count assumes the RTL's detector.
        chain_paths $stage1 $stage2
        chain_paths $stage2 $status

        # sample clock insertion
        lappend terms "clk_smp_$antenna insertion to [get_full_name $toggle_clock]" \
            [get_property $toggle_clock arrival_max_rise]

        # crossing into the first stage, with its setup
        set crossing ""
        foreach path [chain_paths $toggle $stage1] {
            set edge [expr {[$path end_transition] eq "^" ? "rise" : "fall"}]
            set value [expr {[get_property [$path pin] arrival_max_$edge] \
                - [get_property $toggle_clock arrival_max_rise] + [ns [$path margin]]}]
            if {$crossing eq "" || $value > $crossing} {
                set crossing $value
                set crossing_pin [get_full_name [$path pin]]
            }
        }
        lappend terms "alive crossing to $crossing_pin with setup" $crossing

        # hclk cycles
        foreach {step count} $cycle_steps {
            lappend terms [format "%s, %d x %.3f ns" $step $count $hclk_period] [expr {$count * $hclk_period}]
        }

        # Take the status register's clock late and the first stage's early, less the pessimism
        # of their shared tree. Use the smaller of the rise and fall spreads at the shared pin,
        # so that an inverting stage below it cannot overstate the credit.
        set stage1_drivers [lmap pin [clock_drivers $stage1_clock] {get_full_name $pin}]
        set shared ""
        foreach pin [clock_drivers $status_clock] {
            if {[get_full_name $pin] in $stage1_drivers} {
                set shared $pin
                break
            }
        }
        if {$shared eq ""} {
            error "the first stage and the status register share no hclk buffer"
        }
        set credit [expr {min([get_property $shared arrival_max_rise] - [get_property $shared arrival_min_rise], \
            [get_property $shared arrival_max_fall] - [get_property $shared arrival_min_fall])}]
        lappend terms "hclk skew, first stage to status register, less [format %.3f $credit] ns shared at [get_full_name $shared]" \
            [expr {[get_property $status_clock arrival_max_rise] - [get_property $stage1_clock arrival_min_rise] - $credit}]

        # status register to the pin
        set output ""
        foreach path [chain_paths $status $irq] {
            set value [expr {[ns [$path data_arrival_time]] - [get_property $status_clock arrival_max_rise]}]
            if {$output eq "" || $value > $output} {
                set output $value
            }
        }
        lappend terms "[get_full_name $status_clock] to irq" $output
    } message]} {
        fail "antenna $antenna: $message"
        incr index
        continue
    }

    # terms and total
    set total 0.0
    foreach {name value} $terms {
        if {![string is double -strict $value]} {
            fail "antenna $antenna: $name gave '$value'"
            set value 0.0
        }
        puts [format "loss chain:   %9.3f ns  %s" $value $name]
        set total [expr {$total + $value}]
    }
    set summary [format "antenna %s: %.3f ns, %.2f core cycles of %.3f ns, limit %d cycles (%.3f ns)" \
        $antenna $total [expr {$total / $core_period}] $core_period $limit_cycles $limit]
    if {$total > $limit} {
        fail $summary
    } else {
        puts "loss chain: $summary"
    }
    incr index
}

if {[llength $failures]} {
    puts "loss chain: FAILED, [llength $failures] faults"
    exit 1
}
puts "loss chain: passed"
