module bbox (
    input  wire [23:0] x0,
    input  wire [23:0] x1,
    input  wire [23:0] x2,
    input  wire [23:0] y0,
    input  wire [23:0] y1,
    input  wire [23:0] y2,
    output wire [23:0] x_min,
    output wire [23:0] x_max,
    output wire [23:0] y_min,
    output wire [23:0] y_max
);

    // signed order through the offset binary form
    wire x01 = {~x0[23], x0[22:0]} < {~x1[23], x1[22:0]};
    wire x02 = {~x0[23], x0[22:0]} < {~x2[23], x2[22:0]};
    wire x12 = {~x1[23], x1[22:0]} < {~x2[23], x2[22:0]};
    wire y01 = {~y0[23], y0[22:0]} < {~y1[23], y1[22:0]};
    wire y02 = {~y0[23], y0[22:0]} < {~y2[23], y2[22:0]};
    wire y12 = {~y1[23], y1[22:0]} < {~y2[23], y2[22:0]};

    assign x_min = x01 ? (x02 ? x0 : x2) : (x12 ? x1 : x2);
    assign x_max = x01 ? (x12 ? x2 : x1) : (x02 ? x2 : x0);
    assign y_min = y01 ? (y02 ? y0 : y2) : (y12 ? y1 : y2);
    assign y_max = y01 ? (y12 ? y2 : y1) : (y02 ? y2 : y0);

endmodule
