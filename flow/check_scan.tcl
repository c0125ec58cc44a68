# Traunsee-COR scan chain check

set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $database
puts "scan check: $database"

set block [ord::get_db_block]
set failures {}
set chain_clocks {clk_core clk_core clk_core clk_core clk_core hclk clk_smp_a clk_smp_b}

proc fail {text} {
    upvar #0 failures failures
    lappend failures $text
    if {[llength $failures] <= 20} {
        puts "scan check: FAIL $text"
    }
}

# single-input cells that pass a signal on, and whether they invert it
proc pass_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return inverter
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Load pins of a given name and the scan outputs behind a net, through buffers and inverters,
# each as {port NAME parity} or {pin ITERM parity}.
proc reached {net pin_name} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin_name} {
                lappend found [list pin $iterm $parity]
                continue
            }
            switch [pass_cell $inst] {
                buffer {
                    lappend pending [list [output_net $inst] $parity]
                }
                inverter {
                    lappend pending [list [output_net $inst] [expr {!$parity}]]
                }
            }
        }
    }
    return $found
}

# clock port behind a clock pin
proc clock_port {net} {
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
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
        if {[string match sg13g2_*gcp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[pass_cell $driver] ne ""} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops. The spare flops stay off the chains, so a chain that reaches one fails below.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
            continue
        }
        if {![string match sg13g2_sdfrbpq_* [$master getName]]} {
            fail "[$inst getName] is a [$master getName], not a scan flop"
            continue
        }
        dict set flops [$inst getName] 0
    }
}
puts "scan check: [dict size $flops] scan flops and $spare_flops spare flops"

# follow each chain from scan_in to scan_out
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended 0
    while {$length <= [dict size $flops]} {
        set next [reached $net SCD]
        if {[llength $next] != 1} {
            fail "chain $chain: after [expr {$last eq "" ? "scan_in" : $last}] the chain reaches [llength $next] scan inputs or ports, not one"
            break
        }
        lassign [lindex $next 0] kind target parity
        if {$parity} {
            fail "chain $chain: the path after [expr {$last eq "" ? "scan_in" : $last}] inverts"
        }
        if {$kind eq "port"} {
            if {$target eq "scan_out\[$chain\]"} {
                set ended 1
            } else {
                fail "chain $chain ends on the port $target"
            }
            break
        }
        set inst [$target getInst]
        set name [$inst getName]
        if {![dict exists $flops $name]} {
            fail "chain $chain reaches $name, which is no scan flop"
            break
        }
        if {[dict get $flops $name]} {
            fail "chain $chain reaches $name a second time"
            break
        }
        dict set flops $name [expr {$chain + 1}]
        set flop_clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$flop_clock ne $clock} {
            fail "chain $chain on $clock holds $name, clocked from $flop_clock"
        }
        set last $name
        set net [[$inst findITerm Q] getNet]
        incr length
    }
    if {$ended && [string match *stage1* [string map {\\ ""} $last]]} {
        fail "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
    puts "scan check: chain $chain on $clock, $length flops[expr {$ended ? "" : ", open"}]"
}

# every flop on exactly one chain, and the core chains balanced
set loose [llength [lsearch -all -exact [dict values $flops] 0]]
if {$loose} {
    fail "$loose scan flops are on no chain"
}
set core [lrange $lengths 0 4]
if {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core] > 1} {
    fail "the clk_core chains are [join $core {, }] flops long, not balanced"
}

# scan enable through a tree of buffers and inverter pairs, at most eight loads a net
set enable_pins 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
set widest 0
while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]

        # skip the antenna diodes that routing repair puts on the tree
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        incr loads
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$parity} {
                fail "scan_en reaches [$inst getName] inverted"
            }
            incr enable_pins
        } elseif {[pass_cell $inst] eq "buffer"} {
            lappend pending [list [output_net $inst] $parity]
        } elseif {[pass_cell $inst] eq "inverter"} {
            lappend pending [list [output_net $inst] [expr {!$parity}]]
        } else {
            fail "scan_en reaches [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    set widest [expr {max($widest, $loads)}]
}
if {$widest > 8} {
    fail "a scan_en net drives $widest loads"
}
if {$enable_pins != [dict size $flops]} {
    fail "scan_en reaches $enable_pins of [dict size $flops] scan flops through buffers"
}
puts "scan check: scan_en reaches $enable_pins flops, at most $widest loads a net"

# Time the scan ports in shift mode and see that each chain's clock launches and captures them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    foreach {direction port} [list -from "scan_in\\\[$chain\\\]" -to "scan_out\\\[$chain\\\]"] {
        with_output_to_variable path {report_checks -path_delay max $direction [get_ports $port]}
        set clocks [lsort -unique [regexp -all -inline -- {clocked by \S+?\)} $path]]
        set clocks [lmap found $clocks {string range $found 11 end-1}]
        if {$clocks ne [list $clock]} {
            fail "chain $chain: the path [string range $direction 1 end] $port is timed on '[join $clocks {, }]', not $clock"
        } else {
            puts "scan check: [string map {\\ ""} $port] timed on $clock"
        }
    }
}

if {[llength $failures]} {
    puts "scan check: FAILED, [llength $failures] faults"
    exit 1
}
puts "scan check: passed"
