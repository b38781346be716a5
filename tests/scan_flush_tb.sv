module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 36;
`else
  localparam int PORTS = 8;
`endif
  localparam int PATTERN = 96;
  localparam int WALK = 16;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  // shift mode, both clocks at 10 ns
  always #5ns core_clk = ~core_clk;
  always #5ns fab_clk = ~fab_clk;

`ifdef SCAN_TOP
  nyeri_lbr dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .fab_clk    (fab_clk),
    .fab_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  lbr_partition dut (
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int chain_count = 0;
  int chain [PORTS];
  int length [PORTS];
  bit parity [PORTS];
  bit [PATTERN-1:0] pattern [PORTS];
  int mismatches [PORTS];
  int error_count = 0;

  task automatic read_chains(input string path);
    int file;
    int number;
    int size;
    int odd;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open the chain table %s", path);
      error_count++;
      return;
    end
    while ($fscanf(file, "%d %d %d", number, size, odd) == 3) begin
      chain[chain_count] = number;
      length[chain_count] = size;
      parity[chain_count] = odd[0];
      chain_count++;
    end
    $fclose(file);
  endtask

  // walking one, walking zero, then random bits
  function automatic bit [PATTERN-1:0] make_pattern(input int index);
    bit [PATTERN-1:0] bits;
    for (int position = 0; position < PATTERN; position++) begin
      if (position < WALK)
        bits[position] = position == index % WALK;
      else if (position < 2 * WALK)
        bits[position] = position - WALK != (index + 5) % WALK;
      else
        bits[position] = $urandom_range(1);
    end
    return bits;
  endfunction

  function automatic logic expected_bit(input int slot, input int edge_count);
    int position;
    position = edge_count - length[slot];
    if (position < 0)
      return 1'bx;
    if (position >= PATTERN)
      return 1'bz;
    return pattern[slot][position] ^ parity[slot];
  endfunction

  initial begin
    string path;
    int longest;
    int port;
    logic seen;
    logic wanted;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR: no +chains=TABLE");
      $display("BENCH FAIL");
      $finish;
    end
    read_chains(path);
    if (chain_count == 0) begin
      $display("ERROR: the chain table %s lists no chain", path);
      $display("BENCH FAIL");
      $finish;
    end

    longest = 0;
    for (int slot = 0; slot < chain_count; slot++) begin
      pattern[slot] = make_pattern(chain[slot]);
      if (length[slot] > longest)
        longest = length[slot];
    end

    // Inputs change at the falling edge. The value set before rising edge
    // k+1 reaches scan_out after rising edge k+length, inverted once per flop.
    for (int slot = 0; slot < chain_count; slot++)
      scan_in[chain[slot]] = pattern[slot][0];
    for (int edge_count = 1; edge_count < longest + PATTERN; edge_count++) begin
      @(negedge core_clk);
      for (int slot = 0; slot < chain_count; slot++) begin
        port = chain[slot];
        seen = scan_out[port];
        wanted = expected_bit(slot, edge_count);
        if (wanted === 1'bx && seen !== 1'bx) begin
          // the chain start state is unknown, so a known bit this early means a short path
          if (mismatches[slot]++ < 5)
            $display("ERROR chain %0d: known bit %b after %0d edges, before its %0d flops are filled",
                     port, seen, edge_count, length[slot]);
        end else if (wanted !== 1'bx && wanted !== 1'bz && seen !== wanted) begin
          if (mismatches[slot]++ < 5)
            $display("ERROR chain %0d: bit %0d of the pattern came out %b, expected %b, after %0d edges",
                     port, edge_count - length[slot], seen, wanted, edge_count);
        end
        scan_in[port] = edge_count < PATTERN ? pattern[slot][edge_count] : 1'b0;
      end
    end

    for (int slot = 0; slot < chain_count; slot++) begin
      $display("chain %0d: %0d flops, parity %0d, %0d bits checked, %0d mismatches",
               chain[slot], length[slot], parity[slot], PATTERN, mismatches[slot]);
      error_count += mismatches[slot];
    end
    if (error_count > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
