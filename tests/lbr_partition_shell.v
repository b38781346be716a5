module lbr_partition (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         bc_valid,
    input  wire [431:0] bc_body,
    input  wire [3:0]   bc_layers,
    output wire         bc_credit,
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire [31:0]  cfg_rdata,
    output wire [3:0]   cfg_busy,
    output wire         set_valid,
    input  wire         set_ready,
    output wire [1:0]   set_layer,
    output wire [383:0] set_data,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // black box for the top's own chains: every output is unknown
    assign {bc_credit, cfg_ack, cfg_rdata, cfg_busy, set_valid, set_layer, set_data, scan_out} = 'x;

endmodule
