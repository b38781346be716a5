module layer_queues (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [6:0]  push_index,
    input  wire [3:0]  push_layers,
    input  wire [3:0]  pop,
    output wire [3:0]  not_empty,
    output wire [27:0] head_index
);

    genvar layer;
    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
            index_queue u_queue (
                .core_clk   (core_clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (push_valid & push_layers[layer]),
                .push_index (push_index),
                .pop        (pop[layer]),
                .not_empty  (not_empty[layer]),
                .head_index (head_index[7*layer +: 7])
            );
        end
    endgenerate

endmodule
