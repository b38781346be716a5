module pass_bus (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [575:0] mfn_data,
    output wire [575:0] mfs_data
);

    reg [575:0] stage_1;
    reg [575:0] stage_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_1 <= 576'd0;
            stage_2 <= 576'd0;
        end else begin
            stage_1 <= mfn_data;
            stage_2 <= stage_1;
        end
    end

    assign mfs_data = stage_2;

endmodule
