module compress_4to2 #(
    parameter WIDTH = 48
) (
    input  wire [WIDTH-1:0] in_a,
    input  wire [WIDTH-1:0] in_b,
    input  wire [WIDTH-1:0] in_c,
    input  wire [WIDTH-1:0] in_d,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] pair_ab = in_a ^ in_b;
    wire [WIDTH-1:0] pair_cd = in_c ^ in_d;
    wire [WIDTH-1:0] parity = pair_ab ^ pair_cd;

    // lateral carry to the next column, independent of that column's own lateral input
    wire [WIDTH-1:0] lateral_n = ~((in_a & in_b) | (in_c & pair_ab));
    wire [WIDTH-1:0] lateral_in = {~lateral_n[WIDTH-2:0], 1'b0};

    wire [WIDTH-1:0] upper_n = ~((parity & lateral_in) | (~parity & in_d));

    assign sum = parity ^ lateral_in;
    assign carry = {~upper_n[WIDTH-2:0], 1'b0};

endmodule
