# Traunsee-COR planted spare faults

proc plant_spare_fault {plant} {
    set block [ord::get_db_block]
    puts "spare check: planting '$plant'"

    # Free the spares for the edit, because the gates and ties are dont_touch.
    set held {}
    foreach inst [$block getInsts] {
        if {[string match spare_c00* [$inst getName]] && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held [$inst getName]
        }
    }
    switch $plant {
        float {
            # an input left open
            [[$block findInst spare_c000_nand2_0] findITerm A] disconnect
        }
        output {
            # a spare output that drives another spare
            set net [odb::dbNet_create $block spare_plant_net]
            [[$block findInst spare_c000_inv_0] findITerm Y] connect $net
            set iterm [[$block findInst spare_c000_inv_1] findITerm A]
            $iterm disconnect
            $iterm connect $net
        }
        chain {
            # a spare flop's scan input taken from a design flop
            set source ""
            foreach inst [$block getInsts] {
                if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                    set source $inst
                    break
                }
            }
            set iterm [[$block findInst spare_c000_flop_core_0] findITerm SCD]
            $iterm disconnect
            $iterm connect [[$source findITerm Q] getNet]
        }
        domain {
            # a clk_core spare flop on hclk
            set iterm [[$block findInst spare_c000_flop_core_0] findITerm CLK]
            $iterm disconnect
            $iterm connect [[$block findBTerm hclk] getNet]
        }
        missing {
            # a cluster taken out
            foreach inst [$block getInsts] {
                if {[string match spare_c001_* [$inst getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
        }
        default {
            error "spare check: no plant '$plant'"
        }
    }

    # Hold the spares that are left as they were.
    foreach name $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
        }
    }
}
