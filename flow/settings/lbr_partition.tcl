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
# scan chains run through columns of this width (um), one clock net after another
set scan_column_width 20.0
# Shift mode gives the scan enable 470 ps from the partition's pin to every
# flop, the farthest about 400 um of wire away, and the SE pin's setup takes
# about 75 ps of it at SS. The tree therefore starts with a strong buffer at
# the pin, runs a trunk along the partition's middle with a buffer a hop
# apart, feeds each slice from it in groups of eight, routes its inner nets
# in the clock layers, and is kept as built.
set scan_enable_root_buffer BUFx16f_ASAP7_75t_L
set scan_enable_upper_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_buffer BUFx10_ASAP7_75t_L
set scan_enable_fanout 8
set scan_enable_trunk 1
set scan_enable_upper_layers 1
set scan_enable_kept 1
# setup slack kept at placement for the tree's skew and leaf slew
set placed_setup_margin 20
set place_density 0.70
set utilization_limit 0.75

# clock tree
# buffers are LVT from the approved view, and hold buffers come from its
# plain buffers, since it has no delay cell
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
# clusters of 40 keep the leaf slew under 50 ps, against the 60 ps that sign-off allows at clock pins
set clock_cluster_size 40
# At a limit of 25 ps the tree builder pads every branch for the skew that it
# expects routing to add, which cost two levels. The ECO stage holds the
# routed spread instead.
set clock_skew_limit 40
set tree_setup_margin 10
# The broadcast inputs have a minimum delay of 0 from the mean register
# arrival, and their registers sit behind clock gates that the tree reaches
# late, so those gates are clocked this far (ps, slow corner) ahead. At 25 ps
# the top's paths into bc_body missed setup by up to 11.4 ps.
set early_input_ports {bc_valid bc_body* bc_layers*}
set early_gate_lead 12
set early_gate_buffers {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# each store SRAM is clocked this far (ps, fast corner) ahead of the earliest
# flop that launches into it, against its fixed 50 ps hold
set sram_clock_lead 20
# The flow's own port budgets (ps from the mean register arrival), tighter
# than the constraints' by what the top's wires and logic took beyond them
# in trials of the top on new partition views, plus about 10 ps. From the
# placement on: 66 ps from a top scan input to a partition's scan_in pin and
# from a scan_out pin to the top's port (T37b missed setup by 45 ps into
# scan_in, T38 by 28.7 ps into the top's scan_out ports, where a chain that
# ends in a southern band leaves its last flop far from its port), and small
# misses into cfg_wdata and bc_body in T37b. In the ECO stage alone, where a
# few paths at a time are mended, also what T38 missed by: 11.1 ps into
# bc_body, 7.9 ps from cfg_ack, 2.2 ps into scan_in and 1.9 ps into
# cfg_wdata, and 2.9 ps left into set_ready. Hold repair then leaves the top
# that room. From the placement on, the tighter budgets into bc_body and
# cfg_wdata pulled the landing logic west and cost 113 ps on its paths to
# the east bank's write data (P33), so they wait for the ECO stage.
set flow_input_budgets {
    scan_in* 433
    {cfg_req cfg_write cfg_addr* cfg_wdata*} 465
    {bc_valid bc_body* bc_layers*} 370
}
set flow_output_budgets {
    scan_out* 433
}
set eco_input_budgets {
    scan_in* 443
    {cfg_req cfg_write cfg_addr* cfg_wdata*} 475
    {bc_valid bc_body* bc_layers*} 395
    set_ready 430
}
set eco_output_budgets {
    {cfg_ack cfg_rdata* cfg_busy*} 380
}
set hold_margin 8
# inputs and SRAM pins need up to five hold buffers each at the fast corner
set hold_buffer_percent 40

# spare cells
# for metal-only changes, a group of one cell of each kind and a tie cell for
# their inputs at each lattice point (pitch and clearance from the SRAMs in um)
set spare_cells {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_pitch {16.0 16.0}
set spare_clearance 12.0
set spare_count 402
# The lattice is placed in the ECO stage's last round, on the repaired and
# routed layout. Placed after the clock tree (P26, P27) or in the ECO
# stage's first round (P31c, P31d), it kept the ECO stage's routing at the
# SRAM pin edges from converging; placed last, it routed with no marker
# (P29, P30).
set spare_stage eco_last

# global route
set route_setup_margin 5

# ECO
# hold slack (ps, fast corner) that the ECO keeps at every end in both
# modes, above the +5 ps that release 1.1 asks of sign-off
set eco_hold_margin 6
# The routed tree is held within this spread (ps, slow corner), against
# 35.7 ps (5% of the period) in the clock report, which reads the sign-off
# extraction. A tree cell moves only where each of its registers lies at
# least the guard inside the spread.
set clock_spread_target 25
set clock_spread_guard 6
# setup slack (ps) kept at the end of the stage for sign-off, whose
# extraction and budget register read up to 7 ps less on the port paths
set signoff_setup_margin 10
