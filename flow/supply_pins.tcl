# supply pins of the partition's abstract
# A drop analysis of the top draws a block's current in at the middle of each
# of its supply pin shapes, so a strap given whole as one shape takes all its
# current at one point. The M6 straps are written in pieces instead, one for
# each pitch of the top's M7 straps and cut midway between them, so that the
# current enters along the strap as it does in the block. The pieces overlap
# at the cuts, and the top's power grid stage fails if an M7 strap crosses a
# cut.
set supply_pin_pitch 10.8
set supply_pin_first_cut 9.154
set supply_pin_overlap 0.1

proc cut_supply_pins {lef} {
    global supply_pin_pitch supply_pin_first_cut supply_pin_overlap
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file

    set result {}
    set pin ""
    set layer ""
    set pieces 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        }
        if {$pin ni {VDD VSS} || $layer ne "M6" ||
            ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] ||
            $x2 - $x1 < $y2 - $y1} {
            lappend result $line
            continue
        }

        # cuts at least half a pitch from either end
        set cuts {}
        for {set cut $supply_pin_first_cut} {$cut < $x2} {set cut [expr {$cut + $supply_pin_pitch}]} {
            if {$cut > $x1 + $supply_pin_pitch / 2 && $cut < $x2 - $supply_pin_pitch / 2} {
                lappend cuts $cut
            }
        }
        set low $x1
        foreach high [concat $cuts [list $x2]] {
            set left [expr {max($x1, $low - $supply_pin_overlap / 2)}]
            set right [expr {min($x2, $high + $supply_pin_overlap / 2)}]
            lappend result [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
            set low $high
            incr pieces
        }
    }
    if {$pieces == 0} {
        error "no M6 supply strap found in $lef"
    }

    set file [open $lef w]
    puts -nonewline $file [join $result \n]
    close $file
    puts "abstract: M6 supply straps written as $pieces pieces"
}
