// Layout netlist for scripts/scan_chains.py with one intact chain, a spare flop
// whose clock and data are tied, a spare flop on the clock and a plain flop
// outside the chain. The check must list the first and fail on the other two.
module lbr_partition (core_clk,
    scan_en,
    valid,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 output valid;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire chain_0;
 wire next_valid;
 wire spare_low_0;

 SDFHx1_ASAP7_75t_R \u_land.count_q$_DFF_P_  (.CLK(core_clk),
    .QN(chain_0),
    .D(next_valid),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R scan_output_buffer (.A(chain_0),
    .Y(scan_out[0]));
 INVx2_ASAP7_75t_R next_inverter (.A(chain_0),
    .Y(next_valid));
 DFFHQNx1_ASAP7_75t_R \u_land.valid_reg$_DFF_P_  (.CLK(core_clk),
    .QN(valid),
    .D(next_valid));
 TIELOx1_ASAP7_75t_R spare_tie_0 (.L(spare_low_0));
 DFFHQNx1_ASAP7_75t_R spare_0 (.CLK(spare_low_0),
    .QN(),
    .D(spare_low_0));
 DFFHQNx1_ASAP7_75t_R spare_1 (.CLK(core_clk),
    .QN(),
    .D(spare_low_0));
endmodule
