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
clock_tree_synthesis {*}$tree_options

if {[llength $partitions] > 0} {
    partition_clock_tree $block $partitions $tree_options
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
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
}

proc early_arrival {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
}

proc buffer_pin {inst output} {
    foreach pin [$inst getITerms] {
        if {$output ? [$pin isOutputSignal] : [$pin isInputSignal]} {
            return $pin
        }
    }
    return ""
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
    $clock_pin connect $net
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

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
read_sdc $::env(FLOW_SDC)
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

write_db $::env(FLOW_OUTPUT)/cts.odb
write_def $::env(FLOW_OUTPUT)/cts.def
