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
# scan chains run through columns of this width (um), one clock net after another
set scan_column_width 20.0
# Shift mode bounds scan_en to 714 ps from the pin at every flop and clock
# gate, the farthest (u_pass stages) about 435 um from the pin, and to 244 ps
# at each partition's pin, the farthest about 228 um away, so the enable's
# tree is grown from the pin with fast buffers a hop apart and kept as built.
set scan_enable_root_buffer BUFx16f_ASAP7_75t_L
set scan_enable_upper_buffer BUFx12f_ASAP7_75t_L
set scan_enable_leaf_buffer BUFx6f_ASAP7_75t_L
set scan_enable_upper_layers 1
set scan_enable_kept 1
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
# Clusters of 32 keep the leaf slew at about 43 ps, under the 60 ps that
# sign-off allows at clock pins. Against clusters of 24 they take about a
# fifth of the tree's buffers, and with them its power, out.
set clock_cluster_size 32
set clock_skew_limit 25
# The global routes put the partitions' flops this much (ps, slow corner)
# later than extraction of the routed top does: 581.8 against 513.0 ps at
# the clock-tree stage and 567.4 against 513.0 at the global-route stage of
# the release 1.1 trial on release 1.0's partition views.
set partition_estimate_error 55
# The geometry inputs have a minimum delay of 0 from the mean register
# arrival and 424 ps of setup room, so the clock gates of their registers are
# clocked this far (ps, slow corner) ahead, inside the 35.7 ps window for
# port registers.
set early_input_ports {geo_valid geo_data*}
set early_gate_lead 20
set early_gate_buffers {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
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
# for metal-only changes, a group of one cell of each kind and a tie cell for
# their inputs at each lattice point (pitch and clearance from the SRAMs and partitions in um)
set spare_cells {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_pitch {36.0 30.0}
set spare_clearance 6.0
set spare_count 168
# the lattice is placed after the clock tree and its repair
set spare_stage cts

# global route
set route_setup_margin 5

# ECO
# The routed tree is held within this spread (ps), against 35.7 ps in the
# clock report. The geometry registers lead by about 20 ps, which routing
# stretched to 23, and the rest of the tree spread over 20.
set clock_spread_target 30
set clock_spread_guard 6
# Hold slack (ps, fast corner) that the ECO keeps at every end in both
# modes, above the +5 ps that release 1.1 asks of sign-off. Sign-off's own pick of the register that the port budgets count from read
# the setup ports' hold 3.4 ps below the flow's in T41 (+3.6 ps against +7.0
# ps), and slower threshold voltages at the end of the stage took T42's to
# +4.6 ps only, since those paths' setup is tight. The top therefore keeps 9
# ps of hold at FF from the ECO stage's rounds on.
set eco_hold_margin 9
set signoff_hold_margin 9
# Sign-off extracted the wire to u_part3's clock pin 6.5 ps later than the
# flow did, and read set3_ready's hold at +3.7 ps against the flow's +10.1 ps
# (T54), so paths into the partitions' pins keep 13 ps.
set signoff_block_hold_margin {lbr_partition 13}
# The clock balance may take hold down to this (ps, fast corner) where a
# swap narrows the spread. At 9 ps it stopped after two swaps at 38.4 ps of
# spread (T44), and the last step mends hold to 9 ps again.
set balance_hold_floor 6
# hold buffers are taken off paths within this setup slack (ps), since flat
# timing reads the scan inputs into the partitions 11 ps below their model
set trim_setup_margin 15
