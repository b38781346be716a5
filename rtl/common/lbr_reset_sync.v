module lbr_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    // assertion is synchronized too, so that logic and handshake outputs
    // change only at clock edges
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
