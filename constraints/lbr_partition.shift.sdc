set_cmd_units -time ps -capacitance fF

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift holds the test bypasses on
set_case_analysis 1 [get_ports test_mode]
# The scan enable is left free. The timer drops the clock arc of a clock
# gate whose test enable is held at 1, which would leave every gated
# register unclocked. Free, it times the shift paths and the capture paths
# at the shift period.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so its arcs take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port but the scan enable at 3 ns from the mean register clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
        lappend inputs $port
    }
}
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The scan enable is static while the chains shift: the tester sets it before
# the first shift edge and changes it only after the last. The top bounds it
# to one core period from its own pin to every flop and clock gate, and gives
# the partition this share of that bound, from the partition's pin.
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay -ignore_clock_latency 470 -from [get_ports scan_en]
# a static enable has no hold relation to the clock
set_false_path -hold -from [get_ports scan_en]
