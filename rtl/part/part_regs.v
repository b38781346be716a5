module part_regs #(
    parameter LANES = 3
) (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          cfg_req,
    input  wire          cfg_write,
    input  wire [7:0]    cfg_addr,
    input  wire [31:0]   cfg_wdata,
    output reg           cfg_ack,
    output reg  [31:0]   cfg_rdata,
    output reg  [3:0]    cfg_busy,
    input  wire [3:0]    busy_terms,
    input  wire          drop,
    input  wire [3:0]    layer_stall,
    output wire [1023:0] layer_state
);

    localparam [31:0] PART_ID = 32'h4C500100 + LANES;
    localparam [31:0] UNIT_SCALE = 32'h3F800000;
    localparam [31:0] FULL_SCISSOR = 32'h7FFF8000;

    // request register
    reg        request_valid;
    reg        request_write;
    reg [5:0]  request_word;
    reg [31:0] request_data;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_req;
        end
        request_write <= cfg_write;
        request_word <= cfg_addr[7:2];
        request_data <= cfg_wdata;
    end

    wire write_now = request_valid & request_write;

    // counters
    reg  [31:0]  drops;
    wire [32:0]  drops_next = {1'b0, drops} + 33'd1;
    wire [127:0] layer_stalls;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            drops <= 32'd0;
        end else if (write_now & (request_word == 6'd1)) begin
            drops <= 32'd0;
        end else if (drop & ~drops_next[32]) begin
            drops <= drops_next[31:0];
        end
    end

    genvar layer;
    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_stalls
            reg  [31:0] count;
            wire [32:0] count_next = {1'b0, count} + 33'd1;

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    count <= 32'd0;
                end else if (write_now & (request_word == 6'd4 + layer)) begin
                    count <= 32'd0;
                end else if (layer_stall[layer] & ~count_next[32]) begin
                    count <= count_next[31:0];
                end
            end

            assign layer_stalls[32*layer +: 32] = count;
        end
    endgenerate

    // layer state, word index 16 + 8k + w
    genvar word;
    generate
        for (word = 0; word < 32; word = word + 1) begin : g_word
            localparam [31:0] RESET_VALUE = ((word % 8) < 3) ? UNIT_SCALE : (((word % 8) < 6) ? 32'd0 : FULL_SCISSOR);
            wire       word_clock;
            reg [31:0] value;

            lbr_clock_gate u_gate (
                .clk_in      (core_clk),
                .enable      ((write_now & (request_word == 6'd16 + word)) | ~rst_n),
                .test_enable (scan_en),
                .clk_out     (word_clock)
            );

            always @(posedge word_clock) begin
                if (!rst_n) begin
                    value <= RESET_VALUE;
                end else begin
                    value <= request_data;
                end
            end

            assign layer_state[32*word +: 32] = value;
        end
    endgenerate

    // read data
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (request_word)
            6'd0: read_value = PART_ID;
            6'd1: read_value = drops;
            6'd2: read_value = {28'd0, cfg_busy};
            6'd4: read_value = layer_stalls[31:0];
            6'd5: read_value = layer_stalls[63:32];
            6'd6: read_value = layer_stalls[95:64];
            6'd7: read_value = layer_stalls[127:96];
            default: begin
                if (request_word[5] ^ request_word[4]) begin
                    read_value = layer_state[32*{request_word[5], request_word[3:0]} +: 32];
                end
            end
        endcase
    end

    // acknowledge two cycles after the request
    always @(posedge core_clk) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_busy <= 4'd0;
        end else begin
            cfg_ack <= request_valid;
            cfg_busy <= busy_terms;
        end
        cfg_rdata <= (request_valid & ~request_write) ? read_value : 32'd0;
    end

endmodule
