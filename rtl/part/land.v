module land (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         bc_valid,
    input  wire [431:0] bc_body,
    input  wire [3:0]   bc_layers,
    output reg          bc_credit,
    output wire         head_valid,
    output wire [431:0] head_body,
    output wire [3:0]   head_layers,
    input  wire         head_take,
    output wire [3:0]   held_layers
);

    localparam SLOTS = 6;

    reg  [SLOTS-1:0]     slot_valid;
    reg  [SLOTS-1:0]     write_select;
    reg  [SLOTS-1:0]     read_select;
    wire [SLOTS-1:0]     slot_load;
    wire [SLOTS*432-1:0] masked_body;
    wire [SLOTS*4-1:0]   masked_layers;
    wire [SLOTS*4-1:0]   held_terms;

    assign slot_load = write_select & {SLOTS{bc_valid}};

    // slots
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            wire        slot_clock;
            reg [431:0] body;
            reg [3:0]   layers;

            // A free slot under the write pointer captures every cycle, so the
            // gate enable comes from flops alone and not from the bc_valid port.
            lbr_clock_gate u_gate (
                .clk_in      (core_clk),
                .enable      ((write_select[slot] & ~slot_valid[slot]) | ~rst_n),
                .test_enable (scan_en),
                .clk_out     (slot_clock)
            );

            always @(posedge slot_clock) begin
                body <= bc_body;
                layers <= bc_layers;
            end

            assign masked_body[432*slot +: 432] = body & {432{read_select[slot]}};
            assign masked_layers[4*slot +: 4] = layers & {4{read_select[slot]}};
            assign held_terms[4*slot +: 4] = layers & {4{slot_valid[slot]}};
        end
    endgenerate

    // head select
    function [431:0] merge_body;
        input [SLOTS*432-1:0] terms;
        integer index;
        begin
            merge_body = 432'd0;
            for (index = 0; index < SLOTS; index = index + 1) begin
                merge_body = merge_body | terms[432*index +: 432];
            end
        end
    endfunction

    function [3:0] merge_layers;
        input [SLOTS*4-1:0] terms;
        integer index;
        begin
            merge_layers = 4'd0;
            for (index = 0; index < SLOTS; index = index + 1) begin
                merge_layers = merge_layers | terms[4*index +: 4];
            end
        end
    endfunction

    assign head_valid = |(slot_valid & read_select);
    assign head_body = merge_body(masked_body);
    assign head_layers = merge_layers(masked_layers);
    assign held_layers = merge_layers(held_terms);

    // pointers and occupancy
    always @(posedge core_clk) begin
        if (!rst_n) begin
            slot_valid <= {SLOTS{1'b0}};
            write_select <= {{(SLOTS-1){1'b0}}, 1'b1};
            read_select <= {{(SLOTS-1){1'b0}}, 1'b1};
            bc_credit <= 1'b0;
        end else begin
            slot_valid <= (slot_valid | slot_load) & ~(read_select & {SLOTS{head_take}});
            if (bc_valid) begin
                write_select <= {write_select[SLOTS-2:0], write_select[SLOTS-1]};
            end
            if (head_take) begin
                read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
            end
            bc_credit <= head_take;
        end
    end

endmodule
