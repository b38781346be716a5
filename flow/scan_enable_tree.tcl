set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The enable's tree is grown from its root outwards. Each buffer takes a
# group of sinks and splits it into compact groups (four by default), each
# with a buffer of its own at its centre, until a group is small enough for
# one leaf buffer. A buffer that would stand further than one hop from its
# driver is reached through repeaters a hop apart, so that no wire of the
# tree runs far unbuffered. Pins of hardened blocks are fed directly, by a
# chain of repeaters from the root past each of them in turn. With a trunk
# (scan_enable_trunk), the root feeds slices of the sinks' box in turn.

# settings, with their defaults
set se_leaf_size 32
set se_leaf_master BUFx4f_ASAP7_75t_R
set se_upper_master BUFx6f_ASAP7_75t_R
set se_fanout 4
set se_hop 80.0
set se_root_master ""
set se_upper_layers 0
foreach {name setting} {se_leaf_size scan_enable_leaf_size se_leaf_master scan_enable_leaf_buffer
        se_upper_master scan_enable_upper_buffer se_fanout scan_enable_fanout se_hop scan_enable_hop
        se_root_master scan_enable_root_buffer se_upper_layers scan_enable_upper_layers} {
    if {[info exists $setting]} {
        set $name [set $setting]
    }
}

proc split_by_location {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 $half-1] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}

proc centre_of {items} {
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {round($x / double([llength $items]))}] [expr {round($y / double([llength $items]))}]]
}

# a placed buffer of the tree, its input on net, and the net that it drives
proc tree_buffer {master net x y {leaf 0}} {
    set block [ord::get_db_block]
    set name scan_enable_$::se_index
    incr ::se_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block $name]
    # A net from one buffer of the tree to the next is routed in the clock
    # nets' layers, whose wires are about half as resistive as the lowest
    # signal layers'. Nets into the flops stay with the signals.
    if {$::se_upper_layers && !$leaf} {
        $out setSigType CLOCK
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend ::tree_buffers $buffer
    return $out
}

# repeaters from (x, y) on net towards (tx, ty), a hop apart; returns the
# net and location that the last one drives
proc repeat_towards {net x y tx ty} {
    set hop [expr {$::se_hop * $::dbu}]
    set steps [expr {int(ceil((abs($tx - $x) + abs($ty - $y)) / $hop)) - 1}]
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / ($steps + 1)}]
        set rx [expr {round($x + $fraction * ($tx - $x))}]
        set ry [expr {round($y + $fraction * ($ty - $y))}]
        set net [tree_buffer $::se_upper_master $net $rx $ry]
    }
    return $net
}

# a buffer for a group of sinks, fed from net at (x, y)
proc grow {net x y items} {
    lassign [centre_of $items] cx cy
    set net [repeat_towards $net $x $y $cx $cy]
    if {[llength $items] <= $::se_leaf_size} {
        set out [tree_buffer $::se_leaf_master $net $cx $cy 1]
        foreach item $items {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $out
        }
        return
    }
    fan_out [tree_buffer $::se_upper_master $net $cx $cy] $cx $cy $items
}

# the groups of a buffer at (x, y) that drives net
proc fan_out {net x y items} {
    set size [expr {int(ceil([llength $items] / double($::se_fanout)))}]
    if {$size < $::se_leaf_size} {
        set size $::se_leaf_size
    }
    foreach group [split_by_location $items $size] {
        grow $net $x $y $group
    }
}

# tree root: the scan_en port's net, past its port buffers
set root [[$block findBTerm scan_en] getNet]
while {[set load [load_of $root]] ne "" && [regexp {^BUF} [[$load getMaster] getName]]} {
    set root [output_net $load]
}
set root_driver [driver_of $root]
if {$root_driver ne ""} {
    lassign [[$root_driver findITerm Y] getAvgXY] found root_x root_y
} else {
    set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The timing-driven placement has already buffered the enable, with
# inverter pairs among the buffers. That tree is taken out, and each pin
# keeps its polarity. An inverter from synthesis is logic and stays.
set old_tree {}
set sinks {0 {} 1 {}}
set block_pins {}
proc collect_sinks {net parity} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inverter [regexp {^(INV|CKINV)} $master]
        set repeater [expr {[regexp {^(BUF|HB)} $master] || ($inverter && ![regexp {^_[0-9]+_$} [$inst getName]])}]
        if {$repeater && ![$inst isDoNotTouch]} {
            lappend ::old_tree $inst
            collect_sinks [output_net $inst] [expr {$inverter ? 1 - $parity : $parity}]
        } else {
            lassign [$iterm getAvgXY] found x y
            if {[[$inst getMaster] isBlock]} {
                if {$parity != 0} {
                    error "scan: block pin [$inst getName]/[[$iterm getMTerm] getName] behind an odd number of inverters"
                }
                lappend ::block_pins [list $iterm $x $y]
            } else {
                dict lappend ::sinks $parity [list $iterm $x $y]
            }
        }
    }
}
collect_sinks $root 0
foreach inst $old_tree {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

set se_index 0
set tree_buffers {}
# a strong buffer beside the root's driver takes the whole tree
if {$se_root_master ne ""} {
    set root [tree_buffer $se_root_master $root $root_x $root_y]
}
set root_buffers [llength $tree_buffers]
# block pins: on each side of the root, along the longer side of the pins'
# box, one chain from the root to the nearest pin, then on to the nearest of
# the rest, with a buffer beside each pin and repeaters between
set sides {{} {}}
if {[llength $block_pins] > 0} {
    set pxs [lmap item $block_pins {lindex $item 1}]
    set pys [lmap item $block_pins {lindex $item 2}]
    set along [expr {[tcl::mathfunc::max {*}$pxs] - [tcl::mathfunc::min {*}$pxs]
        >= [tcl::mathfunc::max {*}$pys] - [tcl::mathfunc::min {*}$pys] ? 1 : 2}]
    set start [expr {$along == 1 ? $root_x : $root_y}]
    foreach item $block_pins {
        set side [expr {[lindex $item $along] >= $start ? 0 : 1}]
        lset sides $side [concat [lindex $sides $side] [list $item]]
    }
}
foreach pending $sides {
    set net $root
    set x $root_x
    set y $root_y
    while {[llength $pending] > 0} {
        set nearest 0
        set distance ""
        for {set index 0} {$index < [llength $pending]} {incr index} {
            lassign [lindex $pending $index] iterm px py
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance eq "" || $d < $distance} {
                set nearest $index
                set distance $d
            }
        }
        lassign [lindex $pending $nearest] iterm px py
        set pending [lreplace $pending $nearest $nearest]
        set net [tree_buffer $se_upper_master [repeat_towards $net $x $y $px $py] $px $py]
        $iterm disconnect
        $iterm connect $net
        set x $px
        set y $py
    }
}
set direct_buffers [expr {[llength $tree_buffers] - $root_buffers}]

# With a trunk, the sinks are cut into slices a hop wide across the longer
# side of their box, and a chain of buffers along the middle of the box
# feeds each slice's own tree in turn, so that no sink is reached by way of
# the middle of the whole box.
proc grow_on_trunk {net x y items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    set along [expr {$high_x - $low_x >= $high_y - $low_y ? 1 : 2}]
    set low [expr {$along == 1 ? $low_x : $low_y}]
    set high [expr {$along == 1 ? $high_x : $high_y}]
    set middle [expr {$along == 1 ? ($low_y + $high_y) / 2 : ($low_x + $high_x) / 2}]
    set start [expr {$along == 1 ? $x : $y}]
    set width [expr {$::se_hop * $::dbu}]
    set count [expr {max(1, int(ceil(($high - $low) / double($width))))}]
    set width [expr {($high - $low) / double($count)}]
    set slices [lrepeat $count {}]
    foreach item $items {
        set index [expr {min($count - 1, int(([lindex $item $along] - $low) / $width))}]
        lset slices $index [concat [lindex $slices $index] [list $item]]
    }
    # slices in order of their distance from the root, on each side of it
    set order {}
    for {set index 0} {$index < $count} {incr index} {
        set centre [expr {$low + ($index + 0.5) * $width}]
        lappend order [list $index [expr {$centre - $start}]]
    }
    foreach side {1 -1} {
        set chain {}
        foreach entry [lsort -real -index 1 [lmap entry $order {list [lindex $entry 0] [expr {$side * [lindex $entry 1]}]}]] {
            lassign $entry index offset
            if {$offset < 0 && $side == 1 || $offset <= 0 && $side == -1 || [llength [lindex $slices $index]] == 0} {
                continue
            }
            lappend chain $index
        }
        # each node of the trunk drives the next and the buffer of its own
        # slice; the last slice's buffer ends the trunk
        set trunk_net $net
        set trunk_x $x
        set trunk_y $y
        foreach index $chain {
            set slice [lindex $slices $index]
            if {$index == [lindex $chain end]} {
                grow $trunk_net $trunk_x $trunk_y $slice
                break
            }
            set centre [expr {round($low + ($index + 0.5) * $width)}]
            if {$along == 1} {
                set node_x $centre
                set node_y [expr {round($middle)}]
            } else {
                set node_x [expr {round($middle)}]
                set node_y $centre
            }
            set trunk_net [tree_buffer $::se_upper_master \
                [repeat_towards $trunk_net $trunk_x $trunk_y $node_x $node_y] $node_x $node_y]
            set trunk_x $node_x
            set trunk_y $node_y
            grow $trunk_net $node_x $node_y $slice
        }
    }
}

if {[llength [dict get $sinks 0]] > 0} {
    if {[info exists scan_enable_trunk] && $scan_enable_trunk} {
        grow_on_trunk $root $root_x $root_y [dict get $sinks 0]
    } else {
        grow $root $root_x $root_y [dict get $sinks 0]
    }
}
set inverted [dict get $sinks 1]
if {[llength $inverted] > 0} {
    lassign [centre_of $inverted] x y
    set net [repeat_towards $root $root_x $root_y $x $y]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_R] scan_enable_inverted]
    set out [odb::dbNet_create $block scan_enable_inverted]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $out
    lappend tree_buffers $inverter
    grow $out $x $y $inverted
}

# Timing repair in the functional mode, where the enable is constant, would
# otherwise take the tree apart for area and rebuild it as long chains.
if {[info exists scan_enable_kept] && $scan_enable_kept} {
    foreach buffer $tree_buffers {
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
}
global_connect
puts "scan: enable tree of [llength $tree_buffers] cells ($direct_buffers to [llength $block_pins] block pins), [llength $old_tree] placement buffers taken out, over [llength [dict get $sinks 0]] pins and [llength $inverted] inverted"
