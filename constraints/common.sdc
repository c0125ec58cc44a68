# Traunsee-COR constraints, both modes

# periods and setup uncertainty (3% of the period, rounded up to 1 ps) by mode
# A faster grade keeps 0.225 ns on clk_core, because the limits hold it at that or more.
if {$mode eq "func"} {
    array set period [list clk_core $core_period hclk 20.0 clk_smp_a 15.625 clk_smp_b 15.625]
    array set setup_uncertainty {clk_core 0.225 hclk 0.6 clk_smp_a 0.469 clk_smp_b 0.469}
} else {
    array set period {clk_core 40.0 hclk 40.0 clk_smp_a 40.0 clk_smp_b 40.0}
    array set setup_uncertainty {clk_core 1.2 hclk 1.2 clk_smp_a 1.2 clk_smp_b 1.2}
}

# clocks, named as their ports
foreach clock {clk_core hclk clk_smp_a clk_smp_b} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# clock-path transition limit, derived in the plan and built to at the slow corner
set_max_transition -clock_path 0.150 [all_clocks]

# propagated clocks once the trees exist
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "func"} {
    # Hold scan shift and test mode off, because both pins are static at 0 in functional operation.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Hold test mode and scan enable on, because the tester keeps both static at 1 for the whole
    # shift and switches scan enable only between shift and capture, at a slow rate.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
foreach clock {clk_core hclk clk_smp_a clk_smp_b} {
    set outside($clock) [at_mean_arrival $clock]
}

# scan chains and their clocks
set chain_clock {clk_core clk_core clk_core clk_core clk_core hclk clk_smp_a clk_smp_b}

if {$mode eq "func"} {
    # west edge sideband
    set core_inputs [get_ports {core_epoch core_stop_req test_mode scan_en}]
    set_input_delay {*}$outside(clk_core) -max 3.0 $core_inputs
    set_input_delay {*}$outside(clk_core) -min 0.0 $core_inputs
    set_output_delay {*}$outside(clk_core) -max 3.0 [get_ports core_stop_ack]
    set_output_delay {*}$outside(clk_core) -min 0.0 [get_ports core_stop_ack]

    # scan ports on their chain clocks
    for {set chain 0} {$chain < 8} {incr chain} {
        set clock [lindex $chain_clock $chain]
        set_input_delay {*}$outside($clock) -max 3.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside($clock) -max 3.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
    }

    # sample inputs at the pin, against the forwarded clocks
    foreach antenna {a b} {
        set sample_ports [get_ports "smp_${antenna}_*"]
        set_input_delay -clock clk_smp_$antenna -max 7.0 $sample_ports
        set_input_delay -clock clk_smp_$antenna -min 1.5 $sample_ports
    }

    # AHB-Lite slave and interrupt
    set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
    set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
    set_input_delay {*}$outside(hclk) -max 9.0 $ahb_inputs
    set_input_delay {*}$outside(hclk) -min 0.0 $ahb_inputs
    set_output_delay {*}$outside(hclk) -max 8.0 $ahb_outputs
    set_output_delay {*}$outside(hclk) -min 0.0 $ahb_outputs
} else {
    # west edge sideband
    set core_inputs [get_ports {core_epoch core_stop_req test_mode}]
    set_input_delay {*}$outside(clk_core) -max 12.0 $core_inputs
    set_input_delay {*}$outside(clk_core) -min 0.0 $core_inputs
    set_output_delay {*}$outside(clk_core) -max 12.0 [get_ports core_stop_ack]
    set_output_delay {*}$outside(clk_core) -min 0.0 [get_ports core_stop_ack]

    # scan ports on their chain clocks
    for {set chain 0} {$chain < 8} {incr chain} {
        set clock [lindex $chain_clock $chain]
        set_input_delay {*}$outside($clock) -max 12.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside($clock) -max 12.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
    }

    # sample inputs
    foreach antenna {a b} {
        set sample_ports [get_ports "smp_${antenna}_*"]
        set_input_delay {*}$outside(clk_smp_$antenna) -max 12.0 $sample_ports
        set_input_delay {*}$outside(clk_smp_$antenna) -min 0.0 $sample_ports
    }

    # AHB-Lite slave and interrupt
    set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
    set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
    set_input_delay {*}$outside(hclk) -max 12.0 $ahb_inputs
    set_input_delay {*}$outside(hclk) -min 0.0 $ahb_inputs
    set_output_delay {*}$outside(hclk) -max 12.0 $ahb_outputs
    set_output_delay {*}$outside(hclk) -min 0.0 $ahb_outputs
}

# power-on reset
# Bound por_n to one core period instead of a clock, because it is asserted asynchronously and released through the reset synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports por_n]
# Drop hold on por_n, because an asynchronous input has no clock edge to hold against.
set_false_path -hold -from [get_ports por_n]

# crossings between the unrelated clocks
# Antennas A and B exchange nothing directly, so their pair is left out.
foreach {launch capture} {
    clk_core  hclk       hclk      clk_core
    clk_core  clk_smp_a  clk_smp_a clk_core
    clk_core  clk_smp_b  clk_smp_b clk_core
    hclk      clk_smp_a  clk_smp_a hclk
    hclk      clk_smp_b  clk_smp_b hclk
} {
    # Bound the crossing to one core period, because it ends on a synchronizer or a Gray-coded or handshake-held word.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Drop hold across the crossing, because the two clocks have no fixed phase.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# alive toggles into the loss monitors
# Bound the alive toggle's crossing to 1.0 ns, because the loss flag's chain from the sample clock pin to irq must stay within 24 core cycles, 150 ns at 6.25 ns.
set_max_delay 1.0 -ignore_clock_latency -from [get_cells {u_capture_a.alive* u_capture_b.alive*}] -to [get_cells u_clock_reset.g_antenna*.u_alive_sync.stage1*]
