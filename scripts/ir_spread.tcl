# The sign-off analysis draws a hardened block's current at the middle of each
# of its supply pin shapes, which for the partition are whole M6 straps. In
# the partition the current enters those straps through its M5 straps all
# along them, so here each strap of the abstract is cut into pieces of one M5
# pitch before the top grid is solved. IR_SEGMENT = 0 keeps the straps whole.

proc fail {message} {
    puts "ir: FAIL $message"
    exit 1
}

foreach name {IR_DEF IR_LEFS IR_BLOCK_LEF IR_BLOCK_REPORT IR_POWER IR_VSRC_VDD IR_VSRC_VSS IR_SEGMENT
        IR_LIMIT IR_VOLTS IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [list $::env(IR_DEF) {*}$::env(IR_LEFS) $::env(IR_BLOCK_LEF) $::env(IR_BLOCK_REPORT) \
        $::env(IR_POWER) $::env(IR_VSRC_VDD) $::env(IR_VSRC_VSS)] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
set segment $::env(IR_SEGMENT)
set limit $::env(IR_LIMIT)
set volts $::env(IR_VOLTS)
set out $::env(IR_OUT)
file mkdir $out

# the partition's power, from its own sign-off report
set handle [open $::env(IR_BLOCK_REPORT)]
set text [read $handle]
close $handle
if {![regexp {"power_mw": *([0-9.eE+-]+)} $text -> block_mw]} {
    fail "no power_mw in $::env(IR_BLOCK_REPORT)"
}

# the abstract with its supply straps cut into pieces
proc cut_rect {x1 y1 x2 y2 step} {
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    set long [expr {max($dx, $dy)}]
    if {$step <= 0 || $long <= $step} {
        return [list [list $x1 $y1 $x2 $y2]]
    }
    set count [expr {int(ceil($long / $step))}]
    set rects {}
    for {set i 0} {$i < $count} {incr i} {
        if {$dx >= $dy} {
            set a [format %.3f [expr {$x1 + $dx * $i / $count}]]
            set b [format %.3f [expr {$x1 + $dx * ($i + 1) / $count}]]
            lappend rects [list $a $y1 $b $y2]
        } else {
            set a [format %.3f [expr {$y1 + $dy * $i / $count}]]
            set b [format %.3f [expr {$y1 + $dy * ($i + 1) / $count}]]
            lappend rects [list $x1 $a $x2 $b]
        }
    }
    return $rects
}
set handle [open $::env(IR_BLOCK_LEF)]
set lines [split [read $handle] \n]
close $handle
set block_lef [file join $out block.lef]
set handle [open $block_lef w]
set supply ""
set pieces 0
set straps 0
set block_name ""
foreach line $lines {
    regexp {^\s*MACRO\s+(\S+)} $line -> block_name
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> supply]} {
        puts $handle $line
        continue
    }
    if {$supply ne "" && [regexp "^\\s*END\\s+$supply\\s*$" $line]} {
        set supply ""
    }
    if {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        incr straps
        foreach rect [cut_rect $x1 $y1 $x2 $y2 $segment] {
            puts $handle "${indent}RECT [join $rect { }] ;"
            incr pieces
        }
        continue
    }
    puts $handle $line
}
close $handle
if {$block_name eq ""} {
    fail "no MACRO in $::env(IR_BLOCK_LEF)"
}
if {$straps == 0} {
    fail "no supply RECT in $::env(IR_BLOCK_LEF)"
}
puts "ir: partition supply straps $straps, cut into $pieces pieces at a step of $segment um"

foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_lef $block_lef
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The kit's resistances: the platform's wire figures (kohm/um at the
# narrowest width) times each layer's narrowest width give ohms a square, and
# its via figures ohms a cut. It gives none for M8 and M9, which take M7's
# figure a square, as the sign-off command does ('signoff help closing').
set per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02
    M7 1.25311E-02}
set per_cut {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03}
set dbu [$block getDbUnitsPerMicron]
dict for {name value} $per_um {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / $dbu}]
}
set m7 [[$tech findLayer M7] getResistance]
[$tech findLayer M8] setResistance $m7
[$tech findLayer M9] setResistance $m7
dict for {name value} $per_cut {
    [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
}

# instance powers: the sign-off run's workload, and each partition's own run
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    fail "unexpected header in $::env(IR_POWER): $header"
}
set powered 0
set total 0.0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "unparsed line in $::env(IR_POWER): $line"
    }
    lassign $fields name cell - - - watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # a reader that keeps the layout's escapes
        set name [string map {[ \\[ ] \\]} $name]
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        fail "instance $name of $::env(IR_POWER) is not in the layout"
    }
    if {[[$inst getMaster] getName] eq $block_name} {
        set watts [expr {$block_mw / 1000.0}]
    }
    if {$watts > 0} {
        set_pdnsim_inst_power -inst $name -power $watts
        incr powered
        set total [expr {$total + $watts}]
    }
}
close $handle
puts [format "ir: %d instances draw %.1f mW, each partition %.1f mW" $powered [expr {$total * 1000}] $block_mw]

# The solver feeds a net over its pins; the top's supply pins are plain
# straps here, and the bumps the sources.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

# the bumps of the power grid stage, at the supply of this analysis
foreach net_name {VDD VSS} level [list $volts 0.0] {
    set handle [open $::env(IR_VSRC_$net_name)]
    set bumps [split [string trim [read $handle]] \n]
    close $handle
    set handle [open [file join $out $net_name.vsrc] w]
    foreach bump $bumps {
        set fields [split $bump ,]
        if {[llength $fields] != 4} {
            fail "unparsed line in $::env(IR_VSRC_$net_name): $bump"
        }
        puts $handle "[join [lrange $fields 0 2] ,], $level"
    }
    close $handle
    puts "ir: $net_name fed at [llength $bumps] bumps"
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $volts
    }
}

set failed 0
foreach net_name {VDD VSS} level [list $volts 0.0] {
    analyze_power_grid -net $net_name -vsrc [file join $out $net_name.vsrc] \
        -voltage_file [file join $out $net_name.voltage.csv]
    set handle [open [file join $out $net_name.voltage.csv]]
    gets $handle header
    set worst 0.0
    set worst_block 0.0
    set where ""
    set rows 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            fail "unparsed line in $net_name.voltage.csv: $line"
        }
        lassign $fields inst - - x y voltage
        set drop [expr {abs($voltage - $level)}]
        incr rows
        if {[[[$block findInst $inst] getMaster] getName] eq $block_name} {
            set worst_block [expr {max($worst_block, $drop)}]
        }
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    close $handle
    if {$rows == 0} {
        fail "no voltages for $net_name"
    }
    set pct [expr {100.0 * $worst / $volts}]
    set verdict pass
    if {$pct > $limit} {
        set verdict FAIL
        set failed 1
    }
    puts [format "ir: %s worst drop %.2f%% (%.1f mV) at %s, at the partitions' pins %.2f%%, limit %.2f%%, %s" \
        $net_name $pct [expr {$worst * 1000}] $where [expr {100.0 * $worst_block / $volts}] $limit $verdict]
}
exit $failed
