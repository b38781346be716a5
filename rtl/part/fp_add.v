module fp_add (
    input  wire        stage1_clk,
    input  wire        stage2_clk,
    input  wire        stage3_clk,
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    output reg  [31:0] result
);

    // operand classes, denormals read as zero
    wire        sign_a = operand_a[31];
    wire        sign_b = operand_b[31];
    wire [7:0]  exp_a = operand_a[30:23];
    wire [7:0]  exp_b = operand_b[30:23];
    wire        zero_a = (exp_a == 8'h00);
    wire        zero_b = (exp_b == 8'h00);
    wire [22:0] frac_a = zero_a ? 23'd0 : operand_a[22:0];
    wire [22:0] frac_b = zero_b ? 23'd0 : operand_b[22:0];
    wire        inf_a = (exp_a == 8'hFF) & (frac_a == 23'd0);
    wire        inf_b = (exp_b == 8'hFF) & (frac_b == 23'd0);
    wire        nan_a = (exp_a == 8'hFF) & (frac_a != 23'd0);
    wire        nan_b = (exp_b == 8'hFF) & (frac_b != 23'd0);
    wire [23:0] mant_a = {~zero_a, frac_a};
    wire [23:0] mant_b = {~zero_b, frac_b};

    // special results
    wire nan_in = nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
    wire inf_in = inf_a | inf_b;
    wire both_zero_in = zero_a & zero_b;
    wire special_sign_in = inf_in ? (inf_a ? sign_a : sign_b) : (sign_a & sign_b);

    // order by magnitude
    // The raw fields are compared: a denormal only meets a larger normal operand or another zero,
    // so reading it as zero would not change the order where the order matters.
    wire a_smaller = operand_a[30:0] < operand_b[30:0];
    wire subtract = sign_a ^ sign_b;

    // sticky tables
    // Entry k is 1 when the bits that a right shift by k pushes out of the 27-bit window are all zero.
    wire [31:0] kept_a;
    wire [31:0] kept_b;

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : gen_kept
            if (index <= 3) begin : gen_guard
                assign kept_a[index] = 1'b1;
                assign kept_b[index] = 1'b1;
            end else if (index <= 27) begin : gen_window
                assign kept_a[index] = (mant_a[index-4:0] == {(index-3){1'b0}});
                assign kept_b[index] = (mant_b[index-4:0] == {(index-3){1'b0}});
            end else begin : gen_beyond
                assign kept_a[index] = zero_a;
                assign kept_b[index] = zero_b;
            end
        end
    endgenerate

    // alignment of each operand to the other's exponent
    // Both operands are shifted, and complemented for a subtraction, before the magnitude order is known.
    // This keeps the compare and the complement off the shifter path.
    wire [8:0]  diff_ab = {1'b0, exp_a} - {1'b0, exp_b};
    wire [8:0]  diff_ba = {1'b0, exp_b} - {1'b0, exp_a};
    wire [26:0] field_a = {mant_a, 3'b000} ^ {27{subtract}};
    wire [26:0] field_b = {mant_b, 3'b000} ^ {27{subtract}};
    wire [58:0] shifted_a = {{32{subtract}}, field_a} >> diff_ba[4:0];
    wire [58:0] shifted_b = {{32{subtract}}, field_b} >> diff_ab[4:0];
    wire        far_a = (diff_ba[7:5] != 3'd0);
    wire        far_b = (diff_ab[7:5] != 3'd0);
    wire [26:0] window_a = far_a ? {27{subtract}} : shifted_a[26:0];
    wire [26:0] window_b = far_b ? {27{subtract}} : shifted_b[26:0];
    wire        sticky_a = far_a ? ~zero_a : ~kept_a[diff_ba[4:0]];
    wire        sticky_b = far_b ? ~zero_b : ~kept_b[diff_ab[4:0]];

    wire        sign_big = a_smaller ? sign_b : sign_a;
    wire [7:0]  exp_big = a_smaller ? exp_b : exp_a;
    wire [23:0] mant_big = a_smaller ? mant_b : mant_a;
    wire [26:0] aligned = a_smaller ? window_a : window_b;
    wire        sticky = a_smaller ? sticky_a : sticky_b;

    // first stage register
    reg [23:0] mant_big_s1;
    reg [26:0] aligned_s1;
    reg        sticky_s1;
    reg [7:0]  exp_big_s1;
    reg        sign_big_s1;
    reg        subtract_s1;
    reg        nan_s1;
    reg        inf_s1;
    reg        both_zero_s1;
    reg        special_sign_s1;

    always @(posedge stage1_clk) begin
        mant_big_s1 <= mant_big;
        aligned_s1 <= aligned;
        sticky_s1 <= sticky;
        exp_big_s1 <= exp_big;
        sign_big_s1 <= sign_big;
        subtract_s1 <= subtract;
        nan_s1 <= nan_in;
        inf_s1 <= inf_in;
        both_zero_s1 <= both_zero_in;
        special_sign_s1 <= special_sign_in;
    end

    // add or subtract, the result is never negative
    // The sticky bit joins the lowest aligned bit here, where it only meets the carry input.
    wire        last = subtract_s1 ? (aligned_s1[0] & ~sticky_s1) : (aligned_s1[0] | sticky_s1);
    wire [27:0] total;
    wire [4:0]  leading_zeros;
    wire        total_zero;

    prefix_adder #(.WIDTH(28)) u_adder (
        .addend_a  ({1'b0, mant_big_s1, 3'b000}),
        .addend_b  ({subtract_s1, aligned_s1[26:1], last}),
        .carry_in  (subtract_s1),
        .sum       (total),
        .carry_out ()
    );

    leading_zero_count #(.LEVELS(5)) u_lzc (
        .value    ({total, 4'b0000}),
        .count    (leading_zeros),
        .all_zero (total_zero)
    );

    // second stage register
    reg [27:0] total_s2;
    reg [4:0]  leading_zeros_s2;
    reg        total_zero_s2;
    reg [7:0]  exp_big_s2;
    reg        sign_big_s2;
    reg        nan_s2;
    reg        inf_s2;
    reg        both_zero_s2;
    reg        special_sign_s2;

    always @(posedge stage2_clk) begin
        total_s2 <= total;
        leading_zeros_s2 <= leading_zeros;
        total_zero_s2 <= total_zero;
        exp_big_s2 <= exp_big_s1;
        sign_big_s2 <= sign_big_s1;
        nan_s2 <= nan_s1;
        inf_s2 <= inf_s1;
        both_zero_s2 <= both_zero_s1;
        special_sign_s2 <= special_sign_s1;
    end

    // rounding path, leading one at bit 27, 26 or 25
    // A shift of three or more only follows a cancellation with alignment of at most one place,
    // which leaves the round and sticky bits zero, so that path needs no rounding.
    wire        lead_27 = total_s2[27];
    wire        lead_26 = ~total_s2[27] & total_s2[26];
    wire        lead_25 = ~total_s2[27] & ~total_s2[26];
    wire [23:0] mantissa = ({24{lead_27}} & total_s2[27:4]) | ({24{lead_26}} & total_s2[26:3]) | ({24{lead_25}} & total_s2[25:2]);
    wire        round_bit = (lead_27 & total_s2[3]) | (lead_26 & total_s2[2]) | (lead_25 & total_s2[1]);
    wire        sticky_bits = (lead_27 & (|total_s2[2:0])) | (lead_26 & (|total_s2[1:0])) | (lead_25 & total_s2[0]);
    wire        round_up = round_bit & (sticky_bits | mantissa[0]);
    wire [23:0] mantissa_rounded = mantissa + {23'd0, round_up};
    wire        round_carry = round_up & (&mantissa);

    // cancellation path
    wire [27:0] normalized = total_s2 << leading_zeros_s2;
    wire        cancel = (leading_zeros_s2 > 5'd2);

    // exponent with range checks on the unbounded value
    wire [9:0] exp_shifted = {2'b00, exp_big_s2} + 10'd1 - {5'd0, leading_zeros_s2};
    wire [9:0] exp_final = exp_shifted + {9'd0, round_carry & ~cancel};
    wire       underflow = exp_final[9] | (exp_final == 10'd0);
    wire       overflow = ~exp_final[9] & (exp_final[8] | (exp_final[7:0] == 8'hFF));
    wire [22:0] frac_final = cancel ? normalized[26:4] : mantissa_rounded[22:0];

    reg [31:0] result_next;

    always @(*) begin
        if (nan_s2) begin
            result_next = 32'h7FC00000;
        end else if (inf_s2) begin
            result_next = {special_sign_s2, 8'hFF, 23'd0};
        end else if (both_zero_s2) begin
            result_next = {special_sign_s2, 31'd0};
        end else if (total_zero_s2) begin
            result_next = 32'h00000000;
        end else if (underflow) begin
            result_next = {sign_big_s2, 31'd0};
        end else if (overflow) begin
            result_next = {sign_big_s2, 8'hFF, 23'd0};
        end else begin
            result_next = {sign_big_s2, exp_final[7:0], frac_final};
        end
    end

    always @(posedge stage3_clk) begin
        result <= result_next;
    end

endmodule
