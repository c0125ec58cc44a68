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

# Write a corner's parasitics as sign-off spreads them, on the capacitance alone. Clear the date
# too, so that two extractions of one layout give the same file.
proc signoff_spef {nominal corner spef} {
    set capacitance [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set handle [open $nominal r]
    set text [read $handle]
    close $handle
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF" text]} {
        error "corner parasitics: capacitance unit of $nominal not found"
    }
    regsub {\*DATE "[^"\n]*"} $text {*DATE ""} text
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
    puts "corner parasitics: $spef, capacitance x$capacitance"
}
