source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform/setRC.tcl
set_wire_rc -signal {*}$signal_wire
set_wire_rc -clock {*}$clock_wire

proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(FLOW_OUTPUT)/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::env(FLOW_OUTPUT)/$name.spef
    }
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# the top's delay line is set again on the extracted wires in the second
# round, once the first has repaired the paths at both ends
if {$level eq "nyeri_lbr"} {
    source [file join [file dirname [info script]] top_clock.tcl]
}

# routed timing
read_extraction routed
report_slack_by_clock routed

# Each round repairs on the extracted wires of the round before and routes
# the change. Setup is mended by sizes and thresholds, and from the second
# round on also by taking out buffers that hold no longer needs. No buffers
# are added, since these find no room beside their pins in the full SRAM
# channels and their wires then come out long. Taken out in the first round,
# buffers touched some 3,300 nets, and the router left markers that stop the
# extraction. Hold is repaired only where it fails, since the repair also
# pads ends that meet narrowly, which takes setup slack on the port paths.
set rounds 3
set markers_file $::env(FLOW_OUTPUT)/drc.rpt
for {set round 1} {$round <= $rounds} {incr round} {
    set slews [sta::max_slew_violation_count]
    puts "eco: round $round starts with $slews pins over their slew limit"
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $slews == 0} {
        break
    }
    set before [cell_states]
    global_route -start_incremental
    set moved_nets {}
    if {$round == 2 && $level eq "nyeri_lbr"} {
        set moved_nets [balance_partition_ports $block [[ord::get_db] findMaster $clock_root_buffer]]
    }

    # Slew is repaired on the extracted wires too. A margin of 20% on the
    # limit, meant for sign-off's extraction, which reads slews about 10%
    # higher, added 54 buffers in the first round and cost 118 ps of setup.
    if {$slews > 0} {
        repair_design
    }
    set moves {size vt_swap}
    if {$round > 1} {
        lappend moves unbuffer
    }
    repair_timing -setup -setup_margin $route_setup_margin -sequence $moves
    if {[worst_slack -min] < 0} {
        repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent
    }

    # only resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # nets of new, resized or moved cells lose their wires and are routed again
    set after [cell_states]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $moved_nets {
        if {![catch {$net getName} name]} {
            dict set touched $name $net
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round routes [dict size $touched] nets again"
    global_route -end_incremental -congestion_report_file $::env(FLOW_OUTPUT)/congestion.rpt

    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $markers_file -verbose 1
        set report [open $markers_file]
        set markers [regexp -all {violation type} [read $report]]
        close $report
        puts "eco: round $round, call $call leaves $markers markers"
        if {$markers == 0} {
            break
        }
    }

    read_extraction eco
    report_slack_by_clock "eco round $round"
}

write_db $::env(FLOW_OUTPUT)/eco.odb
write_def $::env(FLOW_OUTPUT)/eco.def

# timing of the database as written
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_slack_by_clock eco
puts "eco: [sta::max_slew_violation_count] pins over their slew limit"
