set_cmd_units -time ps -capacitance fF

# core and fabric clocks
create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name fab_clk -period 1111 [get_ports fab_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 33 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# functional mode holds scan shift and the reset bypasses off
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# geometry port, west edge
set_input_delay {*}$core -max 290 [get_ports {geo_valid geo_data*}]
set_input_delay {*}$core -min 0 [get_ports {geo_valid geo_data*}]
set_output_delay {*}$core -max 290 [get_ports geo_ready]
set_output_delay {*}$core -min 0 [get_ports geo_ready]

# setup ports, east edge
set_input_delay {*}$core -max 360 [get_ports set*_ready]
set_input_delay {*}$core -min 0 [get_ports set*_ready]
set_output_delay {*}$core -max 360 [get_ports {set*_valid set*_layer* set*_data*}]
set_output_delay {*}$core -min 0 [get_ports {set*_valid set*_layer* set*_data*}]

# AHB-Lite slave, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 500 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# memory-fabric return bus, north in and south out
set_input_delay {*}$fabric -max 555 [get_ports mfn_data*]
set_input_delay {*}$fabric -min 0 [get_ports mfn_data*]
set_output_delay {*}$fabric -max 555 [get_ports mfs_data*]
set_output_delay {*}$fabric -min 0 [get_ports mfs_data*]

# test ports at half the period of their chain's clock, chain 3 on the fabric clock
set_input_delay {*}$core -max 357 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 3} {
        set clock $fabric
        set budget 556
    } else {
        set clock $core
        set budget 357
    }
    set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# The resets are asserted at any time and pass through their own
# synchronizers, so they are bounded to one core period from the pin.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency 714 -from [get_ports {core_rst_n fab_rst_n}]
# a reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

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
