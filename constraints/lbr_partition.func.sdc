set_cmd_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 714 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode holds scan shift and the test bypasses off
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

# Budgets count from the mean register clock, which the top's tree lines up
# with its own. The far end of each port is a register in the top's west
# column or a top port on the east edge. The top's share is 115 ps of clock to
# output, 0.9 ps/um of repeated wire, 25 ps of setup and 5% derate, and the
# partition keeps the rest of the 693 ps. The reset keeps 30 ps more inside
# the partition for its buffer tree.
#
#   ports        far end                           route   top share  budget
#   bc_* in      broadcast register, mid-height    180 um     291     360
#   rst_n        reset register, mid-height        180 um     291     330
#   cfg_* in     bridge, north end of the column   325 um     428     450
#   cfg_* out    bridge, north end of the column   325 um     334     360
#   bc_credit    broadcast register, mid-height    180 um     196     300
#   set_*        east port through a strip buffer    5 um     413     420

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# broadcast link
set_input_delay {*}$core -max 360 [get_ports {bc_valid bc_body* bc_layers*}]
set_input_delay {*}$core -min 0 [get_ports {bc_valid bc_body* bc_layers*}]
set_output_delay {*}$core -max 300 [get_ports bc_credit]
set_output_delay {*}$core -min 0 [get_ports bc_credit]

# reset register of the top
set_input_delay {*}$core -max 330 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# configuration port
set_input_delay {*}$core -max 450 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$core -max 360 [get_ports {cfg_ack cfg_rdata* cfg_busy*}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ack cfg_rdata* cfg_busy*}]

# setup port
set_input_delay {*}$core -max 420 [get_ports set_ready]
set_input_delay {*}$core -min 0 [get_ports set_ready]
set_output_delay {*}$core -max 420 [get_ports {set_valid set_layer* set_data*}]
set_output_delay {*}$core -min 0 [get_ports {set_valid set_layer* set_data*}]

# test ports at half the period
set_input_delay {*}$core -max 357 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 357 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
