# Traunsee-COR clock tree check

set stage 6_final
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}

# slow corner alone, the stage and its constraints
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
puts "clock check: $stage at the slow corner"

set block [ord::get_db_block]
set failures {}

proc fail {text} {
    upvar #0 failures failures
    lappend failures $text
    puts "clock check: FAIL $text"
}

# insertion and skew targets in ns
set targets {clk_core {3.5 0.6} hclk {2.7 0.6} clk_smp_a {3.5 0.5} clk_smp_b {3.5 0.5}}
set sram_skew 0.15
set sram_lead {0.30 0.50}
set fanout_limit 8

proc pin_name {inst pin} {
    return "[string map {\\ ""} [$inst getName]]/$pin"
}

proc late_arrival {inst pin} {
    get_property [get_pins [pin_name $inst $pin]] arrival_max_rise
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Walk each clock from its port through buffers and gates: fanout of every net, and the
# registers that it reaches.
dict for {clock target} $targets {
    set registers {}
    set widest 0
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] || ([string match *gcp* [$master getName]] && $pin eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {![$master isBlock] && [$master isSequential] && $pin eq "CLK"} {
                lappend registers [late_arrival $inst CLK]
            }
        }
        if {$loads > $fanout_limit} {
            fail "$clock: net [$net getName] drives $loads loads"
        }
        set widest [expr {max($widest, $loads)}]
    }
    if {![llength $registers]} {
        fail "$clock reaches no register"
        continue
    }
    set registers [lsort -real $registers]
    set low [lindex $registers 0]
    set high [lindex $registers end]
    lassign $target insertion skew
    puts [format "clock check: %-9s %5d registers, arrival %.3f to %.3f ns (target %.1f), spread %.3f ns (target %.2f), fanout %d" \
        $clock [llength $registers] $low $high $insertion [expr {$high - $low}] $skew $widest]
    if {$high > $insertion} {
        fail "$clock arrives at [format %.3f $high] ns, beyond $insertion"
    }
    if {$high - $low > $skew} {
        fail "$clock spreads over [format %.3f [expr {$high - $low}]] ns, beyond $skew"
    }
}

# each ring SRAM's clock lead on its read-data registers, and their spread
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {g_ring\\?\[(\d+)\\?\]\.u_bank_(a|b)} [$inst getName] -> bank antenna]} {
        continue
    }
    set macro_arrival [late_arrival $inst B_CLK]
    set arrivals {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[string match "u_arbiter_$antenna.bank_data*" [string map {\\ ""} [$flop getName]]] && [[$load getMTerm] getName] eq "D"} {
                lappend arrivals [late_arrival $flop CLK]
            }
        }
    }
    if {[llength $arrivals] != 32} {
        fail "[$inst getName] feeds [llength $arrivals] read registers straight, not 32"
        continue
    }
    set arrivals [lsort -real $arrivals]
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set lead [expr {[tcl::mathop::+ {*}$arrivals] / 32.0 - $macro_arrival}]
    puts [format "clock check: %s clocked %.3f ns before its 32 read registers, which spread over %.3f ns" [$inst getName] $lead $spread]
    if {$spread > $sram_skew} {
        fail "[$inst getName]'s read registers spread over [format %.3f $spread] ns, beyond $sram_skew"
    }
    if {$lead < [lindex $sram_lead 0] || $lead > [lindex $sram_lead 1]} {
        fail "[$inst getName] is clocked [format %.3f $lead] ns before its read registers, outside $sram_lead ns"
    }
    incr srams
}
if {$srams != 8} {
    fail "found $srams ring SRAMs, not 8"
}

if {[llength $failures]} {
    puts "clock check: FAILED, [llength $failures] faults"
    exit 1
}
puts "clock check: passed"
