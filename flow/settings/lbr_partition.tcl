# wire estimates in kohm and fF per um
# signals take the mean of M2 to M5, clocks that of M5
set signal_wire {-resistance 0.0305 -capacitance 0.175}
set clock_wire {-resistance 0.0193 -capacitance 0.172}

# floorplan
set core_utilization 0.63
set core_margin 0.54
set macro_halo {1.08 1.08}
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_per_input 3
set channel_utilization 0.7
set pin_layer M4
set west_pins {bc_* cfg_* rst_n scan_* test_mode core_clk}
set east_pins {set_*}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_reach 30.0

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 1.62 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.5}

# placement
set sram_register_reach 4.6
set signal_layers M2-M6
set clock_layers M4-M6
# scan chains of each clock, by scan port index
set scan_chains {core_clk {0 1 2 3 4 5 6 7}}
# setup slack kept at placement for the tree's skew and leaf slew
set placed_setup_margin 20
set place_density 0.70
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
set hold_margin 8
# inputs and SRAM pins need up to five hold buffers each at the fast corner
set hold_buffer_percent 40

# spare cells
# masters that a spare cell for metal-only changes may have; the scan and
# floorplan checks list such flops, clock and data tied, outside the chains
set spare_cells {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}

# global route
set route_setup_margin 5

# ECO
# The routed tree is held within this spread (ps, slow corner), against
# 35.7 ps (5% of the period) in the clock report, which reads the sign-off
# extraction. A tree cell moves only where each of its registers lies at
# least the guard inside the spread.
set clock_spread_target 25
set clock_spread_guard 6
# setup slack (ps) kept at the end of the stage for sign-off, whose
# extraction and budget register read up to 7 ps less on the port paths
set signoff_setup_margin 10
