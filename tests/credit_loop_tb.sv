module credit_loop_tb;

  localparam longint FAB_PERIOD_PS = 1111;
  localparam int CREDITS = 6;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  real period_ns = 0.714;
  longint core_period_ps = 714;
  longint core_cycle = 0;
  int loop_limit = 6;
  int error_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = longint'(period_ns * 1000.0);
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps);
      core_cycle++;
      core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #((FAB_PERIOD_PS / 2 + 1) * 1ps);
      fab_clk = 1'b1;
      #((FAB_PERIOD_PS / 2) * 1ps);
      fab_clk = 1'b0;
    end
  end

  logic geo_valid = 1'b0;
  wire geo_ready;
  logic [447:0] geo_data = '0;
  logic [3:0] set_ready = 4'b1111;
  wire [3:0] set_valid;
  wire [1:0] set_layer [4];
  wire [383:0] set_data [4];
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [575:0] mfs_data;
  wire [35:0] scan_out;

  nyeri_lbr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .geo_valid     (geo_valid),
    .geo_ready     (geo_ready),
    .geo_data      (geo_data),
    .set0_valid    (set_valid[0]),
    .set1_valid    (set_valid[1]),
    .set2_valid    (set_valid[2]),
    .set3_valid    (set_valid[3]),
    .set0_ready    (set_ready[0]),
    .set1_ready    (set_ready[1]),
    .set2_ready    (set_ready[2]),
    .set3_ready    (set_ready[3]),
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

  // the links, seen at the partition ports
  wire [3:0] link_valid = {dut.u_part3.bc_valid, dut.u_part2.bc_valid, dut.u_part1.bc_valid, dut.u_part0.bc_valid};
  wire [3:0] link_credit = {dut.u_part3.bc_credit, dut.u_part2.bc_credit, dut.u_part1.bc_credit, dut.u_part0.bc_credit};

  longint last_send [4];
  longint last_credit [4];
  int outstanding [4];
  int sends [4];
  int credits [4];
  bit source_on = 1'b0;
  bit offer_taken = 1'b0;
  logic [15:0] source_mask = 16'h0001;
  logic [31:0] serial = 32'd1;
  logic [3:0] ready_hold = 4'b1111;
  logic [3:0] ready_pulse = 4'b0000;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR core %0d: %s", core_cycle, message);
  endtask

  // sampled and driven at the falling edge
  always @(negedge core_clk) begin
    for (int link = 0; link < 4; link++) begin
      if (link_valid[link] === 1'b1) begin
        last_send[link] = core_cycle;
        outstanding[link]++;
        sends[link]++;
      end
      if (link_credit[link] === 1'b1) begin
        last_credit[link] = core_cycle;
        outstanding[link]--;
        credits[link]++;
      end
      if (outstanding[link] > CREDITS || outstanding[link] < 0)
        fail($sformatf("link %0d has %0d bodies outstanding", link, outstanding[link]));
    end
    if (offer_taken)
      geo_valid = 1'b0;
    if (!geo_valid && source_on) begin
      geo_data = '0;
      for (int vertex = 0; vertex < 3; vertex++) begin
        geo_data[128 * vertex +: 32] = 32'h3F800000 + 32'(vertex);
        geo_data[128 * vertex + 32 +: 32] = 32'h40000000 + 32'(vertex);
        geo_data[128 * vertex + 96 +: 32] = 32'h3F800000;
      end
      geo_data[415:384] = serial;
      geo_data[447:432] = source_mask;
      serial++;
      geo_valid = 1'b1;
    end
    offer_taken = geo_valid && geo_ready === 1'b1;
    set_ready = ready_hold | ready_pulse;
    ready_pulse = 4'b0000;
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int link, input int cycles, input int limit);
    longint start;
    start = core_cycle;
    while (core_cycle - last_send[link] < cycles || last_send[link] < start) begin
      core_wait(1);
      if (core_cycle - start > limit) begin
        fail($sformatf("link %0d never went quiet", link));
        return;
      end
    end
  endtask

  int send_to_credit [4];
  int credit_to_spend [4];

  // send to credit pulse, on an idle link
  task automatic measure_return();
    longint sent;
    longint start;
    for (int trial = 0; trial < 3; trial++) begin
      start = core_cycle;
      source_mask = 16'h000F;
      source_on = 1'b1;
      @(posedge core_clk);
      source_on = 1'b0;
      while (last_send[0] < start) begin
        core_wait(1);
        if (core_cycle - start > 100) begin
          fail("link 0 did not send");
          break;
        end
      end
      sent = last_send[0];
      for (int link = 0; link < 4; link++) begin
        if (last_send[link] != sent)
          fail($sformatf("link %0d did not send with the others", link));
        while (last_credit[link] <= sent) begin
          core_wait(1);
          if (core_cycle - sent > 40) begin
            fail($sformatf("link %0d returned no credit", link));
            break;
          end
        end
        if (int'(last_credit[link] - sent) > send_to_credit[link])
          send_to_credit[link] = int'(last_credit[link] - sent);
      end
      core_wait(30);
    end
  endtask

  // credit pulse to the next send, with the link out of credits
  task automatic measure_spend(input int link);
    longint pulse;
    source_mask = 16'(1 << link);
    ready_hold[link] = 1'b0;
    source_on = 1'b1;
    wait_quiet(link, 60, 3000);
    if (outstanding[link] != CREDITS)
      fail($sformatf("link %0d stalled with %0d bodies outstanding", link, outstanding[link]));
    for (int trial = 0; trial < 4; trial++) begin
      pulse = last_credit[link];
      @(posedge core_clk);
      ready_pulse[link] = 1'b1;
      while (last_credit[link] == pulse) begin
        core_wait(1);
        if (core_cycle - pulse > 400) begin
          fail($sformatf("link %0d returned no credit after a record was taken", link));
          break;
        end
      end
      pulse = last_credit[link];
      while (last_send[link] < pulse) begin
        core_wait(1);
        if (core_cycle - pulse > 40) begin
          fail($sformatf("link %0d did not spend its returned credit", link));
          break;
        end
      end
      if (int'(last_send[link] - pulse) > credit_to_spend[link])
        credit_to_spend[link] = int'(last_send[link] - pulse);
      core_wait(20);
    end
    source_on = 1'b0;
    ready_hold[link] = 1'b1;
    while (geo_valid)
      core_wait(1);
    while (outstanding[link] != 0 || core_cycle - last_send[link] < 60)
      core_wait(1);
  endtask

  initial begin
    #(40us);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int loop;
    void'($value$plusargs("loop_limit=%d", loop_limit));
    repeat (24) @(posedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    while (geo_ready !== 1'b1)
      core_wait(1);
    core_wait(40);
    for (int link = 0; link < 4; link++) begin
      outstanding[link] = 0;
      last_send[link] = -1;
      last_credit[link] = -1;
    end
    measure_return();
    for (int link = 0; link < 4; link++)
      measure_spend(link);
    for (int link = 0; link < 4; link++) begin
      loop = send_to_credit[link] + credit_to_spend[link];
      $display("link %0d: send to credit %0d cycles, credit to spend %0d cycles, loop %0d cycles (limit %0d); %0d sends, %0d credits",
               link, send_to_credit[link], credit_to_spend[link], loop, loop_limit, sends[link], credits[link]);
      if (loop > loop_limit)
        fail($sformatf("link %0d credit loop is %0d cycles, above %0d", link, loop, loop_limit));
      if (sends[link] != credits[link])
        fail($sformatf("link %0d: %0d sends but %0d credits", link, sends[link], credits[link]));
    end
    if (error_count > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
