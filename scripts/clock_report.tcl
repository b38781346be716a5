set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

# one corner, with the extracted wires
define_corners $corner
foreach library $::env(CLOCK_LIBERTY) {
    read_liberty $library
}
read_db $::env(CLOCK_DATABASE)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# clock arrival midway between early and late, from the clock's edge
proc arrival {pin edge offset} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    expr {($early + $late) / 2.0 - $offset}
}

proc is_block {pin} {
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# registers on timed paths from inputs and to outputs
set port_registers [dict create]
proc add_register {pin} {
    if {[get_property $pin is_port]} {
        return
    }
    foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] {
        dict set ::port_registers [get_full_name $clock_pin] 1
    }
}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1] {
    add_register [$end pin]
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    add_register [lindex [[$end path] pins] end]
}

set report [open $::env(CLOCK_REPORT) w]
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]

    # Registers on port paths must lie within 5% of the period or 30 ps of
    # the mean arrival, whichever is wider, and the whole tree is held to the
    # same limit.
    if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
        set limit $::env(CLOCK_SKEW_LIMIT)
    } else {
        set limit [expr {max(30.0, 0.05 * $period)}]
    }

    set registers {}
    set macros {}
    foreach {edge offset} [list rise 0.0 fall [expr {$period / 2.0}]] {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
            set time [arrival $pin $edge $offset]
            if {[is_block $pin]} {
                lappend macros $time
            } else {
                lappend registers [list [get_full_name $pin] $time]
            }
        }
    }
    if {[llength $registers] == 0} {
        puts $report "clock: $level $corner $name has no registers"
        set failed 1
        continue
    }

    set times [lmap register $registers {lindex $register 1}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set tree_skew [expr {$latest - $earliest}]

    set port_times {}
    foreach register $registers {
        if {[dict exists $port_registers [lindex $register 0]]} {
            lappend port_times [lindex $register 1]
        }
    }
    set port_offset 0.0
    foreach time $port_times {
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
    }

    set tree_verdict [expr {$tree_skew > $limit ? "FAIL" : "pass"}]
    set port_verdict [expr {$port_offset > $limit ? "FAIL" : "pass"}]
    if {"FAIL" in [list $tree_verdict $port_verdict]} {
        set failed 1
    }
    set line [format "clock: %s %s %s period %.1f ps, limit %.1f ps, %d registers at %.1f to %.1f ps (mean %.1f), tree skew %.1f ps %s, %d port registers within %.1f ps of the mean %s" \
        $level $corner $name $period $limit [llength $registers] $earliest $latest $mean $tree_skew $tree_verdict \
        [llength $port_times] $port_offset $port_verdict]
    if {[llength $macros]} {
        append line [format ", %d macro clock pins at %.1f to %.1f ps" [llength $macros] \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $line
    puts $report $line

    # the earliest and latest registers, for the tree's owner
    set ranked [lsort -real -index 1 $registers]
    foreach register [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
        puts $report [format "  %8.1f ps  %s" [lindex $register 1] [lindex $register 0]]
    }
}

# slew at each SRAM clock pin, the worse edge
set slew_limit [expr {[info exists ::env(CLOCK_SRAM_SLEW_LIMIT)] ? $::env(CLOCK_SRAM_SLEW_LIMIT) : ""}]
set sram_pins 0
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
    foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew_limit eq ""} {
            set verdict "no limit"
        } elseif {$slew > $slew_limit} {
            set verdict [format "limit %.1f ps FAIL" $slew_limit]
            set failed 1
        } else {
            set verdict [format "limit %.1f ps pass" $slew_limit]
        }
        set line [format "clock: %s %s SRAM clock pin %s slew %.1f ps, %s" $level $corner [get_full_name $pin] \
            $slew $verdict]
        puts $line
        puts $report $line
        incr sram_pins
    }
}
if {$sram_pins == 0} {
    puts "clock: $level $corner has no SRAM clock pins FAIL"
    puts $report "clock: $level $corner has no SRAM clock pins FAIL"
    set failed 1
}
close $report
exit $failed
