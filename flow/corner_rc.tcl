# Traunsee-COR corner parasitics

# Write a corner's parasitics from a nominal extraction. The kit's minimum and maximum rule
# sets put about 2.5 times the nominal capacitance on the wires, so they are not used. The
# spread comes from their resistance (17%) and from the 12% on capacitance that sign-off
# applies to the nominal rules.
proc corner_spef {nominal corner spef} {
    lassign [dict get {slow {1.17 1.12} typ {1.0 1.0} fast {0.83 0.88}} $corner] resistance capacitance
    set handle [open $nominal r]
    set text [read $handle]
    close $handle
    set scaled [regsub {\*R_UNIT 1 OHM} $text "*R_UNIT $resistance OHM" text]
    incr scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF" text]
    if {$scaled != 2} {
        error "corner parasitics: units of $nominal not found"
    }
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
    puts "corner parasitics: $spef, resistance x$resistance, capacitance x$capacitance"
}
