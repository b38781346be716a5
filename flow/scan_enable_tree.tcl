set block [ord::get_db_block]

# Each cluster of sinks gets a buffer at its centre, and the buffers are
# clustered again until few enough remain for the port's net. Clusters come
# from halving the longer side of their box, so they stay compact.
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
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# tree root: the scan_en port's net, past its port buffers
set root [[$block findBTerm scan_en] getNet]
while {[set load [load_of $root]] ne "" && [regexp {^BUF} [[$load getMaster] getName]]} {
    set root [output_net $load]
}

# The timing-driven placement has already buffered the enable, with
# inverter pairs among the buffers. That tree is taken out, and each pin
# keeps its polarity. An inverter from synthesis is logic and stays.
set old_tree {}
set sinks {0 {} 1 {}}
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
            dict lappend ::sinks $parity [list $iterm $x $y]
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

# leaves drive up to 32 pins, the levels above up to 8 buffers
set upper_master BUFx6f_ASAP7_75t_R
if {[info exists scan_enable_upper_buffer]} {
    set upper_master $scan_enable_upper_buffer
}
proc build_tree {root sinks prefix} {
    set block [ord::get_db_block]
    set level 0
    set items $sinks
    set buffers 0
    while {[llength $items] > 8} {
        incr level
        set size [expr {$level == 1 ? 32 : 8}]
        set master [[ord::get_db] findMaster [expr {$level == 1 ? "BUFx4f_ASAP7_75t_R" : $::upper_master}]]
        set next {}
        set index 0
        foreach cluster [split_by_location $items $size] {
            set name ${prefix}_${level}_$index
            incr index
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block $name]
            lassign [centre_of $cluster] x y
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            foreach item $cluster {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm Y] connect $net
            set input [$buffer findITerm A]
            $input connect $root
            lappend next [list $input $x $y]
            lappend ::tree_buffers $buffer
            incr buffers
        }
        set items $next
    }
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    return $buffers
}

set tree_buffers {}
set buffers [build_tree $root [dict get $sinks 0] scan_enable]
set inverted [dict get $sinks 1]
if {[llength $inverted] > 0} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_R] scan_enable_inverted]
    set net [odb::dbNet_create $block scan_enable_inverted]
    lassign [centre_of $inverted] x y
    $inverter setLocation [expr {round($x)}] [expr {round($y)}]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    incr buffers [expr {1 + [build_tree $net $inverted scan_enable_inverted]}]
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
puts "scan: enable tree of $buffers buffers, [llength $old_tree] placement buffers taken out, over [llength [dict get $sinks 0]] pins and [llength $inverted] inverted"
