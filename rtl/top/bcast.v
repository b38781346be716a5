module bcast (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         head_valid,
    input  wire [15:0]  head_mask,
    input  wire [431:0] head_body,
    output wire         head_release,
    output reg  [3:0]   bc_valid,
    output reg  [431:0] bc_body,
    output reg  [15:0]  bc_layers,
    input  wire [3:0]   bc_credit,
    output wire [3:0]   credit_stall
);

    reg [3:0] credit_q;

    wire [3:0] target;
    wire [3:0] has_credit;
    wire [3:0] spend;

    // layer n goes to partition n mod 4 as local layer n div 4
    assign target[0] = head_mask[0] | head_mask[4] | head_mask[8] | head_mask[12];
    assign target[1] = head_mask[1] | head_mask[5] | head_mask[9] | head_mask[13];
    assign target[2] = head_mask[2] | head_mask[6] | head_mask[10] | head_mask[14];
    assign target[3] = head_mask[3] | head_mask[7] | head_mask[11] | head_mask[15];

    // the head leaves only when every target has a credit, so a zero mask
    // is released at once without a send
    assign head_release = head_valid & (&(has_credit | ~target));
    assign spend = target & {4{head_release}};
    assign credit_stall = target & ~has_credit & {4{head_valid}};

    // links
    always @(posedge clk) begin
        if (!rst_n) begin
            bc_valid <= 4'd0;
            credit_q <= 4'd0;
        end else begin
            bc_valid <= spend;
            credit_q <= bc_credit;
        end
    end

    // body and layers follow the head every cycle and are read only with bc_valid
    always @(posedge clk) begin
        bc_body <= head_body;
        bc_layers[3:0] <= {head_mask[12], head_mask[8], head_mask[4], head_mask[0]};
        bc_layers[7:4] <= {head_mask[13], head_mask[9], head_mask[5], head_mask[1]};
        bc_layers[11:8] <= {head_mask[14], head_mask[10], head_mask[6], head_mask[2]};
        bc_layers[15:12] <= {head_mask[15], head_mask[11], head_mask[7], head_mask[3]};
    end

    // credit counters
    // a returned credit is registered first and counted one cycle later
    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            reg [2:0] credits;

            assign has_credit[link] = (credits != 3'd0);

            always @(posedge clk) begin
                if (!rst_n) begin
                    credits <= 3'd6;
                end else if (credit_q[link] & ~spend[link]) begin
                    credits <= credits + 3'd1;
                end else if (~credit_q[link] & spend[link]) begin
                    credits <= credits - 3'd1;
                end
            end
        end
    endgenerate

endmodule
