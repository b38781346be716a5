set_cmd_units -time ps -capacitance fF

# core and fabric clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 33 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# scan shift: reset bypasses on, both resets held off
# The tester keeps the reset pins high while the chains shift, so neither
# reaches a flop through the bypass in this mode. The scan enable is left
# free: the timer passes no clock edge through a clock gate whose test
# enable is held at 1, which would leave every gated register's shift path
# untimed.
set_case_analysis 1 [get_ports {test_mode core_rst_n fab_rst_n}]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# every port at 3 ns from the mean register clock of its interface
set core_inputs {geo_valid geo_data* set*_ready test_mode core_rst_n}
set core_outputs {geo_ready set*_valid set*_layer* set*_data*}
set fabric_inputs {fab_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready mfn_data*}
set fabric_outputs {ahb_hreadyout ahb_hresp ahb_hrdata* mfs_data*}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 3} {
        lappend fabric_inputs "scan_in\[$chain\]"
        lappend fabric_outputs "scan_out\[$chain\]"
    } else {
        lappend core_inputs "scan_in\[$chain\]"
        lappend core_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core -max 3000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 3000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$fabric -max 3000 [get_ports $fabric_inputs]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_inputs]
set_output_delay {*}$fabric -max 3000 [get_ports $fabric_outputs]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_outputs]

# The clocks are asynchronous. Every crossing ends at a synchronizer or at
# held data that a synchronized handshake qualifies, so it is bounded to one
# core period.
set_max_delay -ignore_clock_latency 714 -from [get_clocks core_clk] -to [get_clocks fab_clk]
# no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# crossings into the core domain, as above
set_max_delay -ignore_clock_latency 714 -from [get_clocks fab_clk] -to [get_clocks core_clk]
# no hold relation between the clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The scan enable reaches the chains of both clocks. It is static while the
# chains shift: the tester sets it before the first shift edge and changes it
# only after the last, so it is an asynchronous input here, bounded to one
# core period from the pin into either clock like every crossing.
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay -ignore_clock_latency 714 -from [get_ports scan_en]
# Of that bound, the partitions' own shift constraints take 470 ps from their
# pins, so the top reaches each partition's pin within the other 244 ps.
set_max_delay -ignore_clock_latency 244 -from [get_ports scan_en] -to [get_pins u_part*/scan_en]
# a static enable has no hold relation to either clock
set_false_path -hold -from [get_ports scan_en]
