module nyeri_lbr (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         fab_clk,
    input  wire         fab_rst_n,
    input  wire         geo_valid,
    output wire         geo_ready,
    input  wire [447:0] geo_data,
    output wire         set0_valid,
    output wire         set1_valid,
    output wire         set2_valid,
    output wire         set3_valid,
    input  wire         set0_ready,
    input  wire         set1_ready,
    input  wire         set2_ready,
    input  wire         set3_ready,
    output wire [1:0]   set0_layer,
    output wire [1:0]   set1_layer,
    output wire [1:0]   set2_layer,
    output wire [1:0]   set3_layer,
    output wire [383:0] set0_data,
    output wire [383:0] set1_data,
    output wire [383:0] set2_data,
    output wire [383:0] set3_data,
    input  wire         ahb_hsel,
    input  wire [31:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    input  wire [575:0] mfn_data,
    output wire [575:0] mfs_data,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    wire         core_rst_sync_n;
    wire         fab_rst_sync_n;
    wire         fab_rst_core_n;
    reg          part_rst_n;

    wire         fifo_in_valid;
    wire         fifo_in_ready;
    wire [447:0] fifo_in_data;
    wire         head_valid;
    wire [15:0]  head_mask;
    wire [431:0] head_body;
    wire         head_release;
    wire [7:0]   fifo_level;

    wire [3:0]   bc_valid;
    wire [431:0] bc_body;
    wire [15:0]  bc_layers;
    wire [3:0]   bc_credit;
    wire [3:0]   credit_stall;

    wire         start;
    wire         start_write;
    wire [9:0]   start_addr;
    wire         done;
    wire         abort;
    wire         core_in_reset;

    wire         top_req;
    wire         top_write;
    wire [7:0]   top_addr;
    wire         top_ack;
    wire [31:0]  top_rdata;
    wire [3:0]   cfg_req;
    wire         cfg_write;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_ack;
    wire [127:0] cfg_rdata;
    wire [15:0]  cfg_busy;

    wire [31:0]  part_scan_out;

    // resets
    lbr_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    lbr_reset_sync u_fab_reset (
        .clk       (fab_clk),
        .rst_in_n  (fab_rst_n),
        .test_mode (test_mode),
        .rst_out_n (fab_rst_sync_n)
    );

    lbr_reset_sync u_fab_reset_core (
        .clk       (core_clk),
        .rst_in_n  (fab_rst_n),
        .test_mode (test_mode),
        .rst_out_n (fab_rst_core_n)
    );

    always @(posedge core_clk) begin
        part_rst_n <= core_rst_sync_n;
    end

    // geometry path
    geo_in u_geo_in (
        .clk       (core_clk),
        .rst_n     (core_rst_sync_n),
        .scan_en   (scan_en),
        .geo_valid (geo_valid),
        .geo_ready (geo_ready),
        .geo_data  (geo_data),
        .out_valid (fifo_in_valid),
        .out_ready (fifo_in_ready),
        .out_data  (fifo_in_data)
    );

    prim_fifo u_fifo (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .in_valid     (fifo_in_valid),
        .in_ready     (fifo_in_ready),
        .in_data      (fifo_in_data),
        .head_valid   (head_valid),
        .head_mask    (head_mask),
        .head_body    (head_body),
        .head_release (head_release),
        .level        (fifo_level)
    );

    bcast u_bcast (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .head_valid   (head_valid),
        .head_mask    (head_mask),
        .head_body    (head_body),
        .head_release (head_release),
        .bc_valid     (bc_valid),
        .bc_body      (bc_body),
        .bc_layers    (bc_layers),
        .bc_credit    (bc_credit),
        .credit_stall (credit_stall)
    );

    // registers
    ahb_slave u_ahb (
        .clk           (fab_clk),
        .rst_n         (fab_rst_sync_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr[11:0]),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .core_in_reset (core_in_reset),
        .start         (start),
        .start_write   (start_write),
        .start_addr    (start_addr),
        .done          (done),
        .abort         (abort)
    );

    cfg_bridge u_bridge (
        .fab_clk        (fab_clk),
        .fab_rst_n      (fab_rst_sync_n),
        .start          (start),
        .start_write    (start_write),
        .start_addr     (start_addr),
        .start_wdata    (ahb_hwdata),
        .done           (done),
        .abort          (abort),
        .core_in_reset  (core_in_reset),
        .fab_rdata      (ahb_hrdata),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_sync_n),
        .fab_rst_core_n (fab_rst_core_n),
        .top_req        (top_req),
        .top_write      (top_write),
        .top_addr       (top_addr),
        .top_ack        (top_ack),
        .top_rdata      (top_rdata),
        .cfg_req        (cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata)
    );

    top_status u_status (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .geo_valid    (geo_valid),
        .geo_ready    (geo_ready),
        .geo_mask     (geo_data[447:432]),
        .fifo_level   (fifo_level),
        .credit_stall (credit_stall),
        .bc_valid     (bc_valid),
        .bc_layers    (bc_layers),
        .part_busy    (cfg_busy),
        .req          (top_req),
        .req_write    (top_write),
        .req_addr     (top_addr),
        .ack          (top_ack),
        .rdata        (top_rdata)
    );

    // return bus
    pass_bus u_pass (
        .clk      (fab_clk),
        .rst_n    (fab_rst_sync_n),
        .mfn_data (mfn_data),
        .mfs_data (mfs_data)
    );

    // partitions
    lbr_partition u_part0 (
        .core_clk  (core_clk),
        .rst_n     (part_rst_n),
        .bc_valid  (bc_valid[0]),
        .bc_body   (bc_body),
        .bc_layers (bc_layers[3:0]),
        .bc_credit (bc_credit[0]),
        .cfg_req   (cfg_req[0]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack[0]),
        .cfg_rdata (cfg_rdata[31:0]),
        .cfg_busy  (cfg_busy[3:0]),
        .set_valid (set0_valid),
        .set_ready (set0_ready),
        .set_layer (set0_layer),
        .set_data  (set0_data),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:4]),
        .scan_out  (part_scan_out[7:0])
    );

    lbr_partition u_part1 (
        .core_clk  (core_clk),
        .rst_n     (part_rst_n),
        .bc_valid  (bc_valid[1]),
        .bc_body   (bc_body),
        .bc_layers (bc_layers[7:4]),
        .bc_credit (bc_credit[1]),
        .cfg_req   (cfg_req[1]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack[1]),
        .cfg_rdata (cfg_rdata[63:32]),
        .cfg_busy  (cfg_busy[7:4]),
        .set_valid (set1_valid),
        .set_ready (set1_ready),
        .set_layer (set1_layer),
        .set_data  (set1_data),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[19:12]),
        .scan_out  (part_scan_out[15:8])
    );

    lbr_partition u_part2 (
        .core_clk  (core_clk),
        .rst_n     (part_rst_n),
        .bc_valid  (bc_valid[2]),
        .bc_body   (bc_body),
        .bc_layers (bc_layers[11:8]),
        .bc_credit (bc_credit[2]),
        .cfg_req   (cfg_req[2]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack[2]),
        .cfg_rdata (cfg_rdata[95:64]),
        .cfg_busy  (cfg_busy[11:8]),
        .set_valid (set2_valid),
        .set_ready (set2_ready),
        .set_layer (set2_layer),
        .set_data  (set2_data),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[27:20]),
        .scan_out  (part_scan_out[23:16])
    );

    lbr_partition u_part3 (
        .core_clk  (core_clk),
        .rst_n     (part_rst_n),
        .bc_valid  (bc_valid[3]),
        .bc_body   (bc_body),
        .bc_layers (bc_layers[15:12]),
        .bc_credit (bc_credit[3]),
        .cfg_req   (cfg_req[3]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack[3]),
        .cfg_rdata (cfg_rdata[127:96]),
        .cfg_busy  (cfg_busy[15:12]),
        .set_valid (set3_valid),
        .set_ready (set3_ready),
        .set_layer (set3_layer),
        .set_data  (set3_data),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[35:28]),
        .scan_out  (part_scan_out[31:24])
    );

    // the top's own chains (bits 0 to 3) are stitched after synthesis
    assign scan_out = {part_scan_out, 4'd0};

endmodule
