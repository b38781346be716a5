module stat_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        event_in,
    input  wire        clear,
    output reg  [31:0] count
);

    wire        full;
    wire [31:0] incremented;

    // the carry out of the increment marks a saturated count
    assign {full, incremented} = {1'b0, count} + 33'd1;

    // a clear wins over an event in the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else if (clear) begin
            count <= 32'd0;
        end else if (event_in & ~full) begin
            count <= incremented;
        end
    end

endmodule
