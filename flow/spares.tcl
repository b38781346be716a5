set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# spare masters from the approved view
set masters {}
foreach name [list {*}$spare_cells $spare_tie_cell] {
    set master [[ord::get_db] findMaster $name]
    set barred [lmap pattern $dont_use {expr {[string match $pattern $name] ? $pattern : [continue]}}]
    if {$master eq "NULL" || [llength $barred] > 0} {
        error "spares: $name is no cell of the approved view"
    }
    lappend masters $master
}
set tie_master [lindex $masters end]
set group_width 0
foreach master $masters {
    incr group_width [$master getWidth]
}

# rows by height
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# lattice points clear of the macros
# The lattice is centred on the core. A point whose group would come within
# the clearance of a macro is left out rather than moved, so the groups keep
# one pitch, and none stands in an SRAM pin channel, whose rows the hold
# buffers fill.
lassign [lmap value $spare_pitch {expr {round($value * $dbu)}}] pitch_x pitch_y
set clearance [expr {round($spare_clearance * $dbu)}]
set columns [expr {[$core dx] / $pitch_x}]
set lines [expr {[$core dy] / $pitch_y}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch_y) / 2}]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {$first_x + $column * $pitch_x - $group_width / 2}]
        set x [expr {$x - ($x - [$core xMin]) % $site_width}]
        set y [lindex $row_ys [expr {max(0, ($first_y + $line * $pitch_y - [lindex $row_ys 0]) / $row_height)}]]
        set clear 1
        foreach macro $macros {
            set box [$macro getBBox]
            if {$x < [$box xMax] + $clearance && $x + $group_width > [$box xMin] - $clearance
                    && $y < [$box yMax] + $clearance && $y + $row_height > [$box yMin] - $clearance} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend points [list $x $y]
        }
    }
}
set kinds [llength $spare_cells]
if {[llength $points] * $kinds != $spare_count} {
    error "spares: the lattice of $columns by $lines holds [llength $points] groups of $kinds, not $spare_count spares"
}

# groups side by side in one row, each with a tie cell
set spares {}
set ties {}
set targets [dict create]
foreach point $points {
    lassign $point x y
    set group [llength $ties]
    set tie [odb::dbInst_create $block $tie_master spare_tie_$group]
    set tie_net [odb::dbNet_create $block spare_low_$group]
    [$tie findITerm L] connect $tie_net
    lappend ties $tie
    foreach master $masters {
        if {$master eq $tie_master} {
            set inst $tie
        } else {
            set inst [odb::dbInst_create $block $master spare_[llength $spares]]
            lappend spares $inst
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    $pin connect $tie_net
                }
            }
        }
        $inst setOrient [dict get $rows $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set targets [$inst getName] [list $x $y]
        incr x [$master getWidth]
    }
}
global_connect

# legal places for the spares alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# A spare pushed more than two pitches from its point has found no room
# there, and the lattice no longer covers the core evenly. On the routed
# partition a few go up to 17 um, past cells that the repair placed after
# the tree.
set reach [expr {2 * min($pitch_x, $pitch_y)}]
set farthest 0
dict for {name target} $targets {
    lassign [[$block findInst $name] getLocation] x y
    set moved [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    set farthest [expr {max($farthest, $moved)}]
    if {$moved > $reach} {
        error "spares: $name moved [microns $moved] um from its lattice point"
    }
}

# gates and ties kept from repair
# The flops stay free, since the tree builder stops at a kept flop.
set kept [lmap inst [concat $spares $ties] {
    if {[$inst findITerm CLK] ne "NULL"} continue
    $inst getName
}]
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap tie $ties {[[$tie findITerm L] getNet] getName}]]
puts [format "spares: %d cells in %d groups on a lattice of %d by %d at %s um, moved %.2f um at most" \
    [llength $spares] [llength $ties] $columns $lines $spare_pitch [microns $farthest]]
