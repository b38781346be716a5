set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_PLATFORM)
set libraries $platform/lib/NLDM

set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_SETTINGS)

# scan twin of a plain flip-flop, empty for cells that have none
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_([RL])$} $master_name -> vt]} {
        return SDFHx4_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
        return SDFLx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# synchronizer stages stay plain flops and out of the chains
# only the synchronizer wrappers name their registers stage1 and stage2
proc is_synchronizer {inst_name} {
    return [regexp {\.stage[12](\[[0-9]+\])?(\$|$)} $inst_name]
}

# Options and commands of one tool stand in its hooks folder, outside the
# flow, and a hook is sourced where the flow names it.
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# the net that a cell drives
proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return "NULL"
}

# the cell that drives a net, or empty
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            return [$pin getInst]
        }
    }
    return ""
}

# worst and total slack of each clock, setup at the slow corner and hold at
# the fast one
proc report_slack_by_clock {stage} {
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        foreach {delay corner check} {max ss "" min ff "hold "} {
            set worst ""
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -path_group $name -group_path_count 100000 \
                    -endpoint_path_count 1 -corner $corner] {
                set slack [expr {[$path slack] * 1e12}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$worst ne ""} {
                puts [format "%s: %s %sat %s wns %.1f ps tns %.1f ps, %d failing endpoints" \
                    $stage $name $check $corner $worst $total $failing]
            }
        }
    }
}

# Each mode holds some test and reset ports by case analysis, which the
# other mode's constraints do not undo.
proc free_held_ports {} {
    foreach name {scan_en test_mode core_rst_n fab_rst_n} {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            catch {unset_case_analysis $port}
        }
    }
}

proc read_shift_mode {} {
    free_held_ports
    read_sdc $::env(FLOW_SHIFT_SDC)
}

proc read_functional_mode {} {
    free_held_ports
    read_functional_constraints
}

# The functional constraints, with the flow's own tighter port budgets where
# the settings give them (flow_input_budgets and flow_output_budgets: ports
# and the budget in ps from the mean register arrival). The committed budgets
# leave the top nothing for its wires between a port and the pin, such as the
# 66 ps from a top scan input to a partition's scan_in pin, and a partition
# whose hold repair spends that room on its port paths fails setup at the
# top. The tighter budgets keep the repair's buffers within them. Sign-off,
# the views and the hand-off constraints read the committed budgets alone.
proc read_functional_constraints {} {
    read_sdc $::env(FLOW_SDC)
    if {[file tail $::env(FLOW_SDC)] ne "$::level.func.sdc"
            || (![info exists ::flow_input_budgets] && ![info exists ::flow_output_budgets]
                && ![info exists ::eco_input_budgets] && ![info exists ::eco_output_budgets])} {
        return
    }
    set reference [at_mean_arrival core_clk]
    if {[info exists ::flow_input_budgets]} {
        dict for {ports budget} $::flow_input_budgets {
            set_input_delay {*}$reference -max $budget [get_ports $ports]
        }
    }
    if {[info exists ::flow_output_budgets]} {
        dict for {ports budget} $::flow_output_budgets {
            set_output_delay {*}$reference -max $budget [get_ports $ports]
        }
    }
    # budgets for the ECO stage alone, over the others
    if {[info exists ::flow_stage] && $::flow_stage eq "eco"} {
        if {[info exists ::eco_input_budgets]} {
            dict for {ports budget} $::eco_input_budgets {
                set_input_delay {*}$reference -max $budget [get_ports $ports]
            }
        }
        if {[info exists ::eco_output_budgets]} {
            dict for {ports budget} $::eco_output_budgets {
                set_output_delay {*}$reference -max $budget [get_ports $ports]
            }
        }
    }
}

# Setup and hold repair in the functional mode, then hold repair of the scan
# chains. The functional mode cuts the path from each flop to the next in its
# chain, so the shift constraints are read over the functional ones for the
# second hold repair, and the functional ones are read again after it.
# wires is the estimate_parasitics option of the stage.
proc repair_in_both_modes {wires setup_margin hold_margin buffer_percent} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent

    read_shift_mode
    estimate_parasitics $wires
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent

    read_functional_mode
    estimate_parasitics $wires
    repair_timing -setup -setup_margin $setup_margin
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# offset that centres a VDD and VSS pair of straps on the span from low to high
proc centred_offset {strap low high origin} {
    set width [dict get $strap width]
    set spacing [dict get $strap spacing]
    set pitch [dict get $strap pitch]
    set first [expr {($low + $high) / 2.0 - ($width + $spacing) / 2.0 - $origin}]
    return [expr {round(1000 * fmod(fmod($first, $pitch) + $pitch, $pitch)) / 1000.0}]
}

# libraries at the slow and fast corners
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $libraries/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    foreach vt {RVT LVT} {
        read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $libraries/fakeram7_64x256.lib
    if {$level eq "nyeri_lbr"} {
        read_liberty -corner $corner $::env(FLOW_PARTITION_VIEWS)/lbr_partition_$corner.lib
    }
}

# design
if {[info exists ::env(FLOW_INPUT)]} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    if {$level eq "nyeri_lbr"} {
        read_lef $::env(FLOW_PARTITION_VIEWS)/lbr_partition.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $level
}
# stages behind the clock tree time the tree, and port budgets follow it
set ::clock_tree_built [expr {[info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE)}]
read_functional_constraints

# wire estimates
set_wire_rc -signal {*}$signal_wire
set_wire_rc -clock {*}$clock_wire

# approved view
set dont_use {}
set dont_use_file [open $::env(FLOW_KIT)/dont_use.txt]
foreach line [split [read $dont_use_file] "\n"] {
    set pattern [string trim $line]
    if {$pattern ne "" && ![string match "#*" $pattern]} {
        lappend dont_use $pattern
    }
}
close $dont_use_file
set_dont_use $dont_use
