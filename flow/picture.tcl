set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
if {$::env(FLOW_LEVEL) eq "nyeri_lbr"} {
    read_lef $::env(FLOW_PARTITION_VIEWS)/lbr_partition.lef
}
read_def $::env(FLOW_DEF)

set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1600 {*}$hidden $::env(FLOW_PICTURE)

# west column and middle strip of the top, where its cells stand
if {$::env(FLOW_LEVEL) eq "nyeri_lbr"} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    save_image -width 1600 -area [list 0 [expr {0.3 * $height}] [expr {0.4 * $width}] [expr {0.7 * $height}]] {*}$hidden \
        [file rootname $::env(FLOW_PICTURE)]_column.png
}
