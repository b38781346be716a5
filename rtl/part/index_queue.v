module index_queue (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       push,
    input  wire [6:0] push_index,
    input  wire       pop,
    output reg        not_empty,
    output reg  [6:0] head_index
);

    reg  [6:0]   write_pointer;
    reg  [15:0]  next_row;
    reg  [7:0]   next_column;
    reg  [7:0]   count;
    wire [895:0] slots;
    wire [111:0] row_values;

    // index slots
    genvar slot;
    generate
        for (slot = 0; slot < 128; slot = slot + 1) begin : g_slot
            wire      slot_clock;
            reg [6:0] index;

            lbr_clock_gate u_gate (
                .clk_in      (core_clk),
                .enable      ((push & (write_pointer == slot)) | ~rst_n),
                .test_enable (scan_en),
                .clk_out     (slot_clock)
            );

            always @(posedge slot_clock) begin
                index <= push_index;
            end

            assign slots[7*slot +: 7] = index;
        end
    endgenerate

    // slot behind the head, selected by a one-hot row and column
    function [6:0] column_value;
        input [55:0] row;
        input [7:0]  column;
        integer index;
        begin
            column_value = 7'd0;
            for (index = 0; index < 8; index = index + 1) begin
                column_value = column_value | (row[7*index +: 7] & {7{column[index]}});
            end
        end
    endfunction

    function [6:0] row_value;
        input [111:0] values;
        input [15:0]  row;
        integer index;
        begin
            row_value = 7'd0;
            for (index = 0; index < 16; index = index + 1) begin
                row_value = row_value | (values[7*index +: 7] & {7{row[index]}});
            end
        end
    endfunction

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : g_row
            assign row_values[7*row +: 7] = column_value(slots[56*row +: 56], next_column);
        end
    endgenerate

    wire [6:0] next_index = row_value(row_values, next_row);

    // head copy of the slot at the read pointer
    wire bypass = push & (~not_empty | ((count == 8'd1) & pop));

    always @(posedge core_clk) begin
        if (bypass) begin
            head_index <= push_index;
        end else if (pop) begin
            head_index <= next_index;
        end
    end

    // pointers and count
    always @(posedge core_clk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            next_row <= 16'd1;
            next_column <= 8'b00000010;
            count <= 8'd0;
            not_empty <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (pop) begin
                next_column <= {next_column[6:0], next_column[7]};
            end
            if (pop & next_column[7]) begin
                next_row <= {next_row[14:0], next_row[15]};
            end
            if (push & ~pop) begin
                count <= count + 8'd1;
                not_empty <= 1'b1;
            end
            if (pop & ~push) begin
                count <= count - 8'd1;
                not_empty <= (count != 8'd1);
            end
        end
    end

endmodule
