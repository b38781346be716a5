source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set inverter [$db findMaster INVx1_ASAP7_75t_R]

# flops to swap
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    set twin [scan_twin $master_name]
    if {$twin ne "" && ![is_synchronizer $name]} {
        lappend flops [list $inst [$db findMaster $twin]]
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        lappend plain $name
    }
}

# swap to SDFH
# the kit's scan flops have QN only, so a Q flop gets an inverter ahead of D;
# SI stays open until the chains are stitched after global placement
set inverted 0
foreach entry $flops {
    lassign $entry inst twin
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    if {[string match DFFHQx4* $old_master]} {
        set output [[$inst findITerm Q] getNet]
    } else {
        set output [[$inst findITerm QN] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    if {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
    }
    if {[string match DFFHQx4* $old_master]} {
        set inverted_data [odb::dbNet_create $block ${name}_d_inverted]
        set gate [odb::dbInst_create $block $inverter ${name}_d_inverter]
        [$gate findITerm A] connect $data
        [$gate findITerm Y] connect $inverted_data
        [$flop findITerm D] connect $inverted_data
        incr inverted
    } else {
        [$flop findITerm D] connect $data
    }
}

puts "scan: [llength $flops] flops swapped to scan flops, $inverted with an inverter at D"
puts "scan: [llength $plain] flops stay plain"
foreach name $plain {
    if {![is_synchronizer $name]} {
        error "scan: $name is neither a synchronizer stage nor a flop with a scan twin"
    }
}

write_db $::env(FLOW_OUTPUT)/scan.odb
write_def $::env(FLOW_OUTPUT)/scan.def
