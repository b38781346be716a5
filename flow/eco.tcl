source [file join [file dirname [info script]] common.tcl]
# the settings' budgets for the ECO stage hold from here on
set ::flow_stage eco
read_functional_constraints

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform/setRC.tcl
set_wire_rc -signal {*}$signal_wire
set_wire_rc -clock {*}$clock_wire

# The constraints are read again with each extraction, since the port
# budgets count from a register at the mean clock arrival, which the
# extraction, the delay line and the clock tree's swaps all move.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(FLOW_OUTPUT)/$name.spef
    set ::extraction $::env(FLOW_OUTPUT)/$name.spef
    read_last_extraction
    read_functional_mode
    read_last_extraction
}

# loads set by constraints read after the wires are timed wrongly until the
# wires are read again
proc read_last_extraction {} {
    foreach corner $::corners {
        read_spef -corner $corner $::extraction
    }
}

# pins over the slew limit in either mode, the held nets' pins among them
proc slew_misses {} {
    free_held_ports
    set count [sta::max_slew_violation_count]
    read_functional_mode
    read_last_extraction
    return $count
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# drive strength from a cell name: x1p5 is 1.5, xp33 is 0.33
proc drive_of {name} {
    if {![regexp {x([0-9]*)p?([0-9]*)f?_ASAP7_75t_} $name -> whole fraction]} {
        return ""
    }
    return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.$fraction"))}]
}

# family of a cell name: function and threshold voltage
proc family_of {name} {
    regsub {x[0-9]*p?[0-9]*f?_ASAP7_75t_} $name {_} family
    return $family
}

proc approved_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[$master getType] ne "CORE" || [drive_of $name] eq ""} {
                continue
            }
            set barred 0
            foreach pattern $::dont_use {
                if {[string match $pattern $name]} {
                    set barred 1
                    break
                }
            }
            if {!$barred} {
                lappend masters $name
            }
        }
    }
    return $masters
}

# Sign-off's extraction reads slews about 12% over this one's, so drivers of
# pins above a tighter limit are sized up, at least doubling their drive. A
# slew margin in repair_design instead buffered every net near the limit and
# cost setup on the critical ones.
# The functional mode's constant scan enable reads slews of about half on
# its tree, so the shift mode, with the enable free, is read too. Sign-off
# judges the slews of the nets that both modes hold (test mode and resets)
# as well, so they are read last with every held port free.
proc size_slow_drivers {limit} {
    set block [ord::get_db_block]
    set report $::env(FLOW_OUTPUT)/slow_pins.rpt
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $report
    read_shift_mode
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators >> $report
    free_held_ports
    report_check_types -max_slew -violators >> $report
    read_functional_mode
    read_last_extraction
    set_max_transition $::slew_limit [current_design]
    set file [open $report]
    set drivers [dict create]
    foreach line [split [read $file] "\n"] {
        # an output port over its limit counts against its driver
        if {[regexp {^([^/\s]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> port_name]} {
            set bterm [$block findBTerm $port_name]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                set driver [driver_of [$bterm getNet]]
                if {$driver ne "" && [[$driver getMaster] getType] eq "CORE"} {
                    dict set drivers [$driver getName] $driver
                }
            }
            continue
        }
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && [[$driver getMaster] getType] eq "CORE"} {
            dict set drivers [$driver getName] $driver
        }
    }
    close $file
    set sized 0
    dict for {name driver} $drivers {
        set master [[$driver getMaster] getName]
        set best ""
        foreach candidate $::approved {
            if {[family_of $candidate] eq [family_of $master]
                    && [drive_of $candidate] >= 2 * [drive_of $master]
                    && ($best eq "" || [drive_of $candidate] < [drive_of $best])} {
                set best $candidate
            }
        }
        if {$best ne ""} {
            # port buffers are kept from repair, but not from this sizing
            set kept [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            replace_cell $name $best
            $driver setDoNotTouch $kept
            incr sized
        }
    }
    puts "eco: [dict size $drivers] drivers of pins over [format %.0f $limit] ps, $sized sized up"
}
# A port path can carry more hold buffers than the fast corner needs once
# the clocks are balanced, and each costs twice its fast delay at the slow
# corner. Hold buffers on setup paths under the level's trim margin are
# taken out while the fast corner's hold slack through them stays above the
# hold margin, counting 8 ps for each. A buffer that a port's net joins is
# the port's own buffer, which sign-off's electrical check wants, so it
# stays, sized down to the smallest buffer where its hold padding is not
# needed. Returns the names of the cells that the removed buffers drove.
proc on_port_net {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}
if {![info exists trim_setup_margin]} {
    set trim_setup_margin 0
}
proc path_slack {pin delay corner} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
    return [expr {$path eq "" ? 1.0 : [$path slack] * 1e12}]
}

proc size_port_buffer {inst margin} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?_(ASAP7_75t_\w+)$} $master -> tail]} {
        return 0
    }
    set best $master
    set best_setup [path_slack [get_pins $name/Y] max ss]
    foreach size {2 3 4 4f 5 6f 8 10 12f} {
        set candidate BUFx${size}_$tail
        if {$candidate eq $master || [lsearch -exact $::approved $candidate] < 0} {
            continue
        }
        replace_cell $name $candidate
        set setup [path_slack [get_pins $name/Y] max ss]
        if {$setup > $best_setup + 0.5 && [path_slack [get_pins $name/Y] min ff] >= $margin} {
            set best $candidate
            set best_setup $setup
        }
    }
    replace_cell $name $best
    return [expr {$best ne $master}]
}

proc trim_hold_buffers {margin} {
    set loads {}
    set candidates {}
    foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 50 -endpoint_path_count 1 \
            -slack_max $::trim_setup_margin] {
        foreach pin [[$end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [regexp {^hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]
                    && [regexp {^BUF} [[$inst getMaster] getName]]
                    && [lsearch -exact $candidates $inst] < 0} {
                lappend candidates $inst
            }
        }
    }
    set removed 0
    set sized 0
    foreach inst $candidates {
        set name [$inst getName]
        set worst ""
        foreach end [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner ff -group_path_count 20] {
            if {$worst eq "" || [$end slack] < $worst} {
                set worst [$end slack]
            }
        }
        if {$worst eq "" || $worst * 1e12 - 8.0 < $margin} {
            continue
        }
        # a port's own buffer stays, at the size that gives its setup path the
        # most slack while hold through it keeps the margin
        if {[on_port_net $inst]} {
            if {[size_port_buffer $inst $margin]} {
                incr sized
            }
            continue
        }
        foreach pin [[output_net $inst] getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads [[$pin getInst] getName]
            }
        }
        set cells [get_cells $name]
        if {[llength $cells] == 1} {
            remove_buffers $cells
            incr removed
        }
    }
    puts "eco: [llength $candidates] hold buffers on setup paths under $::trim_setup_margin ps, $removed taken out, $sized on port nets sized down"
    return $loads
}

# Hold is mended only where it fails, or at the fast corner where it is
# within the level's ECO margin and setup has room, in both modes. A few
# failing ends each get buffers next to their pins, about 8 ps each at the
# fast corner, up to the margin: the repair padded some 370 scan inputs in an
# SRAM pin channel to mend one end 0.3 ps short, and the router then left
# markers there.
# At SS, where the derates on the long clock paths weigh most, ends within
# the margin are mended too. Each timing session picks anew the register that
# port budgets count from, and at the top another pick moved a scan input's
# hold at SS by 8 ps.
proc hold_misses {} {
    set ends {}
    set names {}
    foreach corner $::corners {
        set limit [expr {$corner eq "ss" ? $::hold_margin : $::eco_hold_margin}]
        foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $limit -group_path_count 100 \
                -endpoint_path_count 1] {
            set name [get_full_name [$end pin]]
            if {$name ni $names} {
                lappend names $name
                lappend ends $end
            }
        }
    }
    return $ends
}

proc mend_hold {margin} {
    set block [ord::get_db_block]
    set ends [hold_misses]
    if {[llength $ends] == 0} {
        return
    }
    if {[llength $ends] > 20} {
        repair_timing -hold -hold_margin 0 -max_buffer_percent $::hold_buffer_percent
        return
    }
    set inserted 0
    foreach end $ends {
        set pin [$end pin]
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} {
            # an output port, such as a scan output in shift mode
            set box [[$block findBTerm $name] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set loads [get_ports $name]
        } else {
            set iterm [[$block findInst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]]
            lassign [$iterm getAvgXY] found x y
            set loads [get_pins $name]
        }
        set location [list [microns $x] [microns $y]]
        set hold_slack [expr {[$end slack] * 1e12}]
        set count [expr {int(ceil(($margin - $hold_slack) / 8.0))}]

        # An end that meets hold but not the margin gets no more buffers than
        # its setup slack at SS pays for, about 20 ps each.
        if {$hold_slack >= 0.0} {
            set setup_path [lindex [find_timing_paths -to $loads -path_delay max -corner ss] 0]
            if {$setup_path ne ""} {
                set room [expr {int(floor(([$setup_path slack] * 1e12 - $::route_setup_margin) / 20.0))}]
                set count [expr {min($count, max(0, $room))}]
            }
        }
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $::eco_hold_buffer -load_pins $loads -location $location \
                -buffer_name eco_hold -net_name eco_hold
            incr inserted
        }
    }
    puts "eco: [llength $ends] ends short of hold, $inserted buffers beside their pins"
}
set eco_hold_buffer BUFx2_ASAP7_75t_SL

# A net that the router took far round the SRAMs can stay over its slew
# limit where repair finds no row for a buffer on the straight line between
# its pins (P35: 281 um of wire between pins 71 um apart, 380 ps of slew).
# Such a load gets a buffer at the middle of the two pins, or just north of
# the macro that the middle falls on.
proc split_detours {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getBBox
    }]
    free_held_ports
    with_output_to_variable text {report_check_types -max_slew -violators}
    set count 0
    set done {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq "" || $name in $done || [get_property $pin direction] ne "input"} {
            continue
        }
        lappend done $name
        set load [sta::sta_to_db_pin $pin]
        set net [$load getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [$net getWire] eq "NULL" || [$net isDoNotTouch] || [[$load getInst] isDoNotTouch]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$load getAvgXY] found load_x load_y
        set span [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
        if {[[$net getWire] getLength] < 2 * $span + 20 * $dbu} {
            continue
        }
        set x [expr {($driver_x + $load_x) / 2}]
        set y [expr {($driver_y + $load_y) / 2}]
        foreach box $macros {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set y [expr {[$box yMax] + $dbu}]
            }
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pin -location [list [microns $x] [microns $y]] \
            -buffer_name detour -net_name detour
        incr count
    }
    read_functional_mode
    read_last_extraction
    puts "eco: $count detoured nets split by a buffer"
    return $count
}

# Sign-off wants each input port to meet a buffer before its logic. The
# partition's inputs met one where a hold buffer stood at the pin, and with
# fewer hold buffers one met its logic directly (cfg_req in P32), so such an
# input gets a buffer beside its pin in the last round. A block's pin is no
# logic of this level.
proc buffer_bare_inputs {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                || [$bterm getName] in {core_clk fab_clk}} {
            continue
        }
        set loads [$net getITerms]
        set bare 0
        foreach pin $loads {
            set load_master [[$pin getInst] getMaster]
            if {![$load_master isBlock] && ![string match BUF* [$load_master getName]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set name port_input_[string map {[ _ ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set load_net [odb::dbNet_create $block $name]
        foreach pin $loads {
            $pin disconnect
            $pin connect $load_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $load_net
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
    }
    global_connect
    puts "eco: $count inputs buffered beside their pins"
    return $count
}

# Sign-off wants each output port driven by a buffer. A scan output that
# comes straight from the last flop of its chain, whose output often feeds
# logic as well, or from a partition's pin, therefore gets a buffer beside
# that flop or pin in a last round. Placed at the partition's origin, such
# buffers had cost 90 ps.
proc buffer_scan_outputs {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            continue
        }
        set name scan_output_[string map {[ _ ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set port_net [odb::dbNet_create $block $name]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        if {[[$driver getMaster] isBlock]} {
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    lassign [$pin getAvgXY] found x y
                }
            }
        } else {
            lassign [$driver getLocation] x y
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
    }
    global_connect
    puts "eco: $count scan outputs buffered after their last flops"
    return $count
}

# The tree is balanced on estimated wires. Routed, the leaf nets by the
# store SRAMs come out slower than their estimate and the rest faster, so the
# registers there arrive up to 20 ps late. A tree cell whose registers all
# lie well inside the spread is moved to a faster or slower threshold voltage,
# one cell at a time from the root down, for as long as the spread shrinks.
# A swap stands only if setup and hold stay met, or no worse than before.
# The swaps keep every footprint, so the routed wires stand, and they come
# after the repair rounds, since a tree moved before them made the second
# round route 1,475 nets again and left markers.
proc tree_parents {block} {
    set parents [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                dict set parents [[$pin getInst] getName] [$driver getName]
            }
        }
    }
    return $parents
}

proc tree_path {parents name} {
    set path {}
    while {[dict exists $parents $name]} {
        set name [dict get $parents $name]
        lappend path $name
    }
    return $path
}

# clock arrival of each register from its clock's edge: late (slow corner)
# or early (fast corner)
proc register_arrivals {pins {kind max}} {
    set arrivals [dict create]
    dict for {name pin} $pins {
        lassign $pin sta_pin edge offset
        dict set arrivals $name [expr {[get_property $sta_pin arrival_${kind}_$edge] - $offset}]
    }
    return $arrivals
}

proc spread_width {arrivals} {
    lassign [spread_of $arrivals] low high
    return [expr {$high - $low}]
}

proc spread_of {arrivals} {
    set times [lsort -real [dict values $arrivals]]
    return [list [lindex $times 0] [lindex $times end]]
}

# The first pass balances the slow corner. Threshold voltages scale apart
# between corners, so a second pass balances the fast corner's early
# arrivals, and a swap there stands only if the slow corner's spread stays
# within its target or no wider than before.
proc balance_clock_tree {target guard {kind max}} {
    set block [ord::get_db_block]
    set parents [tree_parents $block]
    foreach clock [all_clocks] {
        set period [get_property $clock period]
        set pins [dict create]
        set below [dict create]
        foreach {edge offset} [list rise 0.0 fall [expr {$period / 2.0}]] {
            foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
                set inst [sta::sta_to_db_inst [get_property $pin instance]]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                set name [$inst getName]
                dict set pins $name [list $pin $edge $offset]
                foreach cell [tree_path $parents $name] {
                    dict lappend below $cell $name
                }
            }
        }
        set arrivals [register_arrivals $pins $kind]
        lassign [spread_of $arrivals] earliest latest
        set other_limit [expr {max($target, [spread_width [register_arrivals $pins max]])}]
        puts [format "eco: %s registers at %.1f to %.1f ps (%s), spread %.1f ps" [get_name $clock] $earliest $latest \
            $kind [expr {$latest - $earliest}]]
        set refused [dict create]
        set swaps 0
        set setup_before [worst_slack -max]
        set hold_before [worst_slack -min]
        set hold_floor [expr {[info exists ::balance_hold_floor] ? $::balance_hold_floor : $::eco_hold_margin}]
        while {$latest - $earliest > $target} {
            set moved 0
            foreach side {late early} {
                set end_register ""
                dict for {name time} $arrivals {
                    if {$end_register eq "" || ($side eq "late" ? $time > $end_time : $time < $end_time)} {
                        set end_register $name
                        set end_time $time
                    }
                }
                foreach cell [lreverse [tree_path $parents $end_register]] {
                    if {[dict exists $refused $cell]} {
                        continue
                    }
                    set master [[[$block findInst $cell] getMaster] getName]
                    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
                        continue
                    }
                    set steps [expr {$side eq "late" ? {R L L SL} : {SL L L R}}]
                    if {![dict exists $steps $vt] || [lsearch -exact $::approved $stem[dict get $steps $vt]] < 0} {
                        continue
                    }
                    set inside 1
                    foreach name [dict get $below $cell] {
                        set time [dict get $arrivals $name]
                        if {$side eq "late" ? $time - $guard < $earliest : $time + $guard > $latest} {
                            set inside 0
                            break
                        }
                    }
                    if {!$inside} {
                        continue
                    }
                    replace_cell $cell $stem[dict get $steps $vt]
                    set trial [register_arrivals $pins $kind]
                    lassign [spread_of $trial] low high
                    set setup [worst_slack -max]
                    set hold [worst_slack -min]
                    set other_kept [expr {$kind eq "max" || [spread_width [register_arrivals $pins max]] <= $other_limit}]
                    if {$high - $low < $latest - $earliest - 0.05 && $other_kept
                            && $setup >= min(0.0, $setup_before) && $hold >= min($hold_floor, $hold_before)} {
                        puts [format "eco: %s %s to %s over %d registers, spread %.1f ps" $cell $master \
                            $stem[dict get $steps $vt] [llength [dict get $below $cell]] [expr {$high - $low}]]
                        set arrivals $trial
                        set earliest $low
                        set latest $high
                        set moved 1
                        incr swaps
                        break
                    }
                    replace_cell $cell $master
                    dict set refused $cell 1
                }
            }
            if {!$moved} {
                break
            }
        }
        puts [format "eco: %s spread %.1f ps (%s) after %d threshold swaps in its tree" [get_name $clock] \
            [expr {$latest - $earliest}] $kind $swaps]
    }
}

set approved [approved_masters]
set slew_limit 320
set slew_target [expr {0.85 * $slew_limit}]

# the top's delay line is set again on the extracted wires in the first round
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
set rounds 5
set markers_file $::env(FLOW_OUTPUT)/drc.rpt
for {set round 1} {$round <= $rounds + 1} {incr round} {
    set patch [expr {$round > $rounds}]
    set slews [slew_misses]
    puts "eco: round $round starts with $slews pins over their slew limit"
    set aligning [expr {$round == 1 && $level eq "nyeri_lbr"}]
    set placing_spares [expr {$round == 1 && $spare_stage eq "eco"}]
    if {!$patch && !$aligning && !$placing_spares && [worst_slack -max] >= 0 && [llength [hold_misses]] == 0 && $slews == 0} {
        set round $rounds
        continue
    }
    set before [cell_states]
    global_route -start_incremental
    set moved_nets {}
    set trimmed_loads {}
    # spare cells, in the first round, so that the rounds after it repair
    # what their places cost
    if {$placing_spares} {
        source [file join [file dirname [info script]] spares.tcl]
    }
    if {$patch} {
        # spare cells last, on the repaired layout, where routing has
        # converged (P29, P30)
        set spares_placed 0
        if {$spare_stage eq "eco_last"} {
            source [file join [file dirname [info script]] spares.tcl]
            set spares_placed 1
        }
        set changed [expr {[buffer_scan_outputs] + [buffer_bare_inputs]}]
        # pins still over their slew limit after the last repair round
        if {$slews > 0} {
            free_held_ports
            repair_design
            read_functional_mode
            read_last_extraction
            incr changed
            incr changed [split_detours]
        }
        if {$changed == 0 && !$spares_placed} {
            global_route -end_incremental
            break
        }
    } else {
        if {$aligning} {
            set moved_nets [align_partition_clocks $block [[ord::get_db] findMaster $clock_root_buffer]]
        }

        # Slew is repaired on the extracted wires too. A margin of 20% on the
        # limit, meant for sign-off's extraction, which reads slews about 10%
        # higher, added 54 buffers in the first round and cost 118 ps of setup.
        if {$slews > 0} {
            free_held_ports
            repair_design
            read_functional_mode
            read_last_extraction
        }
        size_slow_drivers $slew_target
        set moves {size vt_swap}
        if {$round > 1} {
            lappend moves unbuffer
        }
        repair_timing -setup -setup_margin $route_setup_margin -sequence $moves
        for {set pass 1} {$pass <= 3} {incr pass} {
            set loads [trim_hold_buffers $hold_margin]
            if {[llength $loads] == 0} {
                break
            }
            lappend trimmed_loads {*}$loads
        }
        mend_hold [expr {max($hold_margin, $eco_hold_margin)}]
        read_shift_mode
        read_last_extraction
        mend_hold [expr {max($hold_margin, $eco_hold_margin)}]
        read_functional_mode
        read_last_extraction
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
    foreach name $trimmed_loads {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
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

    # Markers that a call leaves are mostly between nets that the router
    # packed into one congested spot, so those nets lose their wires and are
    # routed afresh along their guides by the next call. The last call's
    # markers stay, since nets ripped then would be left open.
    set calls 5
    for {set call 1} {$call <= $calls} {incr call} {
        detailed_route -output_drc $markers_file -verbose 1
        set report [open $markers_file]
        set text [read $report]
        close $report
        set markers [regexp -all {violation type} $text]
        puts "eco: round $round, call $call leaves $markers markers"
        if {$markers == 0 || $call == $calls} {
            break
        }
        set ripped 0
        foreach name [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]] {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr ripped
            }
        }
        puts "eco: round $round, call $call rips up $ripped nets at the markers"
    }

    read_extraction eco
    report_slack_by_clock "eco round $round"
}

# clock spread on the repaired, routed wires
# the constraints are read again, since port budgets follow the mean arrival
# The swaps are judged against the committed port budgets alone. Against the
# flow's tighter ones the setup guard stopped at a configuration input path,
# and P34's spread stayed at 38.5 ps. The threshold step below mends the port
# paths against the tighter budgets again.
if {[info exists clock_spread_target]} {
    set tighter {}
    foreach name {flow_input_budgets flow_output_budgets eco_input_budgets eco_output_budgets} {
        if {[info exists ::$name]} {
            dict set tighter $name [set ::$name]
            unset ::$name
        }
    }
    read_functional_mode
    read_last_extraction
    balance_clock_tree $clock_spread_target $clock_spread_guard max
    balance_clock_tree $clock_spread_target $clock_spread_guard min
    dict for {name value} $tighter {
        set ::$name $value
    }
    read_functional_mode
    read_last_extraction
    report_slack_by_clock "clock spread"
}

# last setup misses: thresholds alone
# A cell swapped to another threshold voltage keeps its footprint and pins,
# so the routed wires and their extraction stand, and the misses that the
# last round's routing left are mended without routing again.
if {[worst_slack -max] < 0} {
    set before [cell_states]
    repair_timing -setup -setup_margin 0 -sequence vt_swap
    set after [cell_states]
    if {[dict size $after] != [dict size $before]} {
        error "eco: the threshold pass added or removed cells"
    }
    set swapped 0
    dict for {name state} $after {
        if {![dict exists $before $name] || [lrange [dict get $before $name] 1 end] ne [lrange $state 1 end]} {
            error "eco: the threshold pass added or moved $name"
        }
        if {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            incr swapped
        }
    }
    puts "eco: $swapped cells swapped to another threshold voltage on the routed wires"
    report_slack_by_clock "eco thresholds"
}

# setup kept for sign-off
# Sign-off's extraction, and its own pick of the register that the port
# budgets count from, read up to 7 ps less setup than this stage on the
# partition's port paths once its clock tree was balanced here. Cells on the
# worst path within the level's margin move to a faster threshold voltage,
# one at a time, where hold through them keeps the hold margin at both
# corners. Hold buffers whose paths the balanced tree left with hold to spare
# are thus sped up in place. Registers and the clock tree keep theirs.
proc hold_state {} {
    set worst ""
    foreach corner $::corners {
        foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
            if {$worst eq "" || [$end slack] < $worst} {
                set worst [$end slack]
            }
        }
    }
    return [list [llength [hold_misses]] $worst]
}

# hold kept for sign-off
# The clock balance moves the register that the port budgets count from, and
# in P37 the landing registers' hold from bc_body came out at 2.8 ps at FF,
# under the ECO margin. Cells on the worst hold path move to a slower
# threshold voltage, one at a time, where every setup path through them
# keeps positive slack. Footprints and wires stand.
proc raise_hold_margin {margin {ends {}}} {
    set block [ord::get_db_block]
    set refused [dict create]
    set swaps 0
    set to [expr {[llength $ends] > 0 ? [list -to $ends] : {}}]
    while {1} {
        set moved 0
        foreach end [find_timing_paths -path_delay min -corner ff -slack_max $margin -group_path_count 200 \
                -endpoint_path_count 1 {*}$to] {
            set end_pin [get_full_name [$end pin]]
            foreach pin [[$end path] pins] {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq "" || [dict exists $refused [get_full_name $cell]]} {
                    continue
                }
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL" || [on_clock_net $inst] || [[$inst getMaster] isBlock]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
                    continue
                }
                set slower $stem[expr {$vt eq "SL" ? "L" : "R"}]
                if {[lsearch -exact $::approved $slower] < 0} {
                    dict set refused [$inst getName] 1
                    continue
                }
                # port buffers are kept from repair, but not from this swap
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                replace_cell [$inst getName] $slower
                set after [lindex [find_timing_paths -path_delay min -corner ff -to [get_pins $end_pin]] 0]
                set held 1
                set outputs [get_pins -of_objects $cell -filter "direction == output"]
                foreach path [find_timing_paths -path_delay max -corner ss -through $outputs -group_path_count 1] {
                    if {[$path slack] < 0} {
                        set held 0
                    }
                }
                if {!$held || [$after slack] <= [$end slack]} {
                    replace_cell [$inst getName] $master
                    $inst setDoNotTouch $kept
                    dict set refused [$inst getName] 1
                    continue
                }
                $inst setDoNotTouch $kept
                incr swaps
                set moved 1
                break
            }
            if {$moved} {
                break
            }
        }
        if {!$moved} {
            break
        }
    }
    set worst [expr {[worst_slack -min] * 1.0}]
    if {[llength $ends] > 0} {
        set worst [expr {[[lindex [find_timing_paths -path_delay min -corner ff {*}$to] 0] slack] * 1e12}]
    }
    puts [format "eco: %d cells moved to a slower threshold voltage for %.0f ps of hold%s, worst hold now %.1f ps" \
        $swaps $margin [expr {[llength $ends] > 0 ? " at [llength $ends] pins" : ""}] $worst]
}

proc raise_setup_margin {margin} {
    set block [ord::get_db_block]
    set refused [dict create]
    set swaps 0
    lassign [hold_state] misses worst_hold
    while {1} {
        set ends [find_timing_paths -path_delay max -corner ss -slack_max $margin -group_path_count 1]
        if {[llength $ends] == 0} {
            break
        }
        set end [lindex $ends 0]
        set end_pin [get_full_name [$end pin]]
        set moved 0
        foreach pin [[$end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [dict exists $refused [get_full_name $cell]]} {
                continue
            }
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [on_clock_net $inst]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
                continue
            }
            set faster $stem[expr {$vt eq "R" ? "L" : "SL"}]
            if {[lsearch -exact $::approved $faster] < 0} {
                dict set refused [$inst getName] 1
                continue
            }
            replace_cell [$inst getName] $faster
            set after [lindex [find_timing_paths -path_delay max -corner ss -to [get_pins $end_pin]] 0]
            set held 1
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            foreach corner $::corners {
                foreach path [find_timing_paths -path_delay min -corner $corner -through $outputs -group_path_count 1] {
                    if {[$path slack] * 1e12 < $::hold_margin} {
                        set held 0
                    }
                }
            }
            lassign [hold_state] now_misses now_hold
            if {!$held || $now_misses > $misses || $now_hold < min(0.0, $worst_hold) || [$after slack] <= [$end slack]} {
                replace_cell [$inst getName] $master
                dict set refused [$inst getName] 1
                continue
            }
            incr swaps
            set moved 1
            break
        }
        if {!$moved} {
            break
        }
    }
    puts [format "eco: %d cells moved to a faster threshold voltage for %.0f ps of setup, worst setup now %.1f ps" \
        $swaps $margin [expr {[worst_slack -max] * 1.0}]]
}

proc on_clock_net {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

if {[info exists signoff_setup_margin]} {
    raise_setup_margin $signoff_setup_margin
    report_slack_by_clock "setup kept for sign-off"
}
if {[info exists signoff_hold_margin]} {
    raise_hold_margin $signoff_hold_margin
} else {
    raise_hold_margin $eco_hold_margin
}
# Paths into a hardened block's input pins end on the arrival at its clock
# pin, whose wire sign-off may extract longer than the flow does, so those
# ends keep a hold margin of their own (signoff_block_hold_margin: block
# master and ps at the fast corner).
if {[info exists signoff_block_hold_margin]} {
    dict for {master margin} $signoff_block_hold_margin {
        set ends {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend ends {*}[get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        raise_hold_margin $margin $ends
    }
}
report_slack_by_clock "hold kept for sign-off"

write_db $::env(FLOW_OUTPUT)/eco.odb
write_def $::env(FLOW_OUTPUT)/eco.def

# timing of the database as written
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_slack_by_clock eco
puts "eco: [slew_misses] pins over their slew limit"

# The same figures against the committed constraints alone, as sign-off and
# the views read them. The lines above count the flow's own port budgets
# where the settings give them.
foreach name {flow_input_budgets flow_output_budgets eco_input_budgets eco_output_budgets} {
    if {[info exists ::$name]} {
        unset ::$name
    }
}
read_functional_mode
read_last_extraction
report_slack_by_clock "eco against the constraints"
