module prefix_adder #(
    parameter WIDTH = 48
) (
    input  wire [WIDTH-1:0] addend_a,
    input  wire [WIDTH-1:0] addend_b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum,
    output wire             carry_out
);

    localparam LEVELS = (WIDTH <= 2) ? 1 : (WIDTH <= 4) ? 2 : (WIDTH <= 8) ? 3 : (WIDTH <= 16) ? 4 : (WIDTH <= 32) ? 5 : (WIDTH <= 64) ? 6 : 7;

    wire [WIDTH-1:0]              propagate = addend_a ^ addend_b;
    wire [WIDTH-1:0]              kill_n = addend_a | addend_b;
    wire [WIDTH-1:0]              bit_generate = addend_a & addend_b;
    wire [WIDTH*(LEVELS+1)-1:0]   group_generate;
    wire [WIDTH*(LEVELS+1)-1:0]   group_propagate;

    // bit 0 absorbs the carry input
    assign group_generate[WIDTH-1:0] = {bit_generate[WIDTH-1:1], bit_generate[0] | (kill_n[0] & carry_in)};
    assign group_propagate[WIDTH-1:0] = kill_n;

    // kogge-stone prefix tree
    genvar level;
    genvar index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : gen_level
            for (index = 0; index < WIDTH; index = index + 1) begin : gen_bit
                if (index >= (1 << level)) begin : gen_merge
                    assign group_generate[WIDTH*(level+1)+index] = group_generate[WIDTH*level+index] | (group_propagate[WIDTH*level+index] & group_generate[WIDTH*level+index-(1<<level)]);
                    assign group_propagate[WIDTH*(level+1)+index] = group_propagate[WIDTH*level+index] & group_propagate[WIDTH*level+index-(1<<level)];
                end else begin : gen_pass
                    assign group_generate[WIDTH*(level+1)+index] = group_generate[WIDTH*level+index];
                    assign group_propagate[WIDTH*(level+1)+index] = group_propagate[WIDTH*level+index];
                end
            end
        end
    endgenerate

    assign sum = propagate ^ {group_generate[WIDTH*LEVELS +: WIDTH-1], carry_in};
    assign carry_out = group_generate[WIDTH*LEVELS+WIDTH-1];

endmodule
