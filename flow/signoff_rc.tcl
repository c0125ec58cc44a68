# Traunsee-COR parasitics as signed off

# Read the final DEF with the kit's LEFs, as sign-off does. The flow's database holds the
# platform's 2 ohm vias in place of the LEF's 20 ohm, and an extraction on it misses about
# three quarters of the wire resistance.
foreach lef $::env(SIGNOFF_RC_LEFS) {
    read_lef $lef
}
read_def $::env(SIGNOFF_RC_DEF)

# extract with the kit's nominal rules
set nominal $::env(SIGNOFF_RC_STEM)_nominal.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $nominal

# spread the capacitance by corner
source [file join [file dirname [info script]] corner_rc.tcl]
foreach corner $::env(SIGNOFF_RC_CORNERS) {
    signoff_spef $nominal $corner $::env(SIGNOFF_RC_STEM)_$corner.spef
}
file delete $nominal
