module lbr_partition #(
    parameter LANES = 2
) (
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

    // The reset input arrives late from the top and reaches every unit, so
    // it is registered once at the partition's edge.
    reg reset_n;

    always @(posedge core_clk) begin
        reset_n <= rst_n;
    end

    // landing to store
    wire          head_valid;
    wire [431:0]  head_body;
    wire [3:0]    head_layers;
    wire          head_take;
    wire [3:0]    landed_layers;

    // store to queues
    wire          entry_valid;
    wire [6:0]    entry_index;
    wire [3:0]    entry_layers;

    // queues and pick
    wire [3:0]    not_empty;
    wire [27:0]   head_index;
    wire [3:0]    pop;
    wire          read_fire;
    wire [6:0]    read_index;
    wire [3:0]    layer_stall;
    wire [1023:0] layer_state;
    wire          pick_valid;
    wire [1:0]    pick_layer;
    wire [6:0]    pick_index;
    wire [255:0]  pick_state;

    // store read to read buffer
    wire [431:0]  bank0_data;
    wire [431:0]  bank1_data;
    wire          release_valid;
    wire [6:0]    release_index;

    // read buffer to datapath
    wire          in_valid;
    wire          in_take;
    wire [431:0]  in_body;
    wire [1:0]    in_layer;
    wire [255:0]  in_state;

    // datapath to output buffer
    wire          out_room;
    wire          out_valid;
    wire [383:0]  out_record;
    wire [1:0]    out_layer;
    wire          out_drop;

    land u_land (
        .core_clk    (core_clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .bc_valid    (bc_valid),
        .bc_body     (bc_body),
        .bc_layers   (bc_layers),
        .bc_credit   (bc_credit),
        .head_valid  (head_valid),
        .head_body   (head_body),
        .head_layers (head_layers),
        .head_take   (head_take),
        .held_layers (landed_layers)
    );

    store u_store (
        .core_clk      (core_clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .head_valid    (head_valid),
        .head_body     (head_body),
        .head_layers   (head_layers),
        .head_take     (head_take),
        .read_fire     (read_fire),
        .read_index    (read_index),
        .bank0_data    (bank0_data),
        .bank1_data    (bank1_data),
        .release_valid (release_valid),
        .release_index (release_index),
        .entry_valid   (entry_valid),
        .entry_index   (entry_index),
        .entry_layers  (entry_layers)
    );

    layer_queues u_layer_queues (
        .core_clk    (core_clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .push_valid  (entry_valid),
        .push_index  (entry_index),
        .push_layers (entry_layers),
        .pop         (pop),
        .not_empty   (not_empty),
        .head_index  (head_index)
    );

    pick #(
        .LANES (LANES)
    ) u_pick (
        .core_clk    (core_clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .not_empty   (not_empty),
        .head_index  (head_index),
        .layer_state (layer_state),
        .buffer_pop  (in_take),
        .pop         (pop),
        .read_fire   (read_fire),
        .read_index  (read_index),
        .layer_stall (layer_stall),
        .pick_valid  (pick_valid),
        .pick_layer  (pick_layer),
        .pick_index  (pick_index),
        .pick_state  (pick_state)
    );

    read_sel u_read_sel (
        .core_clk      (core_clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .pick_valid    (pick_valid),
        .pick_layer    (pick_layer),
        .pick_index    (pick_index),
        .pick_state    (pick_state),
        .bank0_data    (bank0_data),
        .bank1_data    (bank1_data),
        .release_valid (release_valid),
        .release_index (release_index),
        .in_valid      (in_valid),
        .in_body       (in_body),
        .in_layer      (in_layer),
        .in_state      (in_state),
        .in_take       (in_take)
    );

    vertex_pipe #(
        .LANES (LANES)
    ) u_vertex_pipe (
        .core_clk   (core_clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .in_valid   (in_valid),
        .in_take    (in_take),
        .in_body    (in_body),
        .in_layer   (in_layer),
        .in_state   (in_state),
        .out_room   (out_room),
        .out_valid  (out_valid),
        .out_record (out_record),
        .out_layer  (out_layer),
        .out_drop   (out_drop)
    );

    out_buf u_out_buf (
        .core_clk   (core_clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .out_valid  (out_valid),
        .out_record (out_record),
        .out_layer  (out_layer),
        .out_room   (out_room),
        .set_valid  (set_valid),
        .set_ready  (set_ready),
        .set_layer  (set_layer),
        .set_data   (set_data)
    );

    // busy terms
    wire [3:0] busy_terms = landed_layers | (entry_layers & {4{entry_valid}}) | not_empty;

    part_regs #(
        .LANES (LANES)
    ) u_part_regs (
        .core_clk    (core_clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .cfg_req     (cfg_req),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .cfg_busy    (cfg_busy),
        .busy_terms  (busy_terms),
        .drop        (out_drop & out_room),
        .layer_stall (layer_stall),
        .layer_state (layer_state)
    );

    // scan chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
