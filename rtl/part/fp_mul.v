module fp_mul (
    input  wire        stage1_clk,
    input  wire        stage2_clk,
    input  wire        stage3_clk,
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    output reg  [31:0] result
);

    // operand classes, denormals read as zero
    wire [7:0]  exp_a = operand_a[30:23];
    wire [7:0]  exp_b = operand_b[30:23];
    wire [22:0] frac_a = operand_a[22:0];
    wire [22:0] frac_b = operand_b[22:0];

    wire zero_a = (exp_a == 8'h00);
    wire zero_b = (exp_b == 8'h00);
    wire inf_a = (exp_a == 8'hFF) & (frac_a == 23'd0);
    wire inf_b = (exp_b == 8'hFF) & (frac_b == 23'd0);
    wire nan_a = (exp_a == 8'hFF) & (frac_a != 23'd0);
    wire nan_b = (exp_b == 8'hFF) & (frac_b != 23'd0);

    wire nan_in = nan_a | nan_b | (zero_a & inf_b) | (inf_a & zero_b);
    wire inf_in = inf_a | inf_b;
    wire zero_in = zero_a | zero_b;
    wire sign_in = operand_a[31] ^ operand_b[31];

    wire [9:0] exp_sum_in = {2'b00, exp_a} + {2'b00, exp_b} - 10'd127;

    // sticky from trailing zeros
    // The low k product bits are zero exactly when the operands' trailing zeros add up to k or more.
    // Forming this from the operands keeps the sticky bit off the final adder.
    wire [23:0] mant_a = {1'b1, frac_a};
    wire [23:0] mant_b = {1'b1, frac_b};
    wire [23:0] clear_a;
    wire [23:0] clear_b;
    wire [23:0] pair_22;
    wire [23:0] pair_23;

    assign clear_a[0] = 1'b1;
    assign clear_b[0] = 1'b1;

    genvar index;
    generate
        for (index = 1; index < 24; index = index + 1) begin : gen_clear
            assign clear_a[index] = (mant_a[index-1:0] == {index{1'b0}});
            assign clear_b[index] = (mant_b[index-1:0] == {index{1'b0}});
        end

        for (index = 0; index < 24; index = index + 1) begin : gen_pair
            if (index <= 22) begin : gen_pair_22
                assign pair_22[index] = clear_a[index] & clear_b[22-index];
            end else begin : gen_no_pair_22
                assign pair_22[index] = 1'b0;
            end
            assign pair_23[index] = clear_a[index] & clear_b[23-index];
        end
    endgenerate

    wire low_zero_22_in = |pair_22;
    wire low_zero_23_in = |pair_23;

    // partial products
    wire [48*24-1:0] partial;

    generate
        for (index = 0; index < 24; index = index + 1) begin : gen_partial
            assign partial[48*index +: 48] = {24'd0, mant_a & {24{mant_b[index]}}} << index;
        end
    endgenerate

    // compressor tree down to four rows
    wire [48*12-1:0] level1;
    wire [48*6-1:0]  level2;
    wire [48*4-1:0]  level3;

    generate
        for (index = 0; index < 6; index = index + 1) begin : gen_level1
            compress_4to2 #(.WIDTH(48)) u_compress (
                .in_a  (partial[48*(4*index)   +: 48]),
                .in_b  (partial[48*(4*index+1) +: 48]),
                .in_c  (partial[48*(4*index+2) +: 48]),
                .in_d  (partial[48*(4*index+3) +: 48]),
                .sum   (level1[48*(2*index)   +: 48]),
                .carry (level1[48*(2*index+1) +: 48])
            );
        end

        for (index = 0; index < 3; index = index + 1) begin : gen_level2
            compress_4to2 #(.WIDTH(48)) u_compress (
                .in_a  (level1[48*(4*index)   +: 48]),
                .in_b  (level1[48*(4*index+1) +: 48]),
                .in_c  (level1[48*(4*index+2) +: 48]),
                .in_d  (level1[48*(4*index+3) +: 48]),
                .sum   (level2[48*(2*index)   +: 48]),
                .carry (level2[48*(2*index+1) +: 48])
            );
        end

        for (index = 0; index < 2; index = index + 1) begin : gen_level3
            compress_3to2 #(.WIDTH(48)) u_compress (
                .in_a  (level2[48*(3*index)   +: 48]),
                .in_b  (level2[48*(3*index+1) +: 48]),
                .in_c  (level2[48*(3*index+2) +: 48]),
                .sum   (level3[48*(2*index)   +: 48]),
                .carry (level3[48*(2*index+1) +: 48])
            );
        end
    endgenerate

    // first stage register
    reg [48*4-1:0] rows_s1;
    reg [9:0]      exp_sum_s1;
    reg            sign_s1;
    reg            nan_s1;
    reg            inf_s1;
    reg            zero_s1;
    reg            low_zero_22_s1;
    reg            low_zero_23_s1;

    always @(posedge stage1_clk) begin
        rows_s1 <= level3;
        exp_sum_s1 <= exp_sum_in;
        sign_s1 <= sign_in;
        nan_s1 <= nan_in;
        inf_s1 <= inf_in;
        zero_s1 <= zero_in;
        low_zero_22_s1 <= low_zero_22_in;
        low_zero_23_s1 <= low_zero_23_in;
    end

    // last compressor level and final adder
    wire [47:0] level4_sum;
    wire [47:0] level4_carry;
    wire [47:0] product;

    compress_4to2 #(.WIDTH(48)) u_level4 (
        .in_a  (rows_s1[0   +: 48]),
        .in_b  (rows_s1[48  +: 48]),
        .in_c  (rows_s1[96  +: 48]),
        .in_d  (rows_s1[144 +: 48]),
        .sum   (level4_sum),
        .carry (level4_carry)
    );

    prefix_adder #(.WIDTH(48)) u_final_adder (
        .addend_a  (level4_sum),
        .addend_b  (level4_carry),
        .carry_in  (1'b0),
        .sum       (product),
        .carry_out ()
    );

    // second stage register
    reg [25:0] product_s2;
    reg [9:0]  exp_sum_s2;
    reg        sign_s2;
    reg        nan_s2;
    reg        inf_s2;
    reg        zero_s2;
    reg        low_zero_22_s2;
    reg        low_zero_23_s2;

    always @(posedge stage2_clk) begin
        product_s2 <= product[47:22];
        exp_sum_s2 <= exp_sum_s1;
        sign_s2 <= sign_s1;
        nan_s2 <= nan_s1;
        inf_s2 <= inf_s1;
        zero_s2 <= zero_s1;
        low_zero_22_s2 <= low_zero_22_s1;
        low_zero_23_s2 <= low_zero_23_s1;
    end

    // normalize and round to nearest even
    wire        normal_shift = product_s2[25];
    wire [23:0] mantissa = normal_shift ? product_s2[25:2] : product_s2[24:1];
    wire        round_bit = normal_shift ? product_s2[1] : product_s2[0];
    wire        sticky = normal_shift ? ~low_zero_23_s2 : ~low_zero_22_s2;
    wire        round_up = round_bit & (sticky | mantissa[0]);
    wire [23:0] mantissa_rounded = mantissa + {23'd0, round_up};
    wire        round_carry = round_up & (&mantissa);

    // exponent with range checks on the unbounded value
    wire [9:0] exp_normal = exp_sum_s2 + {9'd0, normal_shift};
    wire [9:0] exp_final = exp_normal + {9'd0, round_carry};
    wire       underflow = exp_final[9] | (exp_final == 10'd0);
    wire       overflow = ~exp_final[9] & (exp_final[8] | (exp_final[7:0] == 8'hFF));

    reg [31:0] result_next;

    always @(*) begin
        if (nan_s2) begin
            result_next = 32'h7FC00000;
        end else if (inf_s2) begin
            result_next = {sign_s2, 8'hFF, 23'd0};
        end else if (zero_s2 | underflow) begin
            result_next = {sign_s2, 31'd0};
        end else if (overflow) begin
            result_next = {sign_s2, 8'hFF, 23'd0};
        end else begin
            result_next = {sign_s2, exp_final[7:0], mantissa_rounded[22:0]};
        end
    end

    always @(posedge stage3_clk) begin
        result <= result_next;
    end

endmodule
