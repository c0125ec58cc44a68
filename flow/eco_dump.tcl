# Netlist dump for the functional ECO

# Load a netlist, or a database, named by the environment.
if {[info exists ::env(ECO_DUMP_NETLIST)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(ECO_DUMP_NETLIST)
    link_design $::env(DESIGN_NAME)
} else {
    read_db $::env(ECO_DUMP_DB)
}
set block [ord::get_db_block]

# Write one line a cell, pin and port, supplies left out.
set handle [open $::env(ECO_DUMP_OUT) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind logic
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind register
    }
    puts $handle [join [list I [$inst getName] [$master getName] $kind] \t]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $handle [join [list P [$inst getName] [$mterm getName] [$mterm getIoType] $name] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $handle [join [list B [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
close $handle
puts "eco dump: [llength [$block getInsts]] cells into $::env(ECO_DUMP_OUT)"
