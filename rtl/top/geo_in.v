module geo_in (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         geo_valid,
    output wire         geo_ready,
    input  wire [447:0] geo_data,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [447:0] out_data
);

    reg         ready_q;
    reg         main_valid;
    reg         skid_valid;
    reg [447:0] main_data;
    reg [447:0] skid_data;

    wire accept;
    wire main_load;
    wire main_clk;
    wire skid_clk;

    // the reset term drops ready in the cycle the synchronized reset is
    // asserted, so that no transfer completes into logic that is clearing
    assign geo_ready = ready_q & rst_n;
    assign accept = geo_valid & geo_ready;
    assign main_load = ~main_valid | out_ready;

    // control
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_load) begin
                main_valid <= skid_valid | accept;
                skid_valid <= 1'b0;
                ready_q <= 1'b1;
            end else begin
                skid_valid <= skid_valid | accept;
                ready_q <= ~(skid_valid | accept);
            end
        end
    end

    // data registers
    lbr_clock_gate u_main_gate (
        .clk_in      (clk),
        .enable      (main_load | ~rst_n),
        .test_enable (scan_en),
        .clk_out     (main_clk)
    );

    lbr_clock_gate u_skid_gate (
        .clk_in      (clk),
        .enable      (~skid_valid | ~rst_n),
        .test_enable (scan_en),
        .clk_out     (skid_clk)
    );

    always @(posedge main_clk) begin
        main_data <= skid_valid ? skid_data : geo_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= geo_data;
    end

    assign out_valid = main_valid;
    assign out_data = main_data;

endmodule
