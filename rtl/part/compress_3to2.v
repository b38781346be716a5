module compress_3to2 #(
    parameter WIDTH = 48
) (
    input  wire [WIDTH-1:0] in_a,
    input  wire [WIDTH-1:0] in_b,
    input  wire [WIDTH-1:0] in_c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] pair_ab = in_a ^ in_b;
    wire [WIDTH-1:0] majority_n = ~((in_a & in_b) | (in_c & pair_ab));

    assign sum = pair_ab ^ in_c;
    assign carry = {~majority_n[WIDTH-2:0], 1'b0};

endmodule
