source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the flop that launches an SRAM input, through the inverter after its QN and
# the buffers that repair put behind it
proc launch_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set source [driver_of $net]
        if {$source eq ""} {
            return ""
        }
        if {[$source findITerm CLK] ne "NULL"} {
            return $source
        }
        set net "NULL"
        foreach pin [$source getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    return ""
}

proc buffer_pin {inst output} {
    foreach pin [$inst getITerms] {
        if {$output ? [$pin isOutputSignal] : [$pin isInputSignal]} {
            return $pin
        }
    }
    return ""
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from their input flops, so their clock pins are taken off here
# and hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# partition clock pins off the tree
# The builder would balance the pins against the top's flops through strings
# of buffers below its trunk, which slowed by half on routed wires. The pins
# get a tree of their own after it, and the top's tree a delay line at its
# root.
set partitions {}
if {$level eq "nyeri_lbr"} {
    source [file join [file dirname [info script]] top_clock.tcl]
    set partitions [partition_clocks_off $block]
}

# Clock gates keep to the plain ICG sizes. The DC variants need about 80 ps
# of enable setup at the slow corner, against 45 ps for ICGx1 to ICGx5, and
# some gate enables come straight from input ports.
set_dont_use [get_lib_cells */ICGx*DC_*]

# register tree
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size]
run_hook cts_options

# registers that capture the given inputs
proc early_input_registers {ports} {
    set pins {}
    foreach path [find_timing_paths -from [get_ports $ports] -path_delay min \
            -group_path_count 1000000 -endpoint_path_count 1] {
        lappend pins {*}[get_pins -of_objects [get_property [$path pin] instance] -filter "is_register_clock == 1"]
    }
    return [lsort -unique $pins]
}
clock_tree_synthesis {*}$tree_options

# distance of a lead from the aim, where a lead more than 5 ps over the aim
# counts as a miss
proc lead_error {lead} {
    set error [expr {abs($lead - $::early_gate_lead)}]
    if {$lead > $::early_gate_lead + 5.0} {
        set error [expr {$error + 100.0}]
    }
    return $error
}

# early port registers
# Registers that capture inputs with a minimum delay of 0 from the mean
# register arrival are clocked ahead of the tree, so that their hold needs
# fewer buffers. Their setup budget has room for it. The builder would delay
# every other register to build some early, so the clock gates of those
# registers are taken off the tree one buffer higher once it stands. A whole
# level is up to 50 ps, which would spread the tree over its limit, so one of
# the settings' buffers goes back in front of a gate where that brings its
# lead nearer the settings' figure (slow corner).
if {[info exists early_gate_lead]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set gates {}
    foreach pin [early_input_registers $early_input_ports] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                break
            }
            if {[string match ICG* [[$driver getMaster] getName]]} {
                dict set gates [$driver getName] $driver
                break
            }
            set net [[buffer_pin $driver 0] getNet]
        }
    }
    set added 0
    foreach gate [dict values $gates] {
        set clock_pin [$gate findITerm CLK]
        set before [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]
        set driver [driver_of [$clock_pin getNet]]
        if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
            continue
        }
        set upper_net [[buffer_pin $driver 0] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper_net
        estimate_parasitics -placement
        set best ""
        set best_error [lead_error [expr {$before - [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]}]]

        # each buffer in turn, kept where it brings the lead nearest the aim
        lassign [$gate getLocation] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $early_gate_buffers 0]] \
            clkbuf_lead_$added]
        set net [odb::dbNet_create $block clock_lead_$added]
        $net setSigType CLOCK
        [buffer_pin $buffer 0] connect $upper_net
        [buffer_pin $buffer 1] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach master $early_gate_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set error [lead_error [expr {$before - [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]}]]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        if {$best eq ""} {
            $clock_pin disconnect
            $clock_pin connect $upper_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        } else {
            $buffer swapMaster [[ord::get_db] findMaster $best]
            incr added
        }
        estimate_parasitics -placement
        puts [format "cts: clock gate %s of input registers moved from %.1f to %.1f ps" [$gate getName] \
            $before [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]]
    }
    puts "cts: $added buffers in front of the input registers' clock gates"
}

if {[llength $partitions] > 0} {
    partition_clock_tree $block $partitions $tree_options

    # The line is set again on global routes of the new tree, whose
    # partition pins the placement estimate puts about 20 ps late, so that
    # hold is repaired here against a clock near the routed one.
    source $platform/setRC.tcl
    set_wire_rc -signal {*}$signal_wire
    set_wire_rc -clock {*}$clock_wire
    global_route -allow_congestion
    level_partition_clocks $block [[ord::get_db] findMaster $clock_root_buffer] {estimate_parasitics -global_routing}
    detailed_placement
}

# SRAM clocks on the register tree
# Each SRAM gets a copy of the leaf buffer of its chip-enable flop, fed from
# that buffer's own input, so that the macro is clocked with the flops that
# launch into it. Where the settings give an SRAM clock lead, the copy is
# taken further up that path, until the SRAM is clocked that much ahead of
# the earliest flop that launches into it. The SRAM's 50 ps hold then needs
# little padding on its inputs, and the write paths have time to spare.
if {[info exists sram_clock_lead]} {
    set ::clock_tree_built 1
    read_functional_constraints
    estimate_parasitics -placement
}

proc early_arrival {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
}


set hung 0
foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    set register [launch_register [$sram findITerm ce_in]]
    if {$register eq ""} {
        error "cts: no launch flop found for [$sram getName]"
    }
    set leaf_net [[$register findITerm CLK] getNet]
    set leaf_buffer [driver_of $leaf_net]
    if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] getName] ni $clock_buffers} {
        $clock_pin connect $leaf_net
        puts "cts: [$sram getName] on the leaf net [$leaf_net getName]"
        continue
    }

    set copied $leaf_buffer
    set parent_net [[buffer_pin $copied 0] getNet]
    set name [string map {\\ {} . _ [ _ ] _} [$sram getName]]_clock
    # the buffer and its net get different names, since a netlist reader
    # refuses a cell named like a wire
    set buffer [odb::dbInst_create $block [$copied getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [buffer_pin $buffer 0] connect $parent_net
    [buffer_pin $buffer 1] connect $net
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Where the copy moves up the tree, a second buffer stays at the clock
    # pin, so that the pin sees a sharp edge and not the end of a long wire.
    if {[info exists sram_clock_lead]} {
        set pin_buffer [odb::dbInst_create $block [$copied getMaster] ${name}_pin_buffer]
        set pin_net [odb::dbNet_create $block ${name}_pin]
        $pin_net setSigType CLOCK
        [buffer_pin $pin_buffer 0] connect $net
        [buffer_pin $pin_buffer 1] connect $pin_net
        $clock_pin connect $pin_net
        $pin_buffer setLocation $x $y
        $pin_buffer setPlacementStatus PLACED
    } else {
        $clock_pin connect $net
    }

    # The copy moves up one buffer at a time, and stands beside the buffer
    # that it copies, so that it drives the wire to the SRAM itself.
    if {[info exists sram_clock_lead]} {
        set earliest ""
        foreach iterm [$sram getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            set launch [launch_register $iterm]
            if {$launch ne ""} {
                set arrival [early_arrival [$launch findITerm CLK]]
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                }
            }
        }
        estimate_parasitics -placement
        while {[early_arrival $clock_pin] > $earliest - $sram_clock_lead} {
            set upper [driver_of [[buffer_pin $copied 0] getNet]]
            if {$upper eq "" || [[$upper getMaster] getName] ni $clock_buffers} {
                break
            }
            set copied $upper
            [buffer_pin $buffer 0] disconnect
            [buffer_pin $buffer 0] connect [[buffer_pin $copied 0] getNet]
            lassign [$copied getLocation] x y
            $buffer setLocation $x $y
            estimate_parasitics -placement
        }
        puts [format "cts: [$sram getName] clocked at %.1f ps, its launch flops from %.1f ps" \
            [early_arrival $clock_pin] $earliest]
    }
    incr hung
    puts "cts: [$sram getName] on a copy of [$copied getName], beside [$register getName]"
}
puts "cts: $hung SRAM clocks hung on the register tree"
detailed_placement

# timing with the tree
# the constraints are read again so that port budgets count from the tree's
# mean register arrival
set ::clock_tree_built 1
read_functional_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_slack_by_clock tree

# repair
repair_in_both_modes -placement $tree_setup_margin $hold_margin $hold_buffer_percent
detailed_placement
check_placement

# clocked timing
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_slack_by_clock cts

# spare cells
if {$spare_stage eq "cts"} {
    source [file join [file dirname [info script]] spares.tcl]
}

write_db $::env(FLOW_OUTPUT)/cts.odb
write_def $::env(FLOW_OUTPUT)/cts.def
