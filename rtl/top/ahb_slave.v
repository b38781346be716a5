module ahb_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    input  wire        core_in_reset,
    output wire        start,
    output reg         start_write,
    output reg  [9:0]  start_addr,
    input  wire        done,
    input  wire        abort
);

    // states: idle (ready 1, resp 0), first and second error cycle
    // (ready 0 and 1, resp 1), data phase and wait (ready 0, resp 0)
    reg ready_q;
    reg resp_q;
    reg data_q;
    reg wait_q;

    wire error_first;
    wire error_second;
    wire idle;
    wire open_phase;
    wire address_phase;
    wire valid_access;

    assign error_first = ~ready_q & resp_q;
    assign error_second = ready_q & resp_q;
    assign idle = ready_q & ~resp_q;

    // after a fabric reset the first error cycle is cancelled when the bus
    // is not waiting for this slave, and an address phase is then taken
    assign open_phase = idle | error_second | (error_first & ahb_hready);
    assign address_phase = open_phase & ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign valid_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & ~core_in_reset;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            resp_q <= 1'b1;
            data_q <= 1'b0;
            wait_q <= 1'b0;
        end else if (data_q | wait_q) begin
            ready_q <= done;
            resp_q <= abort;
            data_q <= 1'b0;
            wait_q <= ~done & ~abort;
        end else if (error_first & ~ahb_hready) begin
            ready_q <= 1'b1;
            resp_q <= 1'b1;
            data_q <= 1'b0;
            wait_q <= 1'b0;
        end else begin
            ready_q <= ~address_phase;
            resp_q <= address_phase & ~valid_access;
            data_q <= address_phase & valid_access;
            wait_q <= 1'b0;
        end
    end

    // address phase
    always @(posedge clk) begin
        if (address_phase) begin
            start_write <= ahb_hwrite;
            start_addr <= ahb_haddr[11:2];
        end
    end

    assign start = data_q;

    // outputs are held at 0 from the cycle the synchronized reset asserts
    assign ahb_hreadyout = ready_q & rst_n;
    assign ahb_hresp = resp_q & rst_n;

endmodule
