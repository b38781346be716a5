source [file join [file dirname [info script]] common.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# layer parasitics
# The technology LEF gives the layers no resistance or capacitance, so the
# estimates on the global routes would otherwise see no wire at all. The
# platform's layer values come close to extraction. The level's own wire
# estimates are set again after them.
source $platform/setRC.tcl
set_wire_rc -signal {*}$signal_wire
set_wire_rc -clock {*}$clock_wire

# global routes
# overflow is judged from the reports before any detailed routing
global_route -congestion_report_file $::env(FLOW_OUTPUT)/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_slack_by_clock routes

# repair on the routes
# The delay line before the top's tree is set again on the routed clock
# wires first.
global_route -start_incremental
if {$level eq "nyeri_lbr"} {
    source [file join [file dirname [info script]] top_clock.tcl]
    set block [ord::get_db_block]
    level_partition_clocks $block [[ord::get_db] findMaster $clock_root_buffer] {estimate_parasitics -global_routing}
    detailed_placement
    estimate_parasitics -global_routing
    report_slack_by_clock leveled
}
repair_in_both_modes -global_routing $route_setup_margin $hold_margin $hold_buffer_percent
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUTPUT)/congestion_repaired.rpt

# routed timing
estimate_parasitics -global_routing
report_design_area
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_slack_by_clock groute

write_db $::env(FLOW_OUTPUT)/groute.odb
write_def $::env(FLOW_OUTPUT)/groute.def
