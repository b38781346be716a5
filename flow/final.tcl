source [file join [file dirname [info script]] common.tcl]

# fill every row
# Fillers of each threshold voltage, since a row gap takes the implant of its
# neighbours, and no decap: a decap cell placed after routing can break
# spacing to the wires beside it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $::env(FLOW_OUTPUT)/final.odb
write_def $::env(FLOW_OUTPUT)/final.def
