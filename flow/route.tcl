source [file join [file dirname [info script]] common.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# guides, then wires
# a global route that still overflows stops the stage here
global_route -congestion_report_file $::env(FLOW_OUTPUT)/congestion.rpt

# A call that leaves markers is followed by another, which goes on from its
# wires. In the SRAM pin channels the second call has closed what the first
# left open.
set markers_file $::env(FLOW_OUTPUT)/drc.rpt
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $markers_file -verbose 1
    set report [open $markers_file]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    puts "route: call $call leaves $markers markers"
    if {$markers == 0} {
        break
    }
}
check_placement

write_db $::env(FLOW_OUTPUT)/route.odb
write_def $::env(FLOW_OUTPUT)/route.def

# routed timing on extracted wires
# Timing sees the extraction only once it is read back, one corner at a time.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)/route.spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_OUTPUT)/route.spef
}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_slack_by_clock route
