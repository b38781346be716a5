module snap (
    input  wire [31:0] value,
    output reg  [23:0] fixed
);

    wire        sign = value[31];
    wire [7:0]  exponent = value[30:23];
    wire [23:0] mantissa = {1'b1, value[22:0]};
    wire        nan = (exponent == 8'hFF) & (value[22:0] != 23'd0);

    // exponents 118 to 141 give a magnitude between 2^-1 and 2^23 in 16.8 units
    wire too_small = (exponent < 8'd118);
    wire too_large = (exponent > 8'd141);

    // left shift by exponent - 118 into a window whose upper half is the integer part
    // Shifting by the low five exponent bits and then by a fixed amount chosen by bit 7 keeps an adder
    // off the shifter. A negative value is complemented ahead of the shift, with ones shifted in.
    wire [85:0] spread = {{31{sign}}, mantissa ^ {24{sign}}, {31{sign}}} << exponent[4:0];
    wire [54:0] wide = spread[85:31];
    wire        upper = exponent[7];
    wire [23:0] integer_part = upper ? wide[37:14] : {{15{sign}}, wide[54:46]};
    wire        round_bit = sign ^ (upper ? wide[13] : wide[45]);

    // sticky from a mask of the mantissa bits that fall below the round bit, off the shifter path
    wire [22:0] below;

    genvar index;
    generate
        for (index = 0; index < 23; index = index + 1) begin : gen_below
            if (index < 13) begin : gen_both
                localparam integer UPPER_LIMIT = 13 - index;
                assign below[index] = ~upper | ({27'd0, exponent[4:0]} < UPPER_LIMIT);
            end else if (index == 13) begin : gen_edge
                assign below[index] = ~upper;
            end else begin : gen_lower
                localparam integer LOWER_LIMIT = 45 - index;
                assign below[index] = ~upper & ({27'd0, exponent[4:0]} < LOWER_LIMIT);
            end
        end
    endgenerate

    wire sticky = |(mantissa[22:0] & below);
    wire round_up = round_bit & (sticky | (integer_part[0] ^ sign));

    // negate by complementing both terms: -(t + r) = ~t + ~r
    wire [23:0] rounded = integer_part + {23'd0, round_up ^ sign};

    always @(*) begin
        if (nan | too_small) begin
            fixed = 24'd0;
        end else if (too_large) begin
            fixed = sign ? 24'h800000 : 24'h7FFFFF;
        end else if (~sign & rounded[23]) begin
            fixed = 24'h7FFFFF;
        end else begin
            fixed = rounded;
        end
    end

endmodule
