source [file join [file dirname [info script]] common.tcl]

# fill every row
# Fillers of each threshold voltage, since a row gap takes the implant of its
# neighbours, and no decap: a decap cell placed after routing can break
# spacing to the wires beside it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# netlist names
# A netlist reader refuses a net named like a cell, as the stage that builds
# a tree may name a buffer and the net that it drives alike, so such nets
# take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from cells"

# A netlist writer names a port's wire after the port, so a net that bears a
# port's name but no longer reaches that port, as where the stage before put
# a buffer between a partition's pin and the port, would be joined to the
# port's own net. Such a net takes the suffix too.
set renamed 0
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from ports"

write_db $::env(FLOW_OUTPUT)/final.odb
write_def $::env(FLOW_OUTPUT)/final.def
