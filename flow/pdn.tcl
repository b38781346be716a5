source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_straps {layer strap} {
    add_pdn_stripe -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# straps through the top's strips
# the east and middle strips are narrower than a strap pitch, so the M5 and
# M7 straps are shifted to put a pair down the east strip and the M6 straps a
# pair along the middle strip, or their rails would be cut off from the mesh
if {$level eq "nyeri_lbr"} {
    set core [$block getCoreArea]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lbr_partition"} {
            dict set boxes [$inst getName] [$inst getBBox]
        }
    }
    set east_low [expr {[microns [[dict get $boxes u_part0] xMax]] + $channel}]
    set east_high [microns [$core xMax]]
    set middle_low [expr {[microns [[dict get $boxes u_part2] yMax]] + $channel}]
    set middle_high [expr {[microns [[dict get $boxes u_part1] yMin]] - $channel}]
    dict set m5_strap offset [centred_offset $m5_strap $east_low $east_high [microns [$core xMin]]]
    dict set m7_strap offset [centred_offset $m7_strap $east_low $east_high [microns [$core xMin]]]
    dict set m6_strap offset [centred_offset $m6_strap $middle_low $middle_high [microns [$core yMin]]]
    puts "pdn: M5 offset [dict get $m5_strap offset], M6 offset [dict get $m6_strap offset], M7 offset [dict get $m7_strap offset]"
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
if {$level eq "lbr_partition"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
    define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -layer M1 -width $rail_width -followpins
add_pdn_stripe -layer M2 -width $rail_width -followpins
add_straps M5 $m5_strap
add_straps M6 $m6_strap
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# mesh above the partitions
# cuts are spread beyond pdngen's default pitch, whose via arrays break the
# V6 spacing rules and the wire rules on V8
if {$level eq "nyeri_lbr"} {
    add_straps M7 $m7_strap
    add_straps M8 $m8_strap
    add_straps M9 $m9_strap
    add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -layers {M7 M8}
    add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

    define_pdn_grid -macro -name partitions -cells lbr_partition -voltage_domains CORE
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# SRAM supply pins on M4, reached by the M5 straps
define_pdn_grid -macro -name srams -cells fakeram7_64x256 -voltage_domains CORE \
    -halo [list [lindex $macro_halo 0] [lindex $macro_halo 1]]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# an M7 strap that crosses a cut in a partition's supply pins gets its via
# array split in two, with cuts too close at the seam
if {$level eq "nyeri_lbr"} {
    set v6_vias {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M6"} {
                    dict incr v6_vias [[$box getBlockVia] getName]
                }
            }
        }
    }
    puts "pdn: M6 to M7 vias $v6_vias"
    if {[dict size $v6_vias] != 1} {
        error "pdn: M6 to M7 vias of [dict size $v6_vias] sizes, so an M7 strap crosses a cut in the partition's supply pins"
    }
}

# bump array
# each rail's bumps are pads on a lattice, VSS offset by half a pitch, and a
# source is every point at a 4 um step where a pad covers an M9 strap of its net
if {$level eq "nyeri_lbr"} {
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set half [expr {$bump_size / 2}]
    set columns [expr {int(floor(($width - $bump_size - $bump_pitch / 2) / $bump_pitch)) + 1}]
    set rows [expr {int(floor(($height - $bump_size - $bump_pitch / 2) / $bump_pitch)) + 1}]
    set first_x [expr {($width - ($columns - 0.5) * $bump_pitch) / 2}]
    set first_y [expr {($height - ($rows - 0.5) * $bump_pitch) / 2}]
    set sources [open $::env(FLOW_OUTPUT)/sources.toml w]
    foreach net_name {VDD VSS} shift {0.0 0.5} volts [list $supply_volts 0.0] {
        set vsrc [open $::env(FLOW_OUTPUT)/bumps_$net_name.vsrc w]
        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                }
            }
        }
        set points {}
        set bumps 0
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$first_y + ($row + $shift) * $bump_pitch}]
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$first_x + ($column + $shift) * $bump_pitch}]
                incr bumps
                puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size $volts]
                foreach strap $straps {
                    lassign $strap strap_x low high
                    if {abs($strap_x - $x) > $half} {
                        continue
                    }
                    for {set point [expr {$y - $half + 2.0}]} {$point < $y + $half} {set point [expr {$point + 4.0}]} {
                        if {$point > $low && $point < $high} {
                            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point]
                        }
                    }
                }
            }
        }
        close $vsrc
        puts $sources "sources.$net_name = \[[join $points {, }]\]"
        puts "pdn: $net_name fed by $bumps bumps, [llength $points] source points on M9"
    }
    close $sources
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_OUTPUT)/pdn.odb
write_def $::env(FLOW_OUTPUT)/pdn.def
