module pick #(
    parameter LANES = 3
) (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [3:0]    not_empty,
    input  wire [27:0]   head_index,
    input  wire [1023:0] layer_state,
    input  wire          buffer_pop,
    output wire [3:0]    pop,
    output wire          read_fire,
    output wire [6:0]    read_index,
    output wire [3:0]    layer_stall,
    output reg           pick_valid,
    output reg  [1:0]    pick_layer,
    output reg  [6:0]    pick_index,
    output reg  [255:0]  pick_state
);

    localparam SPACING = (LANES >= 3) ? 1 : ((LANES == 2) ? 2 : 3);

    reg  [2:0] reserved;
    reg  [2:0] last_grant;
    wire       room = ~reserved[2];
    wire       spacing_open;

    // one pick per beat group
    generate
        if (SPACING > 1) begin : g_spacing
            reg [1:0] wait_count;

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    wait_count <= 2'd0;
                end else if (read_fire) begin
                    wait_count <= SPACING - 1;
                end else if (wait_count != 2'd0) begin
                    wait_count <= wait_count - 2'd1;
                end
            end

            assign spacing_open = (wait_count == 2'd0);
        end else begin : g_every_cycle
            assign spacing_open = 1'b1;
        end
    endgenerate

    // round robin, starting after the last layer picked
    // a grant of layer 3 is held as zero, which restarts the search at layer 0
    wire [3:0] after_last = {last_grant[2] | last_grant[1] | last_grant[0], last_grant[1] | last_grant[0], last_grant[0], 1'b0};
    wire [3:0] later = not_empty & after_last;
    wire [3:0] later_first = later & (~later + 4'd1);
    wire [3:0] any_first = not_empty & (~not_empty + 4'd1);
    wire [3:0] grant = (|later) ? later_first : any_first;

    assign read_fire = room & spacing_open & (|not_empty);
    assign pop = grant & {4{read_fire}};
    assign layer_stall = not_empty & {4{~room}};

    assign read_index = (head_index[6:0] & {7{grant[0]}})
                      | (head_index[13:7] & {7{grant[1]}})
                      | (head_index[20:14] & {7{grant[2]}})
                      | (head_index[27:21] & {7{grant[3]}});

    wire [1:0] grant_layer = {grant[3] | grant[2], grant[3] | grant[1]};

    wire [255:0] grant_state = (layer_state[255:0] & {256{grant[0]}})
                             | (layer_state[511:256] & {256{grant[1]}})
                             | (layer_state[767:512] & {256{grant[2]}})
                             | (layer_state[1023:768] & {256{grant[3]}});

    // read buffer slots held by picks not yet taken
    always @(posedge core_clk) begin
        if (!rst_n) begin
            reserved <= 3'd0;
            last_grant <= 3'd0;
            pick_valid <= 1'b0;
        end else begin
            if (read_fire & ~buffer_pop) begin
                reserved <= reserved + 3'd1;
            end
            if (buffer_pop & ~read_fire) begin
                reserved <= reserved - 3'd1;
            end
            if (read_fire) begin
                last_grant <= grant[2:0];
            end
            pick_valid <= read_fire;
        end
    end

    // pick register
    wire state_clock;

    lbr_clock_gate u_state_gate (
        .clk_in      (core_clk),
        .enable      (read_fire | ~rst_n),
        .test_enable (scan_en),
        .clk_out     (state_clock)
    );

    always @(posedge state_clock) begin
        pick_layer <= grant_layer;
        pick_index <= read_index;
        pick_state <= grant_state;
    end

endmodule
