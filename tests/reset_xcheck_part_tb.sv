module reset_xcheck_part_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 64;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  wire bc_credit;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [3:0] cfg_busy;
  wire set_valid;
  wire [1:0] set_layer;
  wire [383:0] set_data;
  wire [7:0] scan_out;

  always #357ps core_clk = ~core_clk;

  // the setup port stays stalled throughout
  lbr_partition dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .bc_valid  (1'b0),
    .bc_body   (432'd0),
    .bc_layers (4'd0),
    .bc_credit (bc_credit),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_busy  (cfg_busy),
    .set_valid (set_valid),
    .set_ready (1'b0),
    .set_layer (set_layer),
    .set_data  (set_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  int error_count = 0;
  int failures [string];

  task automatic check_known(input string name, input logic [3:0] value, input int cycle);
    if ($isunknown(value)) begin
      if (!failures.exists(name))
        $display("ERROR cycle %0d after release: %s is %b", cycle, name, value);
      failures[name]++;
      error_count++;
    end
  endtask

  task automatic check_low(input string name, input logic value, input int cycle);
    if (value !== 1'b0) begin
      if (!failures.exists(name))
        $display("ERROR cycle %0d after release: %s is %b, not 0", cycle, name, value);
      failures[name]++;
      error_count++;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;

    // the partition leaves reset two edges after its pin
    repeat (3) @(posedge core_clk);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_known("cfg_busy", cfg_busy, cycle);
      // the layer field is data that set_valid qualifies
      if (set_valid === 1'b1)
        check_known("set_layer", set_layer, cycle);
      check_low("set_valid", set_valid, cycle);
      check_low("bc_credit", bc_credit, cycle);
      check_low("cfg_ack", cfg_ack, cycle);
    end

    foreach (failures[name])
      $display("%s: wrong in %0d of %0d cycles", name, failures[name], WATCH_CYCLES);
    $display("partition: %0d core cycles of reset, %0d cycles watched, %0d failed checks",
             RESET_CYCLES, WATCH_CYCLES, error_count);
    if (error_count > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
