set level $::env(HOLD_LEVEL)
set corner $::env(HOLD_CORNER)
set sram_master fakeram7_64x256
set block_master [expr {[info exists ::env(HOLD_BLOCK)] ? $::env(HOLD_BLOCK) : ""}]

# one corner, with the extracted wires
define_corners $corner
foreach library $::env(HOLD_LIBERTY) {
    read_liberty $library
}
read_db $::env(HOLD_DATABASE)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# hold buffers, as the cell breakdown names them
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(eco_)?hold\d+$} [$inst getName]]} {
        lappend buffers [$inst getName]
    }
}
set buffers [lsort -dictionary $buffers]
if {[llength $buffers] == 0} {
    puts "hold: $level has no hold buffers"
    exit 1
}
set is_hold [dict create]
foreach name $buffers {
    dict set is_hold $name 1
}

proc net_of {pin} {
    get_nets -quiet -of_objects $pin
}

proc input_pin {name} {
    lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0
}

proc output_pin {name} {
    lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0
}

proc is_repeater {pin} {
    set inst [get_property $pin instance]
    expr {[get_property $inst is_buffer] || [get_property $inst is_inverter]}
}

# Where the timer finds no path through a buffer, as on the scan enable
# tree that both modes hold constant, the path is followed through buffers
# and inverters instead: forward to the first other cell or port, and back
# to the driver of the first net that no repeater drives.
proc loads_beyond {pin} {
    set found {}
    set net [net_of $pin]
    if {$net eq ""} {
        return {}
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            lappend found $port
        }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[is_repeater $load]} {
            lappend found {*}[loads_beyond [output_pin [get_full_name [get_property $load instance]]]]
        } else {
            lappend found $load
        }
    }
    return $found
}

proc driver_before {pin} {
    set net [net_of $pin]
    if {$net eq ""} {
        return ""
    }
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port]} {
        return [lindex $port 0]
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver ne "" && [is_repeater $driver]} {
        return [driver_before [input_pin [get_full_name [get_property $driver instance]]]]
    }
    return $driver
}

# what a path end is: port, partition pin, SRAM pin, register pin or logic
proc end_type {object} {
    if {[string first / [get_full_name $object]] < 0} {
        return port
    }
    set inst [get_property $object instance]
    set master [get_property $inst ref_name]
    if {$master eq $::sram_master} {
        return sram
    }
    if {$master eq $::block_master} {
        return block
    }
    if {[get_property $inst is_sequential]} {
        return register
    }
    return logic
}

proc pin_name {object} {
    set name [get_full_name $object]
    if {[string first / $name] >= 0} {
        set name [lindex [split $name /] end]
    }
    regsub {\[\d+\]$} $name "" name
    return $name
}

# chains: a hold buffer that alone drives the next one
set next [dict create]
set previous [dict create]
foreach name $buffers {
    set loads [get_pins -quiet -of_objects [net_of [output_pin $name]] -filter "direction == input"]
    if {[llength $loads] == 1} {
        set load [get_full_name [get_property [lindex $loads 0] instance]]
        if {[dict exists $is_hold $load]} {
            dict set next $name $load
            dict set previous $load $name
        }
    }
}

# path kinds, the first that fits wins
set rules {
    {"scan enable" {$end_pin eq "SE" || $start_name in {scan_en test_mode}}}
    {"scan shift" {$end_pin eq "SI" || $start_pin eq "scan_in" || $end_pin in {scan_in scan_out}}}
    {"SRAM inputs" {$end eq "sram"}}
    {"SRAM outputs" {$start eq "sram" && $end eq "register" && $end_pin eq "D"}}
    {"partition set outputs" {$start eq "block" && [string match set_* $start_pin]}}
    {"partition inputs" {$end eq "block"}}
    {"geometry inputs" {$start eq "port" && [string match geo_* $start_pin] && $end eq "register" && $end_pin eq "D"}}
    {"fabric-clock paths" {$clock eq "fab_clk" && $end_pin eq "D"}}
    {"input ports" {$start eq "port" && $end eq "register" && $end_pin eq "D"}}
    {"output ports" {$start eq "register" && $end eq "port"}}
    {"register to register" {$start eq "register" && $end eq "register" && $end_pin eq "D"}}
}
set top_kinds {"partition set outputs" "partition inputs" "geometry inputs" "fabric-clock paths"}
set sram_group [expr {$block_master eq "" ? "store" : "FIFO"}]
set level_rules {}
foreach rule $rules {
    lassign $rule kind test
    if {$block_master eq "" && $kind in $top_kinds} {
        continue
    }
    if {[string match SRAM* $kind]} {
        set kind "$sram_group $kind"
    }
    lappend level_rules [list $kind $test]
}

proc classify {start end start_pin end_pin start_name clock} {
    foreach rule $::level_rules {
        lassign $rule kind test
        if [expr $test] {
            return $kind
        }
    }
    return unclassified
}

# each buffer's worst early path, or its structural path where none is timed
set records {}
set ends [dict create]
foreach name $buffers {
    set through [output_pin $name]
    set path [lindex [find_timing_paths -through $through -path_delay min -group_path_count 1] 0]
    if {$path ne ""} {
        set start_object [get_property $path startpoint]
        set end_objects [list [get_property $path endpoint]]
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [format %.1f [get_property $path slack]]
    } else {
        set start_object [driver_before [input_pin $name]]
        set end_objects [loads_beyond $through]
        set clock ""
        set slack untimed
    }
    if {$start_object eq "" || [llength $end_objects] == 0} {
        set kind unclassified
        set start_text none
        set end_text none
    } else {
        set start [end_type $start_object]
        set start_pin [pin_name $start_object]
        set start_name [expr {$start eq "port" ? [get_full_name $start_object] : ""}]
        set kind ""
        foreach end_object $end_objects {
            set end [end_type $end_object]
            set this [classify $start $end $start_pin [pin_name $end_object] $start_name $clock]
            if {$kind eq ""} {
                set kind $this
            } elseif {$kind ne $this} {
                set kind unclassified
            }
            if {$slack ne "untimed"} {
                dict lappend ends $kind $end_object
            }
        }
        set start_text [get_full_name $start_object]
        set end_text [get_full_name [lindex $end_objects 0]]
        if {[llength $end_objects] > 1} {
            append end_text " and [expr {[llength $end_objects] - 1}] more"
        }
    }

    # place in its chain, counted from the start
    set head $name
    while {[dict exists $previous $head]} {
        set head [dict get $previous $head]
    }
    set position 1
    set tail $head
    set length 1
    while {[dict exists $next $tail]} {
        set tail [dict get $next $tail]
        incr length
        if {$tail eq $name} {
            set position $length
        }
    }
    set master [get_property [get_cells $name] ref_name]
    lappend records [list $name $master $kind "$position/$length" $slack $start_text $end_text]
}

# worst hold slack of each kind's endpoints, over every path to them
set kinds [concat [lmap rule $level_rules {lindex $rule 0}] unclassified]
set counts [dict create]
foreach kind $kinds {
    dict set counts $kind 0
}
foreach record $records {
    dict incr counts [lindex $record 2]
}
set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-24s %7s %9s %12s" kind buffers endpoints worst_hold_ps]
foreach kind $kinds {
    set worst "-"
    set endpoints 0
    if {[dict exists $ends $kind]} {
        set unique [dict create]
        foreach object [dict get $ends $kind] {
            dict set unique [get_full_name $object] $object
        }
        set endpoints [dict size $unique]
        set paths [find_timing_paths -to [dict values $unique] -path_delay min -group_path_count $endpoints \
            -endpoint_path_count 1]
        set worst [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
    } elseif {[dict get $counts $kind]} {
        set worst untimed
    }
    puts $report [format "%-24s %7d %9d %12s" $kind [dict get $counts $kind] $endpoints $worst]
    if {[dict get $counts $kind] || $kind ne "unclassified"} {
        puts [format "hold: %s %s %s, %d buffers, worst hold slack %s" $level $corner $kind [dict get $counts $kind] \
            [expr {$worst eq "-" || $worst eq "untimed" ? $worst : "$worst ps"}]]
    }
}
puts $report [format "%-24s %7d" total [llength $records]]
close $report

set list [open $::env(HOLD_LIST) w]
puts $list [join {buffer master kind chain slack_ps startpoint endpoint} \t]
foreach record $records {
    puts $list [join $record \t]
}
close $list

set unclassified [dict get $counts unclassified]
foreach record [lrange [lsearch -all -inline -index 2 $records unclassified] 0 19] {
    puts "hold: unclassified [lindex $record 0] from [lindex $record 5] to [lindex $record 6]"
}
set verdict [expr {$unclassified ? "FAIL" : "pass"}]
puts "hold: $level $corner [llength $records] hold buffers, $unclassified unclassified $verdict"
exit [expr {$unclassified > 0}]
