# A hold buffer on the clock pin of one register, a path that no kind of
# the trace claims.
read_db $::env(HOLD_BAD_INPUT)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold999999]
$buffer setLocation {*}[$flop getLocation]
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block hold999999_net]
$clock_pin disconnect
$clock_pin connect $net
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $net

puts "hold buffer hold999999 before [$flop getName]/CLK"
write_db $::env(HOLD_BAD_OUTPUT)
