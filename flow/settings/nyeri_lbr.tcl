# wire estimates in kohm and fF per um
# horizontal signals take the mean of M2, M4 and M6, vertical ones that of
# M3, M5 and M7, as the global routes use them all, and clocks that of M5
set signal_wire {-h_resistance 0.0261 -h_capacitance 0.183 -v_resistance 0.0227 -v_capacitance 0.158}
set clock_wire {-resistance 0.0193 -capacitance 0.172}

# floorplan
# The column is widened beyond the die plan's for the routes between the
# SRAM stack, the broadcast register and the partition pins, and the middle
# strip grows with it to keep the die square. The partition outline follows
# the die plan alone.
source [file join [file dirname [info script]] die.tcl]
set column_extra 24.0
set core_margin 1.08
set macro_halo {2.0 2.0}
set strip_utilization 0.55
set port_buffer BUFx4_ASAP7_75t_R
# the west and north ports' buffers are held against repair, so they come
# in a fast flavour
set edge_port_buffer BUFx6f_ASAP7_75t_L
set sram_gap 1.92
set pin_layer M4
set column_pin_layer M5
set bus_pin_layer M7
set west_pins {geo_* scan_* test_mode core_clk core_rst_n}
set north_pins {ahb_* fab_clk fab_rst_n}
set bus_in_pins {mfn_data*}
set bus_out_pins {mfs_data*}
set east_pins {set*_*}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_reach 30.0

# power grid
# M5, M6 and M7 offsets follow the strips
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4}
set m7_strap {width 0.544 spacing 0.48 pitch 10.8}
set m8_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}
set bump_pitch 50.0
set bump_size 16.0
set supply_volts 0.63

# placement
set sram_register_reach 10.0
set signal_layers M2-M7
set clock_layers M4-M7
# chains 0 to 2 on the core clock and 3 on the fabric clock
set scan_chains {core_clk {0 1 2} fab_clk {3}}
# setup slack kept at placement for the tree's skew and leaf slew
set placed_setup_margin 20
set place_density 0.65
# the strip beside the SRAM stack is held to this density (percent) through
# global placement, which leaves room for the hold buffers that come later
set sram_strip_density 45
set utilization_limit 0.75

# clock tree
# buffers are LVT from the approved view, and hold buffers come from its
# plain buffers, since it has no delay cell
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
# clusters of 24 keep the leaf slew well under the 60 ps that sign-off allows at clock pins
set clock_cluster_size 24
set clock_skew_limit 25
set tree_setup_margin 10
# the routed partitions lost 3 to 4 ps of hold from the global route's
# estimate to extraction, which 5 ps covers
set hold_margin 5
# each FIFO SRAM is clocked this far (ps, fast corner) ahead of the earliest
# flop that launches into it, which covers most of its 50 ps hold
set sram_clock_lead 25
# inputs and SRAM pins need up to five hold buffers each at the fast corner
set hold_buffer_percent 40

# spare cells
# masters that a spare cell for metal-only changes may have; the scan and
# floorplan checks list such flops, clock and data tied, outside the chains
set spare_cells {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}

# global route
set route_setup_margin 5

# ECO
# hold buffers are taken off paths within this setup slack (ps), since flat
# timing reads the scan inputs into the partitions 11 ps below their model
set trim_setup_margin 15
