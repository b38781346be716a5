module leading_zero_count #(
    parameter LEVELS = 5
) (
    input  wire [(1<<LEVELS)-1:0] value,
    output wire [LEVELS-1:0]      count,
    output wire                   all_zero
);

    localparam WIDTH = 1 << LEVELS;

    // heap of groups: node n has children 2n (upper half) and 2n+1, leaves at WIDTH..2*WIDTH-1
    wire [2*WIDTH-1:0]        node_zero;
    wire [2*WIDTH*LEVELS-1:0] node_count;

    genvar height;
    genvar node;
    generate
        for (node = 0; node < WIDTH; node = node + 1) begin : gen_leaf
            assign node_zero[WIDTH+node] = ~value[WIDTH-1-node];
        end

        for (height = 1; height <= LEVELS; height = height + 1) begin : gen_height
            for (node = (WIDTH >> height); node < (WIDTH >> (height - 1)); node = node + 1) begin : gen_node
                assign node_zero[node] = node_zero[2*node] & node_zero[2*node+1];
                assign node_count[LEVELS*node+height-1] = node_zero[2*node];
                if (height > 1) begin : gen_low
                    assign node_count[LEVELS*node +: height-1] = node_zero[2*node] ? node_count[LEVELS*(2*node+1) +: height-1] : node_count[LEVELS*(2*node) +: height-1];
                end
            end
        end
    endgenerate

    assign count = node_count[LEVELS +: LEVELS];
    assign all_zero = node_zero[1];

endmodule
