source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] supply_pins.tcl]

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
    cut_supply_pins $::env(FLOW_OUTPUT)/$level.lef
    set_power_activity -input -activity 0.2
    report_power -corner ss -format json > $::env(FLOW_OUTPUT)/power.json
}

# mean clock arrival behind the pin
# The top lines its own flops up with the partition's registers, timing both
# late at the slow corner, so the registers' mean late arrival is written for
# a few slews at the clock pin.
if {$corners eq "ss"} {
    set registers {}
    foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        set master [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] getName]
        if {$master ne "fakeram7_64x256" && ![string match ICG* $master]} {
            lappend registers $pin
        }
    }
    set_propagated_clock [get_clocks core_clk]
    set file [open $::env(FLOW_OUTPUT)/clock.txt w]
    puts $file "# clock pin slew (ps), mean late arrival of [llength $registers] registers at SS (ps)"
    foreach slew {20 40 60 80} {
        set_input_transition $slew [get_ports core_clk]
        set total 0.0
        foreach pin $registers {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        puts $file [format "%d %.1f" $slew [expr {$total / [llength $registers]}]]
    }
    close $file
}
