read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

# physical cells
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]

# layout netlist as it stands
write_verilog -remove_cells $physical $::env(EQUIV_LAYOUT)

# copy for the check
# The scan outputs leave the ports, as they leave the reference. Scan inputs
# that no chain reaches yet are tied to scan_en, which the check holds at 0,
# because the checker refuses a compared pin without a driver.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set open 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
        $scan_in connect $scan_enable
        incr open
    }
}
puts "equiv: [file tail $::env(EQUIV_DATABASE)], $open scan inputs outside the chains tied to scan_en"
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
