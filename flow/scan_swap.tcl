# Traunsee-COR scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# find the flops by their masters
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [string match sg13g2_dfrbpq_* [$master getName]]} {
        lappend flops $inst
    }
}
puts "scan swap: [llength $flops] flops"

# Swap each flop for its scan twin under the same name, with SCE on scan_en. Until the chains
# are stitched after the first global placement, SCD reads the flop's own Q, so that a shift
# holds every flop.
foreach flop $flops {
    set name [$flop getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    if {[dict get $nets Q] eq "NULL"} {
        dict set nets Q [odb::dbNet_create $block "${name}_q"]
    }
    odb::dbInst_destroy $flop
    set twin [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $nets Q]
}

# report what is left
set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *gcp* [$master getName]]} {
        continue
    }
    if {[$master isSequential] && [$master getName] ne "sg13g2_sdfrbpq_1"} {
        puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
        incr left
    }
}
puts "scan swap: [llength $flops] flops swapped, $left left"
