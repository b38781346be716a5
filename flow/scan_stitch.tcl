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
        set order [concat \
            [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]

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
