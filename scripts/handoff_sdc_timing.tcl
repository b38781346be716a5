set sdc $::env(TIMING_SDC)
set committed [expr {[info exists ::env(TIMING_COMMITTED)] && $::env(TIMING_COMMITTED)}]

# one corner, with the extracted wires
define_corners $::env(TIMING_CORNER)
foreach library $::env(TIMING_LIBERTY) {
    read_liberty $library
}
read_db $::env(TIMING_DATABASE)
read_spef $::env(TIMING_SPEF)

# The committed constraints find their reference pins on the built tree. A
# hand-off file must stand alone, so its session sets nothing beside it.
if {$committed} {
    set ::clock_tree_built 1
} else {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s} $text]} {
        puts "timing: $sdc sources a file"
        exit 1
    }
}
read_sdc $sdc
if {!$committed && [info commands at_mean_arrival] ne ""} {
    puts "timing: $sdc defines the mean-arrival procedures"
    exit 1
}
set_cmd_units -time ps

proc slack_text {value} {
    # an unconstrained port reads INF
    if {![string is double -strict $value] || abs($value) > 1e20 || $value != $value} {
        return none
    }
    format %.4f $value
}

set report [open $::env(TIMING_REPORT) w]
set groups 0
set endpoints 0
foreach {delay check} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        puts $report [join [list group [$end path_group] $check [slack_text [get_property $end slack]]] "\t"]
        incr groups
    }
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        puts $report [join [list endpoint [get_full_name [get_property $end endpoint]] $check \
            [slack_text [get_property $end slack]] [get_full_name [get_property $end startpoint]]] "\t"]
        incr endpoints
    }
}

# worst slack of any path through each port
set ports 0
foreach {direction list} [list input [all_inputs] output [all_outputs]] {
    foreach port $list {
        foreach {property check} {slack_max setup slack_min hold} {
            puts $report [join [list port [get_full_name $port] $direction $check \
                [slack_text [get_property $port $property]]] "\t"]
        }
        incr ports
    }
}
puts $report [join [list end $groups $endpoints $ports] "\t"]
close $report
puts "timing: $groups group figures, $endpoints endpoints, $ports ports from $sdc"
