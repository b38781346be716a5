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

# Clock gates keep to the plain ICG sizes. The DC variants need about 80 ps
# of enable setup at the slow corner, against 45 ps for ICGx1 to ICGx5, and
# some gate enables come straight from input ports.
set_dont_use [get_lib_cells */ICGx*DC_*]

# register tree
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size]
run_hook cts_options
clock_tree_synthesis {*}$tree_options

# SRAM clocks on the register tree
# Each SRAM gets a copy of the leaf buffer of its chip-enable flop, fed from
# that buffer's own input, so that the macro is clocked with the flops that
# launch into it.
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
    set parent_net ""
    foreach pin [$leaf_buffer getITerms] {
        if {[$pin isInputSignal]} {
            set parent_net [$pin getNet]
        }
    }
    set name [string map {. _ [ _ ] _} [$sram getName]]_clock
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $parent_net
        } elseif {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    $clock_pin connect $net
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr hung
    puts "cts: [$sram getName] on a copy of [$leaf_buffer getName], beside [$register getName]"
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
