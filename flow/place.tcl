source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set row_pitch [expr {round(0.27 * $dbu)}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# rows by height
set rows_by_y [dict create]
set row_origin ""
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    if {$row_origin eq "" || [$box yMin] < $row_origin} {
        set row_origin [$box yMin]
    }
}

# cells held where the data flow puts them, through global placement
set held [dict create]
proc hold {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set ::held $inst 1
}

# the only cell that a net feeds, or empty
proc load_of {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads [$pin getInst]
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

if {$level eq "nyeri_lbr"} {

    # port buffers of the strips
    # the wire from a return bus buffer to its pin runs on M7 over the
    # partitions, where no cell can stand, so repair leaves it alone
    set buffer_width [[[ord::get_db] findMaster $port_buffer] getWidth]
    set buffered 0
    set long_nets {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set east [string match $east_pins $name]
        set bus [expr {[string match $bus_in_pins $name] || [string match $bus_out_pins $name]}]
        if {!$east && !$bus} {
            continue
        }
        set base port_[string map {[ _ ] {}} $name]
        set buffer [insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
            -buffer_name $base -net_name $base]
        incr buffered
        if {$bus} {
            lappend long_nets [[$bterm getNet] getName]
            continue
        }
        set box [$bterm getBBox]
        set y [expr {$row_origin + (([$box yMin] - $row_origin) / $row_pitch) * $row_pitch}]
        lassign [lindex [lsort -integer -index 1 [dict get $rows_by_y $y]] end] low high orient
        hold [sta::sta_to_db_inst $buffer] [expr {$high - $buffer_width}] $y $orient
    }
    set_dont_touch [get_nets $long_nets]
    puts "place: $buffered port buffers, [llength $long_nets] of them on the return bus"

    # port buffers of the other edges
    # every port meets a buffer of its own before its logic, so that its load
    # and drive are those of one known cell, and repair may not take it out
    # as it did a synthesized buffer that a port drove; scan ports are left
    # to the chains, which are stitched to them after placement
    set others 0
    set port_buffers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[string match $east_pins $name] || [string match $bus_in_pins $name] || [string match $bus_out_pins $name]
                || $name in {core_clk fab_clk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] == 0 || [string match scan_in* $name] || [string match scan_out* $name]} {
            continue
        }
        set base port_[string map {[ _ ] {}} $name]
        lappend port_buffers [insert_buffer -buffer_cell $edge_port_buffer -net [$net getName] -buffer_name $base -net_name $base]
        incr others
    }
    set_dont_touch $port_buffers
    puts "place: $others port buffers on the other edges"

    # return bus bits packed into the middle strip under their M7 tracks
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lbr_partition"} {
            dict set boxes [$inst getName] [$inst getBBox]
        }
    }
    set strip_low [expr {[[dict get $boxes u_part2] yMax] + round($channel * $dbu)}]
    set strip_high [expr {[[dict get $boxes u_part1] yMin] - round($channel * $dbu)}]
    set strip_left [[dict get $boxes u_part1] xMin]
    set cursor [dict create]
    dict for {y pieces} $rows_by_y {
        if {$y >= $strip_low && $y + $row_pitch <= $strip_high} {
            dict set cursor $y $strip_left
        }
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[string match $bus_in_pins [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend bits [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getNet]]
        }
    }
    set placed_bits 0
    foreach bit [lsort -integer -index 0 $bits] {
        lassign $bit pin_x net
        set chain {}
        while {[set inst [load_of $net]] ne "" && [llength $chain] < 12} {
            lappend chain $inst
            set net [output_net $inst]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                break
            }
        }
        set x [expr {$pin_x - 2 * $site * [llength $chain]}]
        foreach inst $chain {
            set width [[$inst getMaster] getWidth]
            set best ""
            dict for {y free} $cursor {
                set start [expr {max($free, $x)}]
                if {$best eq "" || $start < [lindex $best 1]} {
                    set best [list $y $start]
                }
            }
            lassign $best y start
            set start [expr {$strip_left + (($start - $strip_left + $site - 1) / $site) * $site}]
            hold $inst $start $y [lindex [lindex [dict get $rows_by_y $y] 0] 2]
            dict set cursor $y [expr {$start + $width}]
            set x [expr {$start + $width}]
        }
        incr placed_bits
    }
    puts "place: $placed_bits return bus bits packed into the middle strip"
}

# SRAM input registers in the pin channels
# each flop that drives only an SRAM input (through the inverter after its QN,
# if any) is packed beside its pin, so that the launch wire stays short and
# the hold buffers of the fast corner fit between flop and pin
set reach [expr {round($sram_register_reach * $dbu)}]
set edge_gap [expr {round(([lindex $macro_halo 0] + 0.5) * $dbu)}]
set registers_held 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set box [$sram getBBox]
    set direction [expr {[$sram getOrient] in {MY R180} ? 1 : -1}]
    set pin_x [expr {$direction > 0 ? [$box xMax] : [$box xMin]}]
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set chain {}
        set net [$iterm getNet]
        while {$net ne "NULL" && [llength $chain] < 2} {
            set source [driver_of $net]
            if {$source eq "" || [llength [$net getITerms]] != 2 || [$source getPlacementStatus] ne "NONE"} {
                break
            }
            lappend chain $source
            if {[string match SDF* [[$source getMaster] getName]]} {
                lassign [$iterm getAvgXY] found x y
                lappend registers [list $y $chain]
                break
            }
            set net "NULL"
            foreach pin [$source getITerms] {
                if {[$pin isInputSignal]} {
                    set net [$pin getNet]
                }
            }
        }
    }
    set used [dict create]
    foreach register [lsort -integer -index 0 $registers] {
        lassign $register pin_y chain
        set width 0
        foreach inst $chain {
            incr width [[$inst getMaster] getWidth]
        }
        set row_y [expr {$row_origin + (($pin_y - $row_origin) / $row_pitch) * $row_pitch}]
        for {set step 0} {$step < 400} {incr step} {
            set y [expr {$row_y + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $row_pitch}]
            set taken [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
            if {![dict exists $rows_by_y $y] || $taken + $width > $reach} {
                continue
            }
            set start ""
            foreach piece [dict get $rows_by_y $y] {
                lassign $piece low high orient
                set end [expr {$direction > 0 ? $low : $high}]
                if {abs($end - $pin_x) <= $edge_gap} {
                    set start $end
                    break
                }
            }
            if {$start eq ""} {
                continue
            }
            set x [expr {$start + $direction * $taken}]
            foreach inst $chain {
                set inst_width [[$inst getMaster] getWidth]
                hold $inst [expr {$direction > 0 ? $x : $x - $inst_width}] $y $orient
                set x [expr {$x + $direction * $inst_width}]
            }
            dict set used $y [expr {$taken + $width}]
            incr registers_held
            break
        }
    }
}
puts "place: $registers_held SRAM input registers held in the pin channels"

# room beside the FIFO SRAMs
# The hold buffers of the SRAM inputs and of the ports come after placement
# and stand next to their pins, so global placement keeps the strip between
# the SRAM stack and the partitions partly free for them.
set strip_blockage ""
if {[info exists sram_strip_density]} {
    set stack_box ""
    set partition_left ""
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        switch [[$inst getMaster] getName] {
            fakeram7_64x256 {
                if {$stack_box eq ""} {
                    set stack_box [list [$box xMax] [$box yMin] [$box yMax]]
                } else {
                    lassign $stack_box right low high
                    set stack_box [list [expr {max($right, [$box xMax])}] [expr {min($low, [$box yMin])}] \
                        [expr {max($high, [$box yMax])}]]
                }
            }
            lbr_partition {
                if {$partition_left eq "" || [$box xMin] < $partition_left} {
                    set partition_left [$box xMin]
                }
            }
        }
    }
    lassign $stack_box right low high
    set strip_blockage [odb::dbBlockage_create $block $right $low $partition_left $high]
    $strip_blockage setMaxDensity $sram_strip_density
}

# placement
global_placement -timing_driven -routability_driven -density $place_density
if {$strip_blockage ne ""} {
    odb::dbBlockage_destroy $strip_blockage
}
foreach inst [dict keys $held] {
    $inst setPlacementStatus PLACED
}

# scan chains by location, and the enable's tree
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# design rules and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# setup repair on the legal placement, whose wires it then keeps
estimate_parasitics -placement
repair_timing -setup -setup_margin $placed_setup_margin
detailed_placement
check_placement

# placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 1 -digits 1
report_wns -digits 1
report_tns -digits 1
report_slack_by_clock place

# static drop estimate
# the platform's layers carry no resistance, so values of the extraction rules are set
foreach {layer resistance} {M1 0.0704 M2 0.0462 M3 0.0363 M4 0.0203 M5 0.0193 M6 0.0119 M7 0.0125 M8 0.0084 M9 0.0089} {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach {via resistance} {V1 0.0172 V2 0.0172 V3 0.0172 V4 0.0118 V5 0.0118 V6 0.0082 V7 0.0082 V8 0.0063} {
    set_layer_rc -via $via -resistance $resistance
}
# inputs toggle at 0.2 a cycle, each SRAM draws 2.5 mW and each partition
# the total of its own placed run
set_power_activity -input -activity 0.2
report_power -corner ss
report_power -corner ss -format json > $::env(FLOW_OUTPUT)/power.json
if {$level eq "nyeri_lbr"} {
    set power_file [open $::env(FLOW_PARTITION_VIEWS)/power.json]
    regexp {"Total":[^\}]*"total": *([0-9.eE+-]+)} [read $power_file] -> partition_power
    close $power_file
    puts "place: each partition draws [format %.1f [expr {$partition_power * 1000}]] mW"
}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.0025
        }
        lbr_partition {
            set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
        }
    }
}
foreach net {VDD VSS} {
    if {$level eq "lbr_partition"} {
        analyze_power_grid -net $net -corner ss -fed_at_ports -source_type STRAPS
    } else {
        analyze_power_grid -net $net -corner ss -vsrc [file dirname $::env(FLOW_INPUT)]/bumps_$net.vsrc
    }
}

write_db $::env(FLOW_OUTPUT)/place.odb
write_def $::env(FLOW_OUTPUT)/place.def
