module reset_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CORE_WATCH = 64;
  localparam int FAB_WATCH = 48;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  wire geo_ready;
  wire [3:0] set_valid;
  wire [1:0] set_layer [4];
  wire [383:0] set_data [4];
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [575:0] mfs_data;
  wire [35:0] scan_out;

  always #357ps core_clk = ~core_clk;

  // fab_clk starts off the core edges, since the clocks are asynchronous
  initial begin
    #200ps;
    forever begin
      fab_clk = 1'b1;
      #556ps;
      fab_clk = 1'b0;
      #555ps;
    end
  end

  // idle inputs, the setup ports stalled throughout
  nyeri_lbr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .geo_valid     (1'b0),
    .geo_ready     (geo_ready),
    .geo_data      (448'd0),
    .set0_valid    (set_valid[0]),
    .set1_valid    (set_valid[1]),
    .set2_valid    (set_valid[2]),
    .set3_valid    (set_valid[3]),
    .set0_ready    (1'b0),
    .set1_ready    (1'b0),
    .set2_ready    (1'b0),
    .set3_ready    (1'b0),
    .set0_layer    (set_layer[0]),
    .set1_layer    (set_layer[1]),
    .set2_layer    (set_layer[2]),
    .set3_layer    (set_layer[3]),
    .set0_data     (set_data[0]),
    .set1_data     (set_data[1]),
    .set2_data     (set_data[2]),
    .set3_data     (set_data[3]),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .mfn_data      (576'd0),
    .mfs_data      (mfs_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // partition pins inside the top
  wire [3:0] bc_valid = {dut.u_part3.bc_valid, dut.u_part2.bc_valid, dut.u_part1.bc_valid, dut.u_part0.bc_valid};
  wire [3:0] bc_credit = {dut.u_part3.bc_credit, dut.u_part2.bc_credit, dut.u_part1.bc_credit, dut.u_part0.bc_credit};
  wire [3:0] cfg_ack = {dut.u_part3.cfg_ack, dut.u_part2.cfg_ack, dut.u_part1.cfg_ack, dut.u_part0.cfg_ack};
  wire [3:0] cfg_busy [4] = '{dut.u_part0.cfg_busy, dut.u_part1.cfg_busy, dut.u_part2.cfg_busy, dut.u_part3.cfg_busy};

  int error_count = 0;
  int failures [string];
  int core_edges = 0;
  int fab_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge fab_clk) fab_edges++;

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

  // Each pin is held for 16 edges of both clocks, so the slower fab_clk
  // sets the length, and is released at a falling edge of its own clock.
  task automatic release_reset(input bit fabric);
    wait (core_edges >= RESET_CYCLES && fab_edges >= RESET_CYCLES);
    if (fabric) begin
      @(negedge fab_clk);
      fab_rst_n = 1'b1;
    end else begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  endtask

  task automatic watch_core();
    wait (core_rst_n);
    repeat (5) @(posedge core_clk);
    for (int cycle = 0; cycle < CORE_WATCH; cycle++) begin
      @(negedge core_clk);
      check_known("geo_ready", geo_ready, cycle);
      for (int part = 0; part < 4; part++) begin
        check_low($sformatf("set%0d_valid", part), set_valid[part], cycle);
        // the layer field is data that set_valid qualifies, so it must be
        // known only with a record
        if (set_valid[part] === 1'b1)
          check_known($sformatf("set%0d_layer", part), set_layer[part], cycle);
        check_low($sformatf("u_part%0d.bc_valid", part), bc_valid[part], cycle);
        check_low($sformatf("u_part%0d.bc_credit", part), bc_credit[part], cycle);
        check_low($sformatf("u_part%0d.cfg_ack", part), cfg_ack[part], cycle);
        check_known($sformatf("u_part%0d.cfg_busy", part), cfg_busy[part], cycle);
      end
    end
  endtask

  task automatic watch_fabric();
    wait (fab_rst_n);
    repeat (3) @(posedge fab_clk);
    for (int cycle = 0; cycle < FAB_WATCH; cycle++) begin
      @(negedge fab_clk);
      check_known("ahb_hreadyout", ahb_hreadyout, cycle);
      check_known("ahb_hresp", ahb_hresp, cycle);
    end
  endtask

  initial begin
    fork
      release_reset(1'b0);
      release_reset(1'b1);
      watch_core();
      watch_fabric();
    join

    foreach (failures[name])
      $display("%s: wrong in %0d cycles", name, failures[name]);
    $display("top: resets held for %0d core and %0d fab edges, %0d core and %0d fab cycles watched, %0d failed checks",
             RESET_CYCLES, RESET_CYCLES, CORE_WATCH, FAB_WATCH, error_count);
    if (error_count > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
