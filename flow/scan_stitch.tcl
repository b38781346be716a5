set block [ord::get_db_block]

# clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc output_of {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $pin connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] {}} $name]]
        $bterm connect $net
    }
    return $net
}

# scan flops by clock, with their places
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source $inst]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked by '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# height of a chain's ports on the west edge
proc port_height {chain} {
    set block [ord::get_db_block]
    set total 0
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set box [[$block findBTerm $name] getBBox]
        incr total [expr {[$box yMin] + [$box yMax]}]
    }
    return $total
}

# Flops are taken in columns of the settings' width, and in each column the
# flops behind one clock net follow each other, so that a shift path mostly
# stays under one clock gate. Neighbours under different gates had branches
# that part near the root, and their shift paths took most of the hold
# buffers.
proc eastward {members ascending} {
    set width [expr {round($::scan_column_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach entry $members {
        lassign $entry inst x y
        set column [expr {$x / $width}]
        if {!$ascending} {
            set column [expr {-$column}]
            set x [expr {-$x}]
        }
        set clock_net [[[$inst findITerm CLK] getNet] getName]
        lappend keyed [list $entry $column $clock_net $x]
    }
    set sorted [lsort -integer -index 3 $keyed]
    set sorted [lsort -index 2 $sorted]
    set sorted [lsort -integer -index 1 $sorted]
    return [lmap item $sorted {lindex $item 0}]
}

# A chain starts and ends on the flop nearest its port among those on the
# clock port's own net, where its half of the band has one. A first flop
# behind a late clock gate took six hold buffers on its scan input, which
# left too little setup for the top's wire to the partition's pin.
proc to_front {order port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set best ""
    set index 0
    foreach entry $order {
        lassign $entry inst x y
        if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0} {
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best eq ""} {
        return $order
    }
    return [concat [list [lindex $order $best]] [lreplace $order $best $best]]
}

# chains by location
# A clock's flops are cut into bands of equal count from south to north, and
# the bands take the chains in the order of their ports up the west edge.
# Each chain runs east along the lower half of its band and back west along
# the upper half, so that it starts and ends near its ports.
dict for {clock chains} $scan_chains {
    set chains [lsort -command {apply {{a b} {expr {[port_height $a] - [port_height $b]}}}} $chains]
    set members [lsort -integer -index 2 [dict get $flops $clock]]
    set count [llength $chains]
    set total [llength $members]
    for {set band 0} {$band < $count} {incr band} {
        set chain [lindex $chains $band]
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set slice [lrange $members $first $last]
        set half [expr {[llength $slice] / 2}]
        set order [concat [to_front [eastward [lrange $slice 0 [expr {$half - 1}]] 1] "scan_in\[$chain\]"] \
            [lreverse [to_front [lreverse [eastward [lrange $slice $half end] 0]] "scan_out\[$chain\]"]]]

        set previous [port_net "scan_in\[$chain\]"]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [output_of $inst]
        }

        # the scan output leaves its tie cell for the chain's last flop
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$bterm getNet]
        $bterm disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        $bterm connect $previous
        puts "scan: chain $chain on $clock, [llength $order] flops"
    }
}
