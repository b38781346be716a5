source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048
set sram_master fakeram7_64x256

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# cell, scan and macro area
set cell_area 0.0
set scan_area 0.0
set srams {}
set partitions {}
set inverter [$db findMaster INVx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        continue
    }
    if {[$master isBlock]} {
        lappend partitions $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer [$inst getName]]} {
        set twin_master [$db findMaster $twin]
        set extra [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]] - $area}]
        if {[string match DFFHQx4* [$master getName]]} {
            set extra [expr {$extra + [microns [$inverter getWidth]] * [microns [$inverter getHeight]]}]
        }
        set scan_area [expr {$scan_area + $extra}]
    }
}
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
puts [format "floorplan: cells %.1f um2, scan %.1f um2, SRAMs %.1f um2" $cell_area $scan_area $sram_area]

set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]

if {$level eq "lbr_partition"} {

    # outline
    # the aspect ratio makes four stacked partitions, with the top's column,
    # strips and channels, come out as a square die
    lassign [apply {{file} {
        source $file
        list $column_width $east_strip_width $middle_strip_rows $channel
    }} [file join [file dirname $::env(FLOW_SETTINGS)] die.tcl]] top_column top_east_strip top_strip_rows top_channel
    set core_area [expr {($cell_area + $scan_area + $sram_area) / $core_utilization}]
    set strip_height [expr {$top_strip_rows * $row_height}]
    set offset [expr {2 * $top_channel + $strip_height - $top_column - $top_east_strip + 6 * $core_margin}]
    set core_height [expr {(-$offset + sqrt($offset * $offset + 16 * $core_area)) / 8}]
    set core_height [snap_up $core_height [expr {2 * $row_height}]]
    set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $platform/openRoad/make_tracks.tcl
    puts [format "floorplan: partition die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

    # store SRAMs in pairs facing a channel
    if {[llength $srams] != 4} {
        error "floorplan: expected 4 store SRAMs, found [llength $srams]"
    }
    set banks [dict create]
    foreach sram [by_name $srams] {
        set driver [[[$sram findITerm ce_in] getNet] getName]
        dict lappend banks $driver $sram
    }
    set pairs [dict values $banks]
    if {[llength $pairs] != 2 || [llength [lindex $pairs 0]] != 2} {
        set ordered [by_name $srams]
        set pairs [list [lrange $ordered 0 1] [lrange $ordered 2 3]]
        puts "floorplan: SRAMs do not share chip enables in pairs, paired by name"
    }

    # channel width
    # a channel must hold the flops behind its pair's inputs and about three
    # hold buffers for each input, which the fast corner needs
    set hold_master [$db findMaster $hold_buffer]
    set hold_area [expr {[microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
    set channel_width [expr {($core_width / 2 - 4 * $sram_width) / 2}]
    foreach pair $pairs {
        set drivers [dict create]
        set inputs 0
        foreach sram $pair {
            foreach iterm [$sram getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
                    continue
                }
                incr inputs
                set net [$iterm getNet]
                for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
                    set source ""
                    foreach pin [$net getITerms] {
                        if {[$pin getIoType] eq "OUTPUT"} {
                            set source [$pin getInst]
                        }
                    }
                    if {$source eq ""} {
                        break
                    }
                    dict set drivers [$source getName] $source
                    set source_inputs {}
                    foreach pin [$source getITerms] {
                        if {[$pin isInputSignal]} {
                            lappend source_inputs $pin
                        }
                    }
                    if {[scan_twin [[$source getMaster] getName]] ne "" || [llength $source_inputs] != 1} {
                        break
                    }
                    set net [[lindex $source_inputs 0] getNet]
                }
            }
        }
        set content [expr {$inputs * $hold_buffers_per_input * $hold_area}]
        foreach driver [dict values $drivers] {
            set master [$driver getMaster]
            set twin [scan_twin [$master getName]]
            if {$twin ne ""} {
                set master [$db findMaster $twin]
            }
            set content [expr {$content + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set needed [expr {$content / $channel_utilization / $sram_height + 2 * $halo_x}]
        puts [format "floorplan: channel content %.1f um2 (%d inputs, %d drivers), %.3f um wide" \
            $content $inputs [dict size $drivers] $needed]
        set channel_width [expr {max($channel_width, $needed)}]
    }
    set channel_width [snap_up $channel_width $site_width]
    # The read data pins fill every M4 track of the lowest 12 um of a macro's
    # pin edge. The west macro of each pair is turned by 180 degrees, so that
    # its read pins face the other macro's control pins and not its read pins.
    # Turned, its pins fall half an M4 pitch off the tracks, so it stands that
    # much higher than its partner.
    set sram_y [snap_up $core_margin $m4_pitch]
    set x $core_margin
    foreach pair $pairs {
        place_macro -macro_name [[lindex $pair 0] getName] -location [list $x [expr {$sram_y + $m4_pitch / 2}]] \
            -orientation R180 -exact
        set x [expr {$x + $sram_width + $channel_width}]
        place_macro -macro_name [[lindex $pair 1] getName] -location [list $x $sram_y] -orientation R0 -exact
        set x [expr {$x + $sram_width}]
    }
    foreach sram $srams {
        $sram setPlacementStatus FIRM
    }
    puts [format "floorplan: SRAM channels %.3f um wide" $channel_width]

    # pins
    # west pins stay clear of the SRAM row, whose obstruction covers M4 next to the edge
    set west [ports_matching $west_pins]
    set east [ports_matching $east_pins]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact $west $name] < 0 && [lsearch -exact $east $name] < 0} {
            error "floorplan: port $name has no edge"
        }
    }
    set west_low [expr {$sram_y + $sram_height + $halo_y}]
    place_pin -pin_name core_clk -layer $pin_layer -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
    set west [lsearch -all -inline -not -exact $west core_clk]
    set_io_pin_constraint -pin_names $west -region left:$west_low-$die_height
    set_io_pin_constraint -pin_names $east -region right:*
    place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 1 -min_distance_in_tracks

} else {

    # middle strip contents
    set stage_1 [get_fanout -from [get_ports $bus_in_pins] -endpoints_only -only_cells]
    set pass_cells [concat \
        [get_fanout -from [get_ports $bus_in_pins] -only_cells] \
        [get_fanout -from [get_pins -of_objects $stage_1 -filter "direction == output"] -only_cells] \
        [get_fanin -to [get_ports $bus_out_pins] -only_cells]]
    set buffer_master [$db findMaster $port_buffer]
    set pass_area [expr {[llength [ports_matching [concat $bus_in_pins $bus_out_pins]]] * \
        [microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
    set counted [dict create]
    foreach cell $pass_cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [dict exists $counted $inst]} {
            continue
        }
        dict set counted $inst 1
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set pass_area [expr {$pass_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    if {[llength $partitions] != 4} {
        error "floorplan: expected 4 partitions, found [llength $partitions]"
    }
    set partition_master [[lindex $partitions 0] getMaster]
    set partition_width [microns [$partition_master getWidth]]
    set partition_height [microns [$partition_master getHeight]]
    set strip_rows [expr {int(ceil($pass_area / ($strip_utilization * $partition_width * $row_height)))}]
    if {$strip_rows < $middle_strip_rows} {
        set strip_rows $middle_strip_rows
    }

    # square die
    # the partitions set the height, and width left over widens the column
    set stack_height [expr {4 * $partition_height + 4 * $channel}]
    set row_width [expr {$column_width + $column_extra + 2 * $channel + $partition_width + $east_strip_width}]
    set strip_height [expr {$strip_rows * $row_height}]
    if {$row_width > $stack_height + $strip_height} {
        set strip_rows [expr {int(ceil(($row_width - $stack_height) / $row_height))}]
        set strip_height [expr {$strip_rows * $row_height}]
    }
    set core_height [snap_up [expr {$stack_height + $strip_height + 4 * $m4_pitch}] [expr {2 * $row_height}]]
    set core_width [snap_up $core_height $site_width]
    set die_size [expr {$core_width + 2 * $core_margin}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_size [expr {$core_height + 2 * $core_margin}]] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $platform/openRoad/make_tracks.tcl
    set die_height [expr {$core_height + 2 * $core_margin}]
    set core_top [expr {$core_margin + $core_height}]
    set core_right [expr {$core_margin + $core_width}]

    # partitions
    # origins sit on the M4 track grid so that the partitions' M4 pins lie on the top's tracks
    set partition_x [expr {floor(($core_right - $east_strip_width - $channel - $partition_width) / 0.432) * 0.432}]
    set east_strip_width [expr {$core_right - $partition_x - $partition_width - $channel}]
    set column_width [expr {$partition_x - $channel - $core_margin}]
    set ordered [by_name $partitions]
    set y [expr {floor(($core_top - $partition_height) / $m4_pitch) * $m4_pitch}]
    set partition_y {}
    foreach partition $ordered index {0 1 2 3} {
        place_macro -macro_name [$partition getName] -location [list $partition_x $y] -orientation R0 -exact
        $partition setPlacementStatus FIRM
        lappend partition_y $y
        set y [expr {$y - $channel - $partition_height}]
        if {$index == 1} {
            set y [expr {$y - $strip_height - $channel}]
        }
        set y [expr {floor($y / $m4_pitch) * $m4_pitch}]
    }
    set strip_low [expr {[lindex $partition_y 2] + $partition_height + $channel}]
    set strip_high [expr {[lindex $partition_y 1] - $channel}]
    puts [format "floorplan: return bus %d cells, %.1f um2 with port buffers" [dict size $counted] $pass_area]
    puts [format "floorplan: die %.3f um square, column %.3f um, east strip %.3f um, middle strip %d rows (%.3f to %.3f)" \
        $die_size $column_width $east_strip_width $strip_rows $strip_low $strip_high]
    if {[lindex $partition_y 3] < $core_margin} {
        error "floorplan: partitions do not fit the core height"
    }

    # FIFO SRAMs
    set stack [expr {[llength $srams] * $sram_height + ([llength $srams] - 1) * $sram_gap}]
    set y [snap_up [expr {$core_margin + ($core_height - $stack) / 2}] $m4_pitch]
    set sram_low $y
    foreach sram [by_name $srams] {
        place_macro -macro_name [$sram getName] -location [list $core_margin $y] -orientation MY -exact
        $sram setPlacementStatus FIRM
        set y [snap_up [expr {$y + $sram_height + $sram_gap}] $m4_pitch]
    }
    set sram_high [expr {$y - $sram_gap}]

    # pins
    set west [ports_matching $west_pins]
    set north [ports_matching $north_pins]
    set bus_in [ports_matching $bus_in_pins]
    set bus_out [ports_matching $bus_out_pins]
    set placed [concat $west $north $bus_in $bus_out]
    set east_groups {}
    foreach partition $ordered index {0 1 2 3} {
        set group [ports_matching [regsub {\*} $east_pins $index]]
        lappend east_groups $group
        set placed [concat $placed $group]
    }
    foreach bterm [$block getBTerms] {
        if {[lsearch -exact $placed [$bterm getName]] < 0} {
            error "floorplan: port [$bterm getName] has no edge"
        }
    }

    # return bus pins
    # each bit enters and leaves at one x, on an M7 track that the power straps
    # leave free, so that it runs straight over the partitions
    set strap_width [dict get $m7_strap width]
    set strap_pitch [dict get $m7_strap pitch]
    set pair [expr {2 * $strap_width + [dict get $m7_strap spacing]}]
    set strap_offset [centred_offset $m7_strap [expr {$partition_x + $partition_width + $channel}] $core_right $core_margin]
    set keep_out 0.1
    set tracks {}
    for {set x [expr {0.016 + 0.064 * ceil(($partition_x + 1.0) / 0.064)}]} {$x < $partition_x + $partition_width - 1.0} {set x [expr {$x + 0.064}]} {
        set phase [expr {fmod($x - $core_margin - $strap_offset + $strap_width / 2 + $strap_pitch, $strap_pitch)}]
        if {$phase > $pair + $keep_out && $phase < $strap_pitch - $keep_out} {
            lappend tracks $x
        }
    }
    set bits [lsort -dictionary $bus_in]
    if {[llength $tracks] < [llength $bits]} {
        error "floorplan: [llength $tracks] free M7 tracks for [llength $bits] return bus bits"
    }
    set step [expr {double([llength $tracks] - 1) / max(1, [llength $bits] - 1)}]
    set index 0
    foreach bit $bits {
        set x [lindex $tracks [expr {int(round($index * $step))}]]
        set out_bit [string map {mfn_ mfs_} $bit]
        place_pin -pin_name $bit -layer $bus_pin_layer -location [list $x $die_height] -force_to_die_boundary
        place_pin -pin_name $out_bit -layer $bus_pin_layer -location [list $x 0] -force_to_die_boundary
        incr index
    }

    # partition scan ports
    # Each partition's scan ports stand on the west edge at the height of its
    # own scan pins, so that the wires between them stay short. Where that
    # height lies deep within the SRAM stack, whose obstructions cover M1 to
    # M4, the ports go on M6 over the SRAMs, between the power straps.
    set scan_mterm [$partition_master findMTerm "scan_in\[0\]"]
    set scan_pin_y [microns [[$scan_mterm getBBox] yMin]]
    set m6_offset [centred_offset $m6_strap $strip_low $strip_high $core_margin]
    set m6_pair [expr {2 * [dict get $m6_strap width] + [dict get $m6_strap spacing]}]
    set m6_pitch [dict get $m6_strap pitch]
    set scan_window 12.0
    set reach_past_stack 20.0
    foreach y $partition_y index {0 1 2 3} {
        set ports {}
        for {set chain 0} {$chain < 8} {incr chain} {
            set bit [expr {4 + 8 * $index + $chain}]
            lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
        foreach port $ports {
            set west [lsearch -all -inline -not -exact $west $port]
        }
        set target [expr {$y + $scan_pin_y}]
        if {$target > $sram_low - $reach_past_stack && $target < $sram_high + $reach_past_stack} {
            if {$target - $sram_low > $reach_past_stack && $sram_high - $target > $reach_past_stack} {
                set placed_ports 0
                set track [expr {0.016 + 0.064 * floor(($target - 0.016) / 0.064)}]
                while {$placed_ports < [llength $ports]} {
                    set phase [expr {fmod($track - $core_margin - $m6_offset + 2 * $m6_pitch, $m6_pitch)}]
                    if {$phase > $m6_pair + 0.1 && $phase < $m6_pitch - 0.1} {
                        place_pin -pin_name [lindex $ports $placed_ports] -layer M6 -location [list 0 $track] \
                            -force_to_die_boundary
                        incr placed_ports
                        set track [expr {$track - 0.128}]
                    } else {
                        set track [expr {$track - 0.064}]
                    }
                }
                puts [format "floorplan: scan ports of u_part%d on M6 from %.3f um down" $index $target]
                continue
            }
            if {$target - $sram_low < $sram_high - $target} {
                set low [expr {$sram_low - $scan_window - 1.0}]
            } else {
                set low [expr {$sram_high + 1.0}]
            }
        } else {
            set low [expr {$target - $scan_window / 2}]
        }
        set low [expr {min(max($low, $core_margin), $core_top - $scan_window)}]
        set_io_pin_constraint -pin_names $ports -region left:$low-[expr {$low + $scan_window}]
        puts [format "floorplan: scan ports of u_part%d at %.3f to %.3f um" $index $low [expr {$low + $scan_window}]]
    }

    # The scan enable's pin stands midway between the partitions' own
    # scan_en pins, on M6 over the SRAM stack, so that the top's share of the
    # enable's bound reaches the farthest partition pin with the least wire.
    set enable_box [[$partition_master findMTerm scan_en] getBBox]
    set enable_pin_y [microns [expr {([$enable_box yMin] + [$enable_box yMax]) / 2}]]
    set enable_ys [lmap y $partition_y {expr {$y + $enable_pin_y}}]
    set target [expr {([tcl::mathfunc::min {*}$enable_ys] + [tcl::mathfunc::max {*}$enable_ys]) / 2.0}]
    set track [expr {0.016 + 0.064 * floor(($target - 0.016) / 0.064)}]
    while {1} {
        set phase [expr {fmod($track - $core_margin - $m6_offset + 2 * $m6_pitch, $m6_pitch)}]
        if {$phase > $m6_pair + 0.1 && $phase < $m6_pitch - 0.1} {
            break
        }
        set track [expr {$track - 0.064}]
    }
    place_pin -pin_name scan_en -layer M6 -location [list 0 $track] -force_to_die_boundary
    set west [lsearch -all -inline -not -exact $west scan_en]
    puts [format "floorplan: scan_en on M6 at %.3f um, partition pins at %s um" $track \
        [join [lmap y $enable_ys {format %.3f $y}] ", "]]

    set_io_pin_constraint -pin_names $west -region left:*
    set_io_pin_constraint -pin_names $north -region top:$core_margin-[expr {$core_margin + $column_width}]
    foreach group $east_groups y $partition_y {
        set_io_pin_constraint -pin_names $group -region right:$y-[expr {$y + $partition_height}]
    }
    place_pins -hor_layers $pin_layer -ver_layers $column_pin_layer -min_distance 1 -min_distance_in_tracks \
        -exclude left:$sram_low-$sram_high
}

# rows and taps
# the stock insertion drops row pieces under 14 um beside a macro, which are
# the SRAM channels and the top's strips, so every piece that has no tap
# within reach gets its own here
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
place_tapcells -master $tap_cell -distance $tap_distance

set tap_master [$db findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set reach [expr {round($tap_distance * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {[$box xMin] + $tap_width / 2}]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box xMin]
    set high [$box xMax]
    set row_y [$box yMin]
    set centres {}
    if {[dict exists $taps_by_row $row_y]} {
        foreach centre [dict get $taps_by_row $row_y] {
            if {$centre >= $low && $centre <= $high} {
                lappend centres $centre
            }
        }
    }
    set gaps {}
    set covered $low
    foreach centre [lsort -integer $centres] {
        if {$centre - $reach > $covered} {
            lappend gaps [list $covered [expr {$centre - $reach}]]
        }
        set covered [expr {max($covered, $centre + $reach)}]
    }
    if {$covered < $high} {
        lappend gaps [list $covered $high]
    }
    foreach gap $gaps {
        lassign $gap from to
        set count [expr {int(ceil(($to - $from) / (2.0 * $reach)))}]
        for {set i 0} {$i < $count} {incr i} {
            set centre [expr {$from + ($i + 0.5) * ($to - $from) / $count}]
            set x [expr {$low + int(round(($centre - $tap_width / 2 - $low) / double($site))) * $site}]
            set x [expr {min(max($x, $low), $high - $tap_width)}]
            set tap [odb::dbInst_create $block $tap_master TAP_SHORT_ROW_$added]
            $tap setOrient [$row getOrient]
            $tap setLocation $x $row_y
            $tap setPlacementStatus LOCKED
            incr added
        }
    }
}
puts "floorplan: $added taps added in short row pieces"

write_db $::env(FLOW_OUTPUT)/floorplan.odb
write_def $::env(FLOW_OUTPUT)/floorplan.def
