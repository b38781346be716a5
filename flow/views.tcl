source [file join [file dirname [info script]] common.tcl]

# timing view of the placed partition, one corner a session
estimate_parasitics -placement
write_timing_model -corner $corners -cell_name $level -library_name ${level}_$corners $::env(FLOW_OUTPUT)/${level}_$corners.lib
