# arguments
set sources [lassign $argv level output kit]
set parameters {}
while {[lindex $sources 0] eq "-G"} {
    lappend parameters -parameter [lindex $sources 1]
    set sources [lrange $sources 2 end]
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
file mkdir $output

set_thread_count 4

# slow corner, RVT and LVT, with the SRAM last because the first library sets the units
set vts {RVT LVT}
if {[info exists ::env(SYNTH_SLVT)] && $::env(SYNTH_SLVT)} {
    lappend vts SLVT
}
foreach vt $vts {
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
foreach vt {RVT LVT} {
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libraries/fakeram7_64x256.lib

# approved view
set dont_use_file [open $kit/dont_use.txt]
set_dont_use -quiet [split [string trim [read $dont_use_file]]]
close $dont_use_file

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Registers keep their names, polarity and twins, so that the sign-off RTL
# check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set options {}
if {$level eq "nyeri_lbr"} {
    lappend options -blackbox lbr_partition
}
read_rtl -top $level -language 1364-2005 {*}$options {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers, so the
# registers take their clock at zero latency here instead of behind an
# estimated tree.
set_clock_latency 0 [all_clocks]

# instantiated clock gates stay as written, also where always enabled
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort high -stages $output/stages

# results
write_netlist $output/synth.v
write_register_record $output/registers.tsv
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_design_area > $output/area.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 > $output/timing.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to [all_registers -clock $name -data_pins] -path_count 5 > $output/timing_$name.txt
}
