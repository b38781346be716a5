module read_sel (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         pick_valid,
    input  wire [1:0]   pick_layer,
    input  wire [6:0]   pick_index,
    input  wire [255:0] pick_state,
    input  wire [431:0] bank0_data,
    input  wire [431:0] bank1_data,
    output reg          release_valid,
    output reg  [6:0]   release_index,
    output reg          in_valid,
    output reg  [431:0] in_body,
    output reg  [1:0]   in_layer,
    output reg  [255:0] in_state,
    input  wire         in_take
);

    localparam WIDTH = 690;

    // layer and state beside the read
    reg  [1:0]   fetch_layer;
    reg  [255:0] fetch_state;
    wire         fetch_clock;

    lbr_clock_gate u_fetch_gate (
        .clk_in      (core_clk),
        .enable      (pick_valid | ~rst_n),
        .test_enable (scan_en),
        .clk_out     (fetch_clock)
    );

    always @(posedge fetch_clock) begin
        fetch_layer <= pick_layer;
        fetch_state <= pick_state;
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= pick_valid;
        end
        release_index <= pick_index;
    end

    // the sram output holds only until its next edge, so every read is captured
    // here whatever the datapath does
    wire [431:0]     fetched_body = release_index[6] ? bank1_data : bank0_data;
    wire [WIDTH-1:0] fetched = {fetched_body, fetch_layer, fetch_state};

    // the datapath reads the head register directly, so no slot select sits in
    // its first stage
    reg  [2:0]         slot_valid;
    reg  [2:0]         write_select;
    reg  [2:0]         read_select;
    wire [3*WIDTH-1:0] masked_slots;

    wire head_free = ~in_valid | in_take;
    wire slots_empty = ~|slot_valid;
    wire capture_to_head = release_valid & head_free & slots_empty;
    wire capture_to_slot = release_valid & ~capture_to_head;
    wire slot_to_head = head_free & ~slots_empty;

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
            wire             slot_clock;
            reg  [WIDTH-1:0] content;

            lbr_clock_gate u_gate (
                .clk_in      (core_clk),
                .enable      ((capture_to_slot & write_select[slot]) | ~rst_n),
                .test_enable (scan_en),
                .clk_out     (slot_clock)
            );

            always @(posedge slot_clock) begin
                content <= fetched;
            end

            assign masked_slots[WIDTH*slot +: WIDTH] = content & {WIDTH{read_select[slot]}};
        end
    endgenerate

    wire [WIDTH-1:0] oldest_slot = masked_slots[WIDTH-1:0] | masked_slots[2*WIDTH-1:WIDTH] | masked_slots[3*WIDTH-1:2*WIDTH];
    wire [WIDTH-1:0] head_next = slots_empty ? fetched : oldest_slot;

    // head register
    wire head_clock;

    lbr_clock_gate u_head_gate (
        .clk_in      (core_clk),
        .enable      ((head_free & (release_valid | ~slots_empty)) | ~rst_n),
        .test_enable (scan_en),
        .clk_out     (head_clock)
    );

    always @(posedge head_clock) begin
        in_body <= head_next[WIDTH-1:258];
        in_layer <= head_next[257:256];
        in_state <= head_next[255:0];
    end

    // occupancy and slot pointers
    always @(posedge core_clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            slot_valid <= 3'd0;
            write_select <= 3'b001;
            read_select <= 3'b001;
        end else begin
            in_valid <= ~head_free | release_valid | ~slots_empty;
            slot_valid <= (slot_valid | (write_select & {3{capture_to_slot}})) & ~(read_select & {3{slot_to_head}});
            if (capture_to_slot) begin
                write_select <= {write_select[1:0], write_select[2]};
            end
            if (slot_to_head) begin
                read_select <= {read_select[1:0], read_select[2]};
            end
        end
    end

endmodule
