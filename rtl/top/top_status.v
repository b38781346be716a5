module top_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        geo_valid,
    input  wire        geo_ready,
    input  wire [15:0] geo_mask,
    input  wire [7:0]  fifo_level,
    input  wire [3:0]  credit_stall,
    input  wire [3:0]  bc_valid,
    input  wire [15:0] bc_layers,
    input  wire [15:0] part_busy,
    input  wire        req,
    input  wire        req_write,
    input  wire [7:0]  req_addr,
    output reg         ack,
    output reg  [31:0] rdata
);

    localparam TOP_ID = 32'h4C420100;

    reg        fifo_stall_q;
    reg [3:0]  credit_stall_q;
    reg        accept_q;
    reg [15:0] accept_mask;

    wire        write_strobe;
    wire [31:0] fifo_stalls;
    wire [31:0] credit_stalls_0;
    wire [31:0] credit_stalls_1;
    wire [31:0] credit_stalls_2;
    wire [31:0] credit_stalls_3;
    wire [15:0] layer_busy;

    // events
    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_stall_q <= 1'b0;
            credit_stall_q <= 4'd0;
            accept_q <= 1'b0;
        end else begin
            fifo_stall_q <= geo_valid & ~geo_ready;
            credit_stall_q <= credit_stall;
            accept_q <= geo_valid & geo_ready;
        end
    end

    always @(posedge clk) begin
        accept_mask <= geo_mask;
    end

    // stall counters
    assign write_strobe = req & req_write;

    stat_counter u_fifo_stalls (
        .clk      (clk),
        .rst_n    (rst_n),
        .event_in (fifo_stall_q),
        .clear    (write_strobe & (req_addr == 8'h02)),
        .count    (fifo_stalls)
    );

    stat_counter u_credit_stalls_0 (
        .clk      (clk),
        .rst_n    (rst_n),
        .event_in (credit_stall_q[0]),
        .clear    (write_strobe & (req_addr == 8'h04)),
        .count    (credit_stalls_0)
    );

    stat_counter u_credit_stalls_1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .event_in (credit_stall_q[1]),
        .clear    (write_strobe & (req_addr == 8'h05)),
        .count    (credit_stalls_1)
    );

    stat_counter u_credit_stalls_2 (
        .clk      (clk),
        .rst_n    (rst_n),
        .event_in (credit_stall_q[2]),
        .clear    (write_strobe & (req_addr == 8'h06)),
        .count    (credit_stalls_2)
    );

    stat_counter u_credit_stalls_3 (
        .clk      (clk),
        .rst_n    (rst_n),
        .event_in (credit_stall_q[3]),
        .clear    (write_strobe & (req_addr == 8'h07)),
        .count    (credit_stalls_3)
    );

    // per-layer occupancy
    // a primitive is counted from the cycle after its acceptance until the
    // end of its cycle on the link; the accept term covers the first cycle
    genvar layer;
    generate
        for (layer = 0; layer < 16; layer = layer + 1) begin : g_layer
            reg [7:0] count;
            reg       busy;
            wire      enter;
            wire      leave;

            assign enter = accept_q & accept_mask[layer];
            assign leave = bc_valid[layer % 4] & bc_layers[4 * (layer % 4) + layer / 4];

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 8'd0;
                    busy <= 1'b0;
                end else begin
                    if (enter & ~leave) begin
                        count <= count + 8'd1;
                    end else if (~enter & leave) begin
                        count <= count - 8'd1;
                    end
                    busy <= (count != 8'd0) | enter;
                end
            end

            // the partitions' bits are registered inside them, and the extra
            // register above lines the top's bits up with them
            assign layer_busy[layer] = busy | part_busy[4 * (layer % 4) + layer / 4];
        end
    endgenerate

    // register read
    always @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else begin
            ack <= req;
        end
    end

    always @(posedge clk) begin
        case (req_addr)
            8'h00: rdata <= TOP_ID;
            8'h01: rdata <= {24'd0, fifo_level};
            8'h02: rdata <= fifo_stalls;
            8'h04: rdata <= credit_stalls_0;
            8'h05: rdata <= credit_stalls_1;
            8'h06: rdata <= credit_stalls_2;
            8'h07: rdata <= credit_stalls_3;
            8'h08: rdata <= {16'd0, layer_busy};
            default: rdata <= 32'd0;
        endcase
    end

endmodule
