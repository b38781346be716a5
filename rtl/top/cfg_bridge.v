module cfg_bridge (
    input  wire         fab_clk,
    input  wire         fab_rst_n,
    input  wire         start,
    input  wire         start_write,
    input  wire [9:0]   start_addr,
    input  wire [31:0]  start_wdata,
    output wire         done,
    output wire         abort,
    output wire         core_in_reset,
    output reg  [31:0]  fab_rdata,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         fab_rst_core_n,
    output reg          top_req,
    output wire         top_write,
    output wire [7:0]   top_addr,
    input  wire         top_ack,
    input  wire [31:0]  top_rdata,
    output reg  [3:0]   cfg_req,
    output wire         cfg_write,
    output wire [7:0]   cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_ack,
    input  wire [127:0] cfg_rdata
);

    // fabric side
    reg        req_pending;
    reg        req_level;
    reg        req_write;
    reg [9:0]  req_addr;
    reg [31:0] req_wdata;

    wire ack_sync;
    wire want;

    // core side
    reg        core_reset_flag;
    reg        ack_level;
    reg [31:0] ack_rdata;
    reg        cmd_busy;
    reg        cmd_issue;
    reg        cmd_write;
    reg [9:0]  cmd_addr;
    reg [31:0] cmd_wdata;

    wire        bridge_rst_n;
    wire        req_sync;
    wire        take;
    wire        to_top;
    wire        to_part;
    wire        unmapped;
    wire        target_ack;
    wire [31:0] part_rdata;

    // request, four-phase handshake
    // a new request is raised only after the previous acknowledge has
    // fallen, and one that is waiting is dropped while the core is in reset
    assign want = start | req_pending;
    assign done = req_level & ack_sync;
    assign abort = (want | req_level) & core_in_reset & ~done;

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            req_pending <= 1'b0;
            req_level <= 1'b0;
        end else begin
            req_pending <= want & ack_sync & ~abort;
            req_level <= (req_level | (want & ~ack_sync)) & ~done & ~abort;
        end
    end

    // held request data, stable while req_level is high
    always @(posedge fab_clk) begin
        if (start) begin
            req_write <= start_write;
            req_addr <= start_addr;
            req_wdata <= start_wdata;
        end
    end

    // read data, qualified by the synchronized acknowledge
    always @(posedge fab_clk) begin
        if (done) begin
            fab_rdata <= ack_rdata;
        end
    end

    lbr_sync u_ack_sync (
        .clk      (fab_clk),
        .async_in (ack_level),
        .sync_out (ack_sync)
    );

    lbr_sync u_core_reset_sync (
        .clk      (fab_clk),
        .async_in (core_reset_flag),
        .sync_out (core_in_reset)
    );

    // core reset flag for the fabric side
    always @(posedge core_clk) begin
        core_reset_flag <= ~core_rst_n;
    end

    // core side, also cleared by the fabric reset
    assign bridge_rst_n = core_rst_n & fab_rst_core_n;

    lbr_sync u_req_sync (
        .clk      (core_clk),
        .async_in (req_level),
        .sync_out (req_sync)
    );

    assign take = req_sync & ~ack_level & ~cmd_busy;

    // command, qualified by the synchronized request
    always @(posedge core_clk) begin
        if (take) begin
            cmd_write <= req_write;
            cmd_addr <= req_addr;
            cmd_wdata <= req_wdata;
        end
    end

    // word address bits [9:8]: 0 top, 1 partitions, 2 and 3 unmapped
    assign to_top = (cmd_addr[9:8] == 2'd0);
    assign to_part = (cmd_addr[9:8] == 2'd1);
    assign unmapped = cmd_addr[9];

    assign top_write = cmd_write;
    assign top_addr = cmd_addr[7:0];
    assign cfg_write = cmd_write;
    assign cfg_addr = {cmd_addr[5:0], 2'b00};
    assign cfg_wdata = cmd_wdata;

    assign part_rdata = ({32{cfg_ack[0]}} & cfg_rdata[31:0]) | ({32{cfg_ack[1]}} & cfg_rdata[63:32]) | ({32{cfg_ack[2]}} & cfg_rdata[95:64]) | ({32{cfg_ack[3]}} & cfg_rdata[127:96]);
    assign target_ack = top_ack | (|cfg_ack) | (cmd_issue & unmapped);

    always @(posedge core_clk) begin
        if (!bridge_rst_n) begin
            cmd_busy <= 1'b0;
            cmd_issue <= 1'b0;
            top_req <= 1'b0;
            cfg_req <= 4'd0;
            ack_level <= 1'b0;
        end else begin
            cmd_busy <= (cmd_busy | take) & ~(cmd_busy & target_ack);
            cmd_issue <= take;
            top_req <= cmd_issue & to_top;
            cfg_req[0] <= cmd_issue & to_part & (cmd_addr[7:6] == 2'd0);
            cfg_req[1] <= cmd_issue & to_part & (cmd_addr[7:6] == 2'd1);
            cfg_req[2] <= cmd_issue & to_part & (cmd_addr[7:6] == 2'd2);
            cfg_req[3] <= cmd_issue & to_part & (cmd_addr[7:6] == 2'd3);
            ack_level <= (ack_level & req_sync) | (cmd_busy & target_ack);
        end
    end

    // acknowledge data, held while ack_level is high
    always @(posedge core_clk) begin
        if (cmd_busy & target_ack) begin
            ack_rdata <= top_ack ? top_rdata : part_rdata;
        end
    end

endmodule
