module out_buf (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         out_valid,
    input  wire [383:0] out_record,
    input  wire [1:0]   out_layer,
    output wire         out_room,
    output reg          set_valid,
    input  wire         set_ready,
    output reg  [1:0]   set_layer,
    output reg  [383:0] set_data
);

    reg         skid_valid;
    reg [1:0]   skid_layer;
    reg [383:0] skid_data;

    // room from the buffer's own state, never from set_ready
    assign out_room = ~skid_valid;

    wire push = out_valid & ~skid_valid;
    wire refill = skid_valid & set_ready;
    wire head_load = refill | (push & (~set_valid | set_ready));
    wire skid_load = push & set_valid & ~set_ready;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            set_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            set_valid <= skid_valid | push | (set_valid & ~set_ready);
            skid_valid <= (skid_valid & ~set_ready) | skid_load;
        end
    end

    // head and skid registers
    // set_ready arrives late from the east edge, so it reaches the head
    // register as a data enable and no clock-gate enable depends on it
    wire skid_clock;

    lbr_clock_gate u_skid_gate (
        .clk_in      (core_clk),
        .enable      (~skid_valid | ~rst_n),
        .test_enable (scan_en),
        .clk_out     (skid_clock)
    );

    always @(posedge core_clk) begin
        if (head_load) begin
            if (skid_valid) begin
                set_layer <= skid_layer;
                set_data <= skid_data;
            end else begin
                set_layer <= out_layer;
                set_data <= out_record;
            end
        end
    end

    always @(posedge skid_clock) begin
        skid_layer <= out_layer;
        skid_data <= out_record;
    end

endmodule
