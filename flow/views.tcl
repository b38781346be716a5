source [file join [file dirname [info script]] common.tcl]

# timing view, one corner a session
# The constraints come without their driving cells, which the model would
# otherwise count into every arc from the clock pin.
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corners -cell_name $level -library_name ${level}_$corners $::env(FLOW_OUTPUT)/${level}_$corners.lib

# abstract and power, taken once at the slow corner
# inputs toggle at 0.2 a cycle, as in the placed power estimate
if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)/$level.lef
    set_power_activity -input -activity 0.2
    report_power -corner ss -format json > $::env(FLOW_OUTPUT)/power.json
}
