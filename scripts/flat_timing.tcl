set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set limit [expr {[info exists ::env(FLAT_SLACK_LIMIT)] ? $::env(FLAT_SLACK_LIMIT) : 0.0}]

# cell libraries of one corner
# The partition's timing model is left out, so that each of its instances
# links to its netlist.
define_corners $corner
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

# both levels' netlists
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

# parasitics of each level, the partition's under each of its instances
read_spef $::env(FLAT_TOP_SPEF)
set instances [get_cells -filter "ref_name == $block"]
if {[llength $instances] == 0} {
    puts "flat: no instance of $block in $top"
    exit 1
}
foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(FLAT_BLOCK_SPEF)
}

# constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set summary [open $report a]

# worst slack and the endpoints under the limit, setup and hold
set failed 0
foreach {delay check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set failing [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit]]
    set line [format "flat: %s %s %s wns %.1f ps, %d endpoints under %.1f ps" $mode $corner $check $worst $failing $limit]
    puts $line
    puts $summary $line
    if {$failing > 0} {
        set failed 1
    }
}
close $summary
puts "flat: $mode $corner over [llength $instances] instances of $block, [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
