module scissor (
    input  wire [23:0] x_min,
    input  wire [23:0] x_max,
    input  wire [23:0] y_min,
    input  wire [23:0] y_max,
    input  wire [31:0] scissor_x,
    input  wire [31:0] scissor_y,
    output wire        keep
);

    // pixel edges in 16.8 units, both inclusive; each fits in 24 signed bits
    wire [23:0] left = {scissor_x[15:0], 8'h00};
    wire [23:0] right = {scissor_x[31:16], 8'hFF};
    wire [23:0] top = {scissor_y[15:0], 8'h00};
    wire [23:0] bottom = {scissor_y[31:16], 8'hFF};

    // signed order through the offset binary form
    wire left_of = {~x_max[23], x_max[22:0]} < {~left[23], left[22:0]};
    wire right_of = {~right[23], right[22:0]} < {~x_min[23], x_min[22:0]};
    wire above = {~y_max[23], y_max[22:0]} < {~top[23], top[22:0]};
    wire below = {~bottom[23], bottom[22:0]} < {~y_min[23], y_min[22:0]};

    assign keep = ~(left_of | right_of | above | below);

endmodule
