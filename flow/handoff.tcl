source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] supply_pins.tcl]

set output $::env(FLOW_OUTPUT)
set spef $output/$level.spef

# parasitics
# The platform has one set of extraction rules, so the slow corner's session
# extracts and every corner reads the same file.
if {$corners eq "ss"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# timing model of this corner
write_timing_model -corner $corners -cell_name $level -library_name ${level}_$corners $output/${level}_$corners.lib

# abstract and netlist, once
# fillers and taps carry no signal, so the netlist leaves them out
if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $output/$level.lef
    if {$level eq "lbr_partition"} {
        cut_supply_pins $output/$level.lef
    }
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach cell [$library getMasters] {
            if {[regexp {^(FILLER|FILLERxp5|TAPCELL)_ASAP7} [$cell getName]]} {
                lappend physical [$cell getName]
            }
        }
    }
    write_verilog -remove_cells $physical $output/$level.v
}
