module free_list (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       take,
    input  wire       give,
    input  wire [5:0] give_word,
    output wire       any_free,
    output wire [5:0] head_word,
    output reg  [6:0] free_count
);

    reg  [5:0]   head_pointer;
    reg  [5:0]   tail_pointer;
    wire [383:0] words;

    // word store, filled with every word at reset
    genvar slot;
    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
            localparam [5:0] FIRST_WORD = slot;
            wire      slot_clock;
            reg [5:0] word;

            lbr_clock_gate u_gate (
                .clk_in      (core_clk),
                .enable      ((give & (tail_pointer == slot)) | ~rst_n),
                .test_enable (scan_en),
                .clk_out     (slot_clock)
            );

            always @(posedge slot_clock) begin
                if (!rst_n) begin
                    word <= FIRST_WORD;
                end else begin
                    word <= give_word;
                end
            end

            assign words[6*slot +: 6] = word;
        end
    endgenerate

    assign any_free = |free_count;
    assign head_word = words[6*head_pointer +: 6];

    // pointers and count
    always @(posedge core_clk) begin
        if (!rst_n) begin
            head_pointer <= 6'd0;
            tail_pointer <= 6'd0;
            free_count <= 7'd64;
        end else begin
            if (take) begin
                head_pointer <= head_pointer + 6'd1;
            end
            if (give) begin
                tail_pointer <= tail_pointer + 6'd1;
            end
            if (take & ~give) begin
                free_count <= free_count - 7'd1;
            end
            if (give & ~take) begin
                free_count <= free_count + 7'd1;
            end
        end
    end

endmodule
