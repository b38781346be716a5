set delay_line_prefix core_clk_delay_
# half a stage of the delay line at SS (ps)
set partition_clock_window 8.0

proc partition_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lbr_partition"} {
            lappend pins [$inst findITerm core_clk]
        }
    }
    return $pins
}

# mean late clock arrival of the partition's registers behind its pin at the
# slow corner, from its views, at the pins' mean slew
# The midpoint of the model's earliest and latest register stood 12 ps off
# the mean once the partition's clock spread was mended on its routed wires.
proc partition_insertion {slew} {
    set file [open $::env(FLOW_PARTITION_VIEWS)/clock.txt]
    set points {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^([0-9.]+) ([0-9.]+)$} $line -> at delay]} {
            lappend points [list $at $delay]
        }
    }
    close $file
    if {[llength $points] < 2} {
        error "partition clock: no clock arrival table in the partition's views"
    }
    set slew [expr {max([lindex $points 0 0], min([lindex $points end 0], $slew))}]
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        lassign $low low_slew low_delay
        lassign $high high_slew high_delay
        if {$slew <= $high_slew} {
            break
        }
    }
    return [expr {$low_delay + ($slew - $low_slew) * ($high_delay - $low_delay) / ($high_slew - $low_slew)}]
}

# flops behind a clock net, through buffers, inverters and clock gates;
# blocks and SRAMs are left out
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal] && [$pin getIoType] ne "INPUT"} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$pin getMTerm] getName] eq "CLK"} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# how far the top's flops lead (negative) or trail the partitions' flops
proc partition_clock_offset {block {correction 0.0}} {
    set pins [partition_pins $block]
    set root [[$block findBTerm core_clk] getNet]
    set line [delay_line_output $block]
    set top [mean_arrival [clock_sinks $line]]
    set slew 0.0
    foreach pin $pins {
        set slew [expr {$slew + [get_property [sta::db_to_sta_pin $pin] slew_max_rise] / [llength $pins]}]
    }
    set partitions [expr {[mean_arrival $pins] + [partition_insertion $slew] - $correction}]
    return [list [expr {$top - $partitions}] $top $partitions]
}

proc delay_line_buffers {block} {
    set buffers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ${::delay_line_prefix}* $name]} {
            lappend buffers [list [string range $name [string length $::delay_line_prefix] end] $inst]
        }
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $buffers] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

proc buffer_output {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
}

proc buffer_input {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            return $pin
        }
    }
}

# net that drives the top's tree: the line's last net, or the root buffer's net
proc delay_line_output {block} {
    set buffers [delay_line_buffers $block]
    if {[llength $buffers] == 0} {
        set root_net [$block findNet core_clk_partitions]
        if {$root_net ne "NULL"} {
            return $root_net
        }
        return [[$block findBTerm core_clk] getNet]
    }
    return [[buffer_output [lindex $buffers end]] getNet]
}

# loads of the line's output other than the partition tree
proc tree_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && ![string match *core_clk_partition* [[$pin getInst] getName]]} {
            lappend loads $pin
        }
    }
    return $loads
}

proc delay_line_add {block master} {
    set index [llength [delay_line_buffers $block]]
    set last [delay_line_output $block]
    set loads [tree_loads $last]
    set buffer [odb::dbInst_create $block $master ${::delay_line_prefix}$index]
    set net [odb::dbNet_create $block ${::delay_line_prefix}net_$index]
    $net setSigType CLOCK
    foreach pin $loads {
        $pin disconnect
        $pin connect $net
    }
    [buffer_input $buffer] connect $last
    [buffer_output $buffer] connect $net
    set anchor [[lindex $loads 0] getInst]
    lassign [$anchor getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

proc delay_line_remove {block} {
    set buffer [lindex [delay_line_buffers $block] end]
    set input [[buffer_input $buffer] getNet]
    set net [[buffer_output $buffer] getNet]
    set loads [tree_loads $net]
    foreach pin $loads {
        $pin disconnect
        $pin connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    return $loads
}

# The partitions' pins are fed from the clock port by a tree of their own,
# and the top's tree hangs behind a delay line at its root, common to every
# top flop and built of buffers that stand side by side, so that routed wires
# change it little. Its length sets the top's flops level with the
# partitions' flops, which the partition's timing model puts its insertion
# delay behind the pin. Stages are added while the top's flops lead by more
# than half a stage, and taken off while they trail by more. The estimate is
# redone by the caller's command after each change. The global routes put
# the partitions' flops later than extraction does, by the settings' error,
# which is taken off here, so that hold is repaired before routing against
# the clock that the ECO stage will level on the extracted wires.
proc level_partition_clocks {block master estimate} {
    set correction [expr {[info exists ::partition_estimate_error] ? $::partition_estimate_error : 0.0}]
    set step ""
    for {set round 0} {$round < 60} {incr round} {
        eval $estimate
        lassign [partition_clock_offset $block $correction] offset top partitions
        puts [format "partition clock: %d line stages, top flops at %.1f ps, partition flops at %.1f ps" \
            [llength [delay_line_buffers $block]] $top $partitions]
        set stages [llength [delay_line_buffers $block]]
        if {$offset < -$::partition_clock_window} {
            if {$step eq "remove"} {
                break
            }
            set step add
            delay_line_add $block $master
        } elseif {$offset > $::partition_clock_window && $stages > 0} {
            if {$step eq "add"} {
                break
            }
            set step remove
            delay_line_remove $block
        } else {
            break
        }
    }
}

proc partition_clocks_off {block} {
    set pins [partition_pins $block]
    foreach pin $pins {
        $pin disconnect
    }
    return $pins
}

# A buffer beside the top tree's root drives the partition pins through a
# tree of their own, balanced among themselves. The top's tree and its delay
# line hang on the same buffer, so that the partitions' set outputs and the
# top's flops share the port and that buffer.
proc partition_clock_tree {block pins tree_options} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set master [[ord::get_db] findMaster $::clock_root_buffer]
    set port_net [[$block findBTerm core_clk] getNet]
    set loads [tree_loads $port_net]
    set anchor [[lindex $loads 0] getInst]
    set root_buffer [odb::dbInst_create $block $master core_clk_partition_root]
    set root_net [odb::dbNet_create $block core_clk_partitions]
    $root_net setSigType CLOCK
    [buffer_input $root_buffer] connect $port_net
    [buffer_output $root_buffer] connect $root_net
    foreach pin $pins {
        $pin connect $root_net
    }
    lassign [$anchor getLocation] x y
    $root_buffer setLocation $x $y
    $root_buffer setPlacementStatus PLACED
    clock_tree_synthesis {*}$tree_options -clk_nets [$root_net getName]
    foreach pin $loads {
        $pin disconnect
        $pin connect $root_net
    }
    level_partition_clocks $block $master {estimate_parasitics -placement}
}

# On the routed wires the delay line is set again, so that the top's flops
# lie within half a stage of the partitions' flops. Returns the nets whose
# pins changed.
proc align_partition_clocks {block master} {
    set nets {}
    set step ""
    for {set round 0} {$round < 4} {incr round} {
        lassign [partition_clock_offset $block] offset top partitions
        set stages [llength [delay_line_buffers $block]]
        puts [format "partition clock: %d line stages, top flops at %.1f ps, partition flops at %.1f ps" \
            $stages $top $partitions]
        if {$offset < -$::partition_clock_window && $step ne "remove"} {
            set step add
            set previous [delay_line_output $block]
            lappend nets $previous [delay_line_add $block $master]
        } elseif {$offset > $::partition_clock_window && $stages > 0 && $step ne "add"} {
            set step remove
            set input [[buffer_input [lindex [delay_line_buffers $block] end]] getNet]
            delay_line_remove $block
            lappend nets $input
        } else {
            break
        }
    }

    # The line's stages then move to a faster or slower threshold voltage,
    # about 4 ps each at SS, until the flops lie within a quarter of a stage.
    # The swaps keep the cells' footprints, so no wire changes.
    foreach buffer [delay_line_buffers $block] {
        lassign [partition_clock_offset $block] offset top partitions
        if {abs($offset) <= $::partition_clock_window / 2.0} {
            break
        }
        set master [[$buffer getMaster] getName]
        regsub {_L$} $master [expr {$offset > 0 ? "_SL" : "_R"}] swapped
        if {$swapped ne $master} {
            replace_cell [$buffer getName] $swapped
        }
    }
    lassign [partition_clock_offset $block] offset top partitions
    puts [format "partition clock: %d line stages, top flops at %.1f ps, partition flops at %.1f ps" \
        [llength [delay_line_buffers $block]] $top $partitions]
    return $nets
}
