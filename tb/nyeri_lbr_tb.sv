module nyeri_lbr_tb;

  localparam logic [31:0] TOP_ID_VALUE = 32'h4C420100;
  localparam logic [31:0] PART_ID_VALUE = 32'h4C500100;

  localparam logic [31:0] TOP_ID = 32'h000;
  localparam logic [31:0] FIFO_LEVEL = 32'h004;
  localparam logic [31:0] FIFO_STALLS = 32'h008;
  localparam logic [31:0] CREDIT_STALLS = 32'h010;
  localparam logic [31:0] LAYER_BUSY = 32'h020;
  localparam logic [7:0] PART_ID = 8'h00;
  localparam logic [7:0] DROPS = 8'h04;
  localparam logic [7:0] BUSY = 8'h08;
  localparam logic [7:0] LAYER_STALLS = 8'h10;
  localparam logic [7:0] LAYER_STATE = 8'h40;

  localparam int FIFO_DEPTH = 128;
  localparam longint FAB_PERIOD_PS = 1111;
  localparam longint FAB_HIGH_PS = 555;

  // the access bound of the interface specification, section AHB behaviour
  localparam int ACCESS_LIMIT = 24;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_AFTER_VALID = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_NEVER = 4;

  localparam int MASK_PER_PART = 0;
  localparam int MASK_RANDOM = 1;
  localparam int MASK_FIXED = 2;

  localparam int VERTEX_PLAIN = 0;
  localparam int VERTEX_MIXED = 1;
  localparam int VERTEX_CORNER = 2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  real period_ns = 0.714;
  longint core_period_ps = 714;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  realtime core_edge_time = 0;
  realtime fab_edge_time = 0;
  int core_fall_edges = 0;
  int core_release_edges = 0;
  int fab_fall_edges = 0;
  int fab_release_edges = 0;
  int core_reset_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = longint'(period_ns * 1000.0);
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps);
      core_edge_time = $realtime;
      core_cycle++;
      if (!core_rst_n) begin
        core_fall_edges++;
        core_release_edges = 0;
      end else begin
        core_fall_edges = 0;
        if (core_release_edges < 1000)
          core_release_edges++;
      end
      core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #((FAB_PERIOD_PS - FAB_HIGH_PS) * 1ps);
      fab_edge_time = $realtime;
      fab_cycle++;
      if (!fab_rst_n) begin
        fab_fall_edges++;
        fab_release_edges = 0;
      end else begin
        fab_fall_edges = 0;
        if (fab_release_edges < 1000)
          fab_release_edges++;
      end
      fab_clk = 1'b1;
      #(FAB_HIGH_PS * 1ps);
      fab_clk = 1'b0;
    end
  end

  // design ports
  logic geo_valid = 1'b0;
  wire geo_ready;
  logic [447:0] geo_data = '0;
  wire set0_valid;
  wire set1_valid;
  wire set2_valid;
  wire set3_valid;
  logic [3:0] set_ready = 4'b0000;
  wire [1:0] set0_layer;
  wire [1:0] set1_layer;
  wire [1:0] set2_layer;
  wire [1:0] set3_layer;
  wire [383:0] set0_data;
  wire [383:0] set1_data;
  wire [383:0] set2_data;
  wire [383:0] set3_data;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic [575:0] mfn_data = '0;
  wire [575:0] mfs_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  nyeri_lbr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .geo_valid     (geo_valid),
    .geo_ready     (geo_ready),
    .geo_data      (geo_data),
    .set0_valid    (set0_valid),
    .set1_valid    (set1_valid),
    .set2_valid    (set2_valid),
    .set3_valid    (set3_valid),
    .set0_ready    (set_ready[0]),
    .set1_ready    (set_ready[1]),
    .set2_ready    (set_ready[2]),
    .set3_ready    (set_ready[3]),
    .set0_layer    (set0_layer),
    .set1_layer    (set1_layer),
    .set2_layer    (set2_layer),
    .set3_layer    (set3_layer),
    .set0_data     (set0_data),
    .set1_data     (set1_data),
    .set2_data     (set2_data),
    .set3_data     (set3_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .mfn_data      (mfn_data),
    .mfs_data      (mfs_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [3:0] set_valid = {set3_valid, set2_valid, set1_valid, set0_valid};
  wire [1:0] set_layer [4];
  wire [383:0] set_data [4];
  assign set_layer[0] = set0_layer;
  assign set_layer[1] = set1_layer;
  assign set_layer[2] = set2_layer;
  assign set_layer[3] = set3_layer;
  assign set_data[0] = set0_data;
  assign set_data[1] = set1_data;
  assign set_data[2] = set2_data;
  assign set_data[3] = set3_data;

  // run state
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  bit core_checks = 1'b0;
  bit fab_checks = 1'b0;
  int lanes = 3;
  int beats = 1;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR %0.3f ns core %0d fab %0d: %s", $realtime / 1ns, core_cycle, fab_cycle, message);
  endtask

  task automatic fatal(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // floating-point values
  function automatic logic [31:0] random_float(input int low_exponent, input int high_exponent, input bit negative_allowed);
    logic [31:0] bits;
    bits = random32();
    bits[30:23] = 8'(127 + random_range(low_exponent, high_exponent));
    if (!negative_allowed)
      bits[31] = 1'b0;
    return bits;
  endfunction

  // exact values only
  function automatic logic [31:0] float_of(input real value);
    logic [63:0] bits;
    bits = $realtobits(value);
    if (bits[62:0] == 63'd0)
      return {bits[63], 31'd0};
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:29]};
  endfunction

  function automatic logic [31:0] special_float();
    logic [31:0] values [28];
    values = '{32'h00000000, 32'h80000000, 32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'hFFC12345,
               32'h7F800001, 32'h00000001, 32'h807FFFFF, 32'h00800000, 32'h80800000, 32'h7F7FFFFF,
               32'hFF7FFFFF, 32'h3F800000, 32'hBF800000, 32'h3B000000, 32'hBB000000, 32'h3BC00000,
               32'h3C200000, 32'h46FFFFFE, 32'h47000000, 32'hC7000000, 32'hC7000001, 32'h46FFFFFF,
               32'h00FFFFFF, 32'h01000000, 32'h7149F2CA, 32'h0E000000};
    return values[random_below(28)];
  endfunction

  // layer state
  function automatic logic [255:0] reset_state();
    logic [255:0] state;
    state = '0;
    state[0 +: 32] = 32'h3F800000;
    state[32 +: 32] = 32'h3F800000;
    state[64 +: 32] = 32'h3F800000;
    state[192 +: 32] = 32'h7FFF8000;
    state[224 +: 32] = 32'h7FFF8000;
    return state;
  endfunction

  function automatic logic [31:0] scissor_word(input int low, input int high);
    return {16'(high), 16'(low)};
  endfunction

  // a viewport that keeps most primitives and drops some
  function automatic logic [255:0] random_view();
    logic [255:0] state;
    int low;
    state[0 +: 32] = random_float(-1, 2, 1'b0);
    state[32 +: 32] = random_float(-1, 2, 1'b0);
    state[64 +: 32] = random_float(-2, 1, 1'b1);
    state[96 +: 32] = random_float(0, 9, 1'b1);
    state[128 +: 32] = random_float(0, 9, 1'b1);
    state[160 +: 32] = random_float(-4, 0, 1'b1);
    low = random_range(-256, 256);
    state[192 +: 32] = scissor_word(low, low + random_range(128, 2048));
    low = random_range(-256, 256);
    state[224 +: 32] = scissor_word(low, low + random_range(128, 2048));
    return state;
  endfunction

  function automatic logic [31:0] part_address(input int part, input logic [7:0] offset);
    return 32'h400 + 32'h100 * 32'(part) + 32'(offset);
  endfunction

  function automatic logic [31:0] state_address(input int layer, input int word);
    return part_address(layer % 4, LAYER_STATE + 8'(32 * (layer / 4) + 4 * word));
  endfunction

  // scoreboard
  typedef struct {
    logic [431:0] body;
    int low;
    int high;
  } entry_t;

  entry_t layer_queue [16][$];
  logic [255:0] versions [16][$];
  int committed [16];
  int last_used [16];
  int drops_seen [4];
  longint records_seen [4];
  longint accepted_total = 0;
  longint retired_total = 0;
  int remaining_layers [logic [31:0]];
  longint records_total = 0;
  longint last_record_cycle = 0;
  longint fifo_stall_cycles = 0;
  logic [31:0] primitive_serial = 32'd1;
  bit core_model_cleared = 1'b0;
  bit offer_taken = 1'b0;

  task automatic retire_layer(input logic [31:0] id);
    if (!remaining_layers.exists(id))
      return;
    remaining_layers[id]--;
    if (remaining_layers[id] == 0) begin
      remaining_layers.delete(id);
      retired_total++;
    end
  endtask

  task automatic clear_core_model();
    remaining_layers.delete();
    for (int layer = 0; layer < 16; layer++) begin
      layer_queue[layer].delete();
      versions[layer].delete();
      versions[layer].push_back(reset_state());
      committed[layer] = 0;
      last_used[layer] = 0;
    end
    for (int part = 0; part < 4; part++)
      drops_seen[part] = 0;
    fifo_stall_cycles = 0;
    core_reset_count++;
  endtask

  function automatic int high_version(input int layer, input int index);
    if (layer_queue[layer][index].high >= 0)
      return layer_queue[layer][index].high;
    return versions[layer].size() - 1;
  endfunction

  function automatic int dropping_version(input int layer, input int index, input int bound);
    logic [383:0] record;
    int start;
    start = (layer_queue[layer][index].low > bound) ? layer_queue[layer][index].low : bound;
    for (int version = start; version <= high_version(layer, index); version++)
      if (!lbr_ref_pkg::transform(layer_queue[layer][index].body, versions[layer][version], record))
        return version;
    return -1;
  endfunction

  function automatic int matching_version(input int layer, input int index, input int bound, input logic [383:0] data);
    logic [383:0] record;
    int start;
    start = (layer_queue[layer][index].low > bound) ? layer_queue[layer][index].low : bound;
    for (int version = start; version <= high_version(layer, index); version++)
      if (lbr_ref_pkg::transform(layer_queue[layer][index].body, versions[layer][version], record) && record == data)
        return version;
    return -1;
  endfunction

  task automatic report_mismatch(input int layer, input int index, input int bound, input logic [383:0] data);
    logic [383:0] record;
    int start;
    bit kept;
    start = (layer_queue[layer][index].low > bound) ? layer_queue[layer][index].low : bound;
    kept = lbr_ref_pkg::transform(layer_queue[layer][index].body, versions[layer][start], record);
    fail($sformatf("layer %0d record %h does not match state versions %0d..%0d", layer, data[367:336], start, high_version(layer, index)));
    if (error_count <= 30) begin
      for (int vertex = 0; vertex < 3; vertex++)
        $display("  vertex %0d got x %h y %h z %h w %h, expected x %h y %h z %h w %h%s", vertex,
                 data[112*vertex +: 24], data[112*vertex+24 +: 24], data[112*vertex+48 +: 32], data[112*vertex+80 +: 32],
                 record[112*vertex +: 24], record[112*vertex+24 +: 24], record[112*vertex+48 +: 32], record[112*vertex+80 +: 32],
                 kept ? "" : " (dropped)");
      $display("  got id %h handle %h, body x0 %h y0 %h z0 %h", data[367:336], data[383:368],
               layer_queue[layer][index].body[31:0], layer_queue[layer][index].body[63:32], layer_queue[layer][index].body[95:64]);
    end
  endtask

  task automatic take_record(input int port, input logic [1:0] local_layer, input logic [383:0] data);
    int layer;
    int index;
    int bound;
    int version;
    layer = 4 * int'(local_layer) + port;
    records_seen[port]++;
    records_total++;
    last_record_cycle = core_cycle;
    index = -1;
    for (int position = 0; position < layer_queue[layer].size() && index < 0; position++)
      if (layer_queue[layer][position].body[415:384] == data[367:336])
        index = position;
    if (index < 0) begin
      fail($sformatf("port %0d sent record id %h for layer %0d, which has no such primitive pending", port, data[367:336], layer));
      return;
    end
    bound = last_used[layer];
    for (int earlier = 0; earlier < index; earlier++) begin
      version = dropping_version(layer, earlier, bound);
      if (version < 0) begin
        fail($sformatf("layer %0d record id %h left before id %h, which the scissor keeps (order or loss)",
                       layer, data[367:336], layer_queue[layer][earlier].body[415:384]));
      end else begin
        drops_seen[port]++;
        bound = version;
      end
      retire_layer(layer_queue[layer][earlier].body[415:384]);
    end
    version = matching_version(layer, index, bound, data);
    if (version < 0)
      report_mismatch(layer, index, bound, data);
    else
      last_used[layer] = version;
    retire_layer(data[367:336]);
    for (int count = 0; count <= index; count++)
      void'(layer_queue[layer].pop_front());
  endtask

  // entries left at the end must be drops
  task automatic resolve_pending();
    int version;
    for (int layer = 0; layer < 16; layer++) begin
      while (layer_queue[layer].size() > 0) begin
        version = dropping_version(layer, 0, last_used[layer]);
        if (version < 0)
          fail($sformatf("layer %0d never sent the record of id %h", layer, layer_queue[layer][0].body[415:384]));
        else begin
          drops_seen[layer % 4]++;
          last_used[layer] = version;
        end
        retire_layer(layer_queue[layer][0].body[415:384]);
        void'(layer_queue[layer].pop_front());
      end
    end
  endtask

  function automatic int pending_entries();
    int total;
    total = 0;
    for (int layer = 0; layer < 16; layer++)
      total += layer_queue[layer].size();
    return total;
  endfunction

  task automatic fence_layer(input int layer);
    for (int position = 0; position < layer_queue[layer].size(); position++)
      if (layer_queue[layer][position].high < 0)
        layer_queue[layer][position].high = versions[layer].size() - 1;
  endtask

  task automatic accept_primitive(input logic [447:0] data);
    entry_t entry;
    accepted_total++;
    if (data[447:432] == 16'h0000)
      retired_total++;
    else
      remaining_layers[data[415:384]] = $countones(data[447:432]);
    for (int layer = 0; layer < 16; layer++) begin
      if (data[432 + layer]) begin
        entry.body = data[431:0];
        entry.low = committed[layer];
        entry.high = -1;
        layer_queue[layer].push_back(entry);
      end
    end
  endtask

  // geometry source
  bit generate_on = 1'b0;
  int generate_percent = 100;
  int generate_limit = -1;
  int mask_mode = MASK_PER_PART;
  int mask_density = 25;
  int part_skip_percent = 12;
  logic [15:0] mask_fixed = 16'h0001;
  logic [15:0] layer_block = 16'h0000;
  int vertex_mode = VERTEX_PLAIN;
  logic [447:0] prepared [$];

  function automatic logic [15:0] choose_mask();
    logic [15:0] mask;
    mask = '0;
    case (mask_mode)
      MASK_PER_PART: begin
        for (int part = 0; part < 4; part++)
          if (random_below(100) >= part_skip_percent)
            mask[4 * random_below(4) + part] = 1'b1;
      end
      MASK_RANDOM: begin
        case (random_below(20))
          0: mask = 16'h0000;
          1: mask = 16'hFFFF;
          default: begin
            for (int layer = 0; layer < 16; layer++)
              if (random_below(100) < mask_density)
                mask[layer] = 1'b1;
          end
        endcase
      end
      default: mask = mask_fixed;
    endcase
    return mask & ~layer_block;
  endfunction

  function automatic logic [31:0] vertex_value(input int component);
    if (vertex_mode == VERTEX_CORNER && random_below(100) < 40)
      return special_float();
    if (vertex_mode == VERTEX_CORNER && random_below(100) < 30)
      return random32();
    if (vertex_mode == VERTEX_MIXED && random_below(100) < 3)
      return special_float();
    case (component)
      0, 1: return random_float(-3, 9, 1'b1);
      2: return random_float(-4, -1, 1'b0);
      default: return random_float(-8, 0, 1'b0);
    endcase
  endfunction

  function automatic logic [447:0] make_primitive();
    logic [447:0] data;
    for (int vertex = 0; vertex < 3; vertex++)
      for (int component = 0; component < 4; component++)
        data[128 * vertex + 32 * component +: 32] = vertex_value(component);
    data[431:416] = 16'(random32());
    data[447:432] = choose_mask();
    return data;
  endfunction

  task automatic offer_primitive();
    logic [447:0] data;
    if (!generate_on)
      return;
    if (prepared.size() > 0) begin
      data = prepared.pop_front();
    end else begin
      if (generate_limit == 0 || random_below(100) >= generate_percent)
        return;
      data = make_primitive();
      if (generate_limit > 0)
        generate_limit--;
    end
    data[415:384] = primitive_serial;
    primitive_serial++;
    geo_data = data;
    geo_valid = 1'b1;
  endtask

  // setup-port sinks
  int trace_port = -1;
  longint trace_from = 0;
  int ready_mode [4] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int ready_percent [4] = '{50, 50, 50, 50};
  bit hold_pending [4];
  bit seen_valid [4];
  bit last_transfer [4];
  logic [1:0] held_layer [4];
  logic [383:0] held_data [4];

  function automatic bit core_reset_zone();
    return (!core_rst_n && core_fall_edges >= 2) || (core_rst_n && core_release_edges <= 1);
  endfunction

  // the partitions take the reset two registers after the top, so the setup
  // ports fall at the fifth edge
  function automatic bit setup_reset_zone();
    return (!core_rst_n && core_fall_edges >= 5) || (core_rst_n && core_release_edges <= 1);
  endfunction

  function automatic bit core_reset_near();
    return !core_rst_n || core_release_edges < 6;
  endfunction

  // the setup model of AFTER_VALID raises ready one cycle after it sees valid, and drops it after each record
  function automatic logic next_ready(input int port);
    case (ready_mode[port])
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return random_below(100) < ready_percent[port];
      READY_AFTER_VALID: return seen_valid[port] && !last_transfer[port] && random_below(100) < 70;
      READY_TOGGLE: return !last_transfer[port];
      default: return 1'b0;
    endcase
  endfunction

  task automatic sink_port(input int port);
    logic valid;
    logic [1:0] layer;
    logic [383:0] data;
    bit transfer;
    valid = set_valid[port];
    layer = set_layer[port];
    data = set_data[port];
    if (core_checks) begin
      if ($isunknown(valid))
        fail($sformatf("set%0d_valid is unknown", port));
      if (setup_reset_zone() && valid === 1'b1)
        fail($sformatf("set%0d_valid is high while the core is in reset (%0d edges after the fall, %0d after the release)",
                       port, core_rst_n ? -1 : core_fall_edges, core_rst_n ? core_release_edges : -1));
      if (hold_pending[port] && !core_reset_near()) begin
        if (valid !== 1'b1)
          fail($sformatf("set%0d_valid fell before the record was taken", port));
        else if (layer !== held_layer[port] || data !== held_data[port])
          fail($sformatf("set%0d record changed while waiting for ready", port));
      end
    end

    // ready driven now meets this valid at the next rising edge
    set_ready[port] = next_ready(port);
    if (trace_port == port && core_cycle >= trace_from && core_cycle < trace_from + 100)
      $display("trace core %0d port %0d valid %b ready %b layer %0d id %h", core_cycle, port, valid, set_ready[port], layer, data[367:336]);
    transfer = valid === 1'b1 && set_ready[port] && !setup_reset_zone();
    if (transfer && core_checks)
      take_record(port, layer, data);
    hold_pending[port] = valid === 1'b1 && !set_ready[port];
    held_layer[port] = layer;
    held_data[port] = data;
    seen_valid[port] = valid === 1'b1;
    last_transfer[port] = transfer;
  endtask

  // core domain, sampled and driven at the falling edge
  always @(negedge core_clk) begin
    logic ready;
    ready = geo_ready;
    if (core_checks) begin
      if ($isunknown(ready))
        fail("geo_ready is unknown");
      if (core_reset_zone() && ready === 1'b1)
        fail($sformatf("geo_ready is high while the core is in reset (%0d edges after the fall, %0d after the release)",
                       core_rst_n ? -1 : core_fall_edges, core_rst_n ? core_release_edges : -1));
    end

    // the offer taken at the last rising edge makes room for the next one
    if (offer_taken)
      geo_valid = 1'b0;
    offer_taken = 1'b0;
    if (!geo_valid)
      offer_primitive();
    if (geo_valid && ready === 1'b1 && !core_reset_zone()) begin
      if (core_checks)
        accept_primitive(geo_data);
      offer_taken = 1'b1;
    end else if (geo_valid && core_rst_n && core_release_edges >= 2) begin
      fifo_stall_cycles++;
    end
    for (int port = 0; port < 4; port++)
      sink_port(port);
    if (!core_rst_n && core_fall_edges >= 5 && !core_model_cleared) begin
      clear_core_model();
      core_model_cleared = 1'b1;
    end
    if (core_rst_n)
      core_model_cleared = 1'b0;
  end

  // handshake outputs change only at their clock's edge
  always @(geo_ready or set_valid) begin
    if (core_checks && $realtime != core_edge_time)
      fail($sformatf("core handshake output changed %0.3f ns after the last core_clk edge", ($realtime - core_edge_time) / 1ns));
  end

  always @(ahb_hreadyout) begin
    if (fab_checks && $realtime != fab_edge_time)
      fail($sformatf("ahb_hreadyout changed %0.3f ns after the last fab_clk edge", ($realtime - fab_edge_time) / 1ns));
  end

  // AHB master and interconnect
  typedef struct {
    int id;
    bit select;
    logic [1:0] trans;
    bit write;
    logic [31:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [2:0] burst;
    bit on_error_cycle;
  } bus_request_t;

  bus_request_t bus_queue [$];
  bit bus_done [1024];
  bit bus_error [1024];
  logic [31:0] bus_rdata [1024];
  int bus_length [1024];
  longint bus_start [1024];
  int bus_release_edges [1024];
  int bus_next_id = 0;
  bit address_valid = 1'b0;
  bus_request_t address_phase;
  bit data_valid = 1'b0;
  bus_request_t data_phase;
  longint data_start = 0;
  logic sample_readyout = 1'b1;
  logic sample_resp = 1'b0;
  logic [31:0] sample_rdata = '0;
  logic last_readyout = 1'b1;
  logic last_resp = 1'b0;
  logic [575:0] mfn_history [2];

  function automatic bit fab_reset_zone();
    return (!fab_rst_n && fab_fall_edges >= 2) || (fab_rst_n && fab_release_edges <= 1);
  endfunction

  task automatic finish_data_phase();
    int length;
    length = int'(fab_cycle - data_start);
    if (data_phase.select && data_phase.trans[1]) begin
      bus_error[data_phase.id] = sample_resp;
      bus_rdata[data_phase.id] = sample_rdata;
      bus_length[data_phase.id] = length;
    end else if (data_phase.select && fab_checks && !fab_reset_zone()) begin
      if (length != 1 || sample_resp)
        fail($sformatf("htrans %b got %0d cycles and hresp %b instead of a zero-wait OKAY", data_phase.trans, length, sample_resp));
      bus_error[data_phase.id] = sample_resp;
    end else begin
      bus_error[data_phase.id] = 1'b0;
    end
    bus_done[data_phase.id] = 1'b1;
  endtask

  task automatic check_bus_response(input logic edge_hready);
    bit window;
    window = !fab_rst_n || fab_release_edges <= 2;
    if (fab_reset_zone() && (sample_readyout !== 1'b0 || sample_resp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b while the fabric domain is in reset", sample_readyout, sample_resp));
    if (fab_rst_n && fab_release_edges == 2 && (sample_readyout !== 1'b0 || sample_resp !== 1'b1))
      fail($sformatf("hreadyout %b hresp %b in the first cycle after the fabric reset instead of the first ERROR cycle",
                     sample_readyout, sample_resp));
    if (window)
      return;
    if ($isunknown({sample_readyout, sample_resp}))
      fail("hreadyout or hresp is unknown");
    if (sample_readyout && sample_resp && !(!last_readyout && last_resp))
      fail("second ERROR cycle without the first");
    if (!last_readyout && last_resp) begin
      if (!edge_hready && !(sample_readyout && sample_resp))
        fail("first ERROR cycle not followed by the second");
      if (edge_hready && sample_resp)
        fail("ERROR response continued although hready was high in its first cycle");
    end
    if (!data_valid && !(!sample_readyout && sample_resp) && (sample_readyout !== 1'b1 || sample_resp !== 1'b0))
      fail($sformatf("idle slave shows hreadyout %b hresp %b", sample_readyout, sample_resp));
  endtask

  always @(negedge fab_clk) begin
    logic edge_hready;
    logic [575:0] expected;
    logic [575:0] observed;
    edge_hready = ahb_hready;

    // the edge just passed
    if (edge_hready) begin
      if (data_valid)
        finish_data_phase();
      data_valid = 1'b0;
      if (address_valid) begin
        data_phase = address_phase;
        data_valid = 1'b1;
        address_valid = 1'b0;
        data_start = fab_cycle;
        bus_start[data_phase.id] = fab_cycle;
      end
    end

    // slave outputs of this cycle
    last_readyout = sample_readyout;
    last_resp = sample_resp;
    sample_readyout = ahb_hreadyout;
    sample_resp = ahb_hresp;
    sample_rdata = ahb_hrdata;
    if (fab_checks)
      check_bus_response(edge_hready);

    // next address phase
    if (!address_valid && bus_queue.size() > 0) begin
      if (!bus_queue[0].on_error_cycle || (sample_readyout === 1'b0 && sample_resp === 1'b1)) begin
        address_phase = bus_queue.pop_front();
        address_valid = 1'b1;
        bus_release_edges[address_phase.id] = fab_rst_n ? fab_release_edges : -1;
      end
    end
    if (address_valid) begin
      ahb_hsel = address_phase.select;
      ahb_htrans = address_phase.trans;
      ahb_haddr = address_phase.address;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
      ahb_hburst = address_phase.burst;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
    if (data_valid && data_phase.write)
      ahb_hwdata = data_phase.wdata;
    ahb_hready = (data_valid && data_phase.select) ? sample_readyout : 1'b1;

    // pass-through bus, two fabric cycles
    expected = mfn_history[1];
    observed = mfs_data;
    if (fab_checks) begin
      if ((!fab_rst_n && fab_fall_edges >= 3) || (fab_rst_n && fab_release_edges <= 1)) begin
        if (observed !== '0)
          fail("mfs_data is not 0 while the fabric domain is in reset");
      end else if ((!fab_rst_n && fab_fall_edges < 3) || (fab_rst_n && fab_release_edges <= 3)) begin
        if (observed !== '0 && observed !== expected)
          fail("mfs_data is neither 0 nor mfn_data of two cycles before around a fabric reset");
      end else if (observed !== expected) begin
        fail($sformatf("mfs_data %h... is not mfn_data of two cycles before %h...", observed[575:544], expected[575:544]));
      end
    end
    mfn_history[1] = mfn_history[0];
    for (int word = 0; word < 18; word++)
      mfn_data[32 * word +: 32] = random32();
    mfn_history[0] = mfn_data;
  end

  // AHB tasks
  task automatic wait_bus(input int id);
    int waited;
    waited = 0;
    while (!bus_done[id]) begin
      @(posedge fab_clk);
      waited++;
      if (waited > 4000)
        fatal($sformatf("AHB access %0d did not complete", id));
    end
  endtask

  function automatic int post_request(input bit select, input logic [1:0] trans, input bit write, input logic [31:0] address,
                                      input logic [31:0] wdata, input logic [2:0] size, input logic [2:0] burst,
                                      input bit on_error_cycle);
    bus_request_t request;
    int id;
    id = bus_next_id;
    bus_next_id = (bus_next_id + 1) % 1024;
    request.id = id;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.burst = burst;
    request.on_error_cycle = on_error_cycle;
    bus_done[id] = 1'b0;
    bus_queue.push_back(request);
    return id;
  endfunction

  task automatic bus_access(input bit write, input logic [31:0] address, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output bit error, output int length);
    int id;
    id = post_request(1'b1, 2'b10, write, address, wdata, size, 3'b000, 1'b0);
    wait_bus(id);
    rdata = bus_rdata[id];
    error = bus_error[id];
    length = bus_length[id];
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    int length;
    bus_access(1'b0, address, '0, 3'b010, data, error, length);
    if (error)
      fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int length;
    bus_access(1'b1, address, data, 3'b010, unused, error, length);
    if (error)
      fail($sformatf("write of %h got ERROR", address));
  endtask

  task automatic reg_expect(input logic [31:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
  endtask

  int last_write_length = 0;

  task automatic layer_write(input int layer, input int word, input logic [31:0] value);
    logic [255:0] state;
    logic [31:0] unused;
    bit error;
    int length;
    int version;
    int generation;
    state = versions[layer][$];
    state[32 * word +: 32] = value;
    versions[layer].push_back(state);
    version = versions[layer].size() - 1;
    generation = core_reset_count;
    bus_access(1'b1, state_address(layer, word), value, 3'b010, unused, error, length);
    if (error)
      fail($sformatf("write of layer %0d word %0d got ERROR", layer, word));
    else if (generation == core_reset_count && committed[layer] < version)
      committed[layer] = version;
    if (length > ACCESS_LIMIT)
      fail($sformatf("write of layer %0d word %0d took %0d fabric cycles", layer, word, length));
    last_write_length = length;
  endtask

  task automatic program_layer(input int layer, input logic [255:0] state);
    logic [255:0] current;
    for (int word = 0; word < 8; word++) begin
      current = versions[layer][$];
      if (state[32 * word +: 32] !== current[32 * word +: 32])
        layer_write(layer, word, state[32 * word +: 32]);
    end
  endtask

  // the bench's copy changes without a write when the bench learns the word by reading it
  task automatic set_known_word(input int layer, input int word, input logic [31:0] value);
    logic [255:0] state;
    state = versions[layer][$];
    state[32 * word +: 32] = value;
    versions[layer].push_back(state);
    committed[layer] = versions[layer].size() - 1;
  endtask

  task automatic check_layer_words(input int layer);
    logic [255:0] current;
    current = versions[layer][$];
    for (int word = 0; word < 8; word++)
      reg_expect(state_address(layer, word), current[32 * word +: 32], $sformatf("layer %0d word %0d", layer, word));
  endtask

  // time helpers
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic fab_wait(input int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // a pin change at the instant of an edge would race the bench's own sampling
  task automatic leave_edges();
    longint now;
    forever begin
      now = longint'($realtime / 1ps);
      if (now % core_period_ps != core_period_ps - core_period_ps / 2 && now % core_period_ps != 0 &&
          now % FAB_PERIOD_PS != FAB_PERIOD_PS - FAB_HIGH_PS && now % FAB_PERIOD_PS != 0)
        break;
      #1ps;
    end
  endtask

  function automatic longint minimum_reset_ps();
    longint core_length;
    core_length = 16 * core_period_ps;
    return (core_length > 16 * FAB_PERIOD_PS ? core_length : 16 * FAB_PERIOD_PS) + 2;
  endfunction

  longint core_fall_fab_cycle = -1000;
  longint core_rise_fab_cycle = -1000;

  task automatic pulse_reset(input bit core, input bit fabric, input longint length_ps);
    leave_edges();
    if (core) begin
      core_rst_n = 1'b0;
      core_fall_fab_cycle = fab_cycle;
    end
    if (fabric)
      fab_rst_n = 1'b0;
    #(length_ps * 1ps);
    leave_edges();
    if (core) begin
      core_rst_n = 1'b1;
      core_rise_fab_cycle = fab_cycle;
    end
    if (fabric)
      fab_rst_n = 1'b1;
  endtask

  task automatic wait_geo_ready(input int limit);
    int waited;
    waited = 0;
    while (geo_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("geo_ready did not rise after reset");
        return;
      end
    end
  endtask

  // waits until the bridge answers OKAY again after a reset
  task automatic wait_bus_ready();
    logic [31:0] data;
    bit error;
    int length;
    for (int attempt = 0; attempt < 40; attempt++) begin
      bus_access(1'b0, TOP_ID, '0, 3'b010, data, error, length);
      if (!error) begin
        if (data !== TOP_ID_VALUE)
          fail($sformatf("TOP_ID reads %h after a reset", data));
        return;
      end
    end
    fail("AHB accesses still get ERROR long after the reset");
  endtask

  // traffic control
  task automatic set_ready_modes(input int mode);
    for (int port = 0; port < 4; port++)
      ready_mode[port] = mode;
  endtask

  task automatic block_layers(input logic [15:0] mask);
    int waited;
    layer_block = mask;
    waited = 0;
    while (geo_valid && (geo_data[447:432] & mask) != 16'h0000) begin
      core_wait(1);
      waited++;
      if (waited > 20000)
        fatal("the offered primitive was never accepted");
    end
  endtask

  task automatic stop_source();
    int waited;
    generate_on = 1'b0;
    waited = 0;
    while (geo_valid) begin
      core_wait(1);
      waited++;
      if (waited > 20000)
        fatal("the offered primitive was never accepted");
    end
  endtask

  task automatic wait_layer_idle(input int layer, input int limit);
    logic [31:0] busy;
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(LAYER_BUSY, busy);
      if (!busy[layer])
        return;
    end
    fail($sformatf("LAYER_BUSY bit %0d stayed set", layer));
  endtask

  task automatic check_idle_registers();
    reg_expect(FIFO_LEVEL, 32'd0, "FIFO_LEVEL");
    reg_expect(LAYER_BUSY, 32'd0, "LAYER_BUSY");
    for (int part = 0; part < 4; part++)
      reg_expect(part_address(part, BUSY), 32'd0, $sformatf("BUSY of partition %0d", part));
  endtask

  task automatic check_drops();
    for (int part = 0; part < 4; part++)
      reg_expect(part_address(part, DROPS), 32'(drops_seen[part]), $sformatf("DROPS of partition %0d", part));
  endtask

  // stop the source, let every port drain, and account for what never came out
  task automatic drain(input int limit);
    int waited;
    set_ready_modes(READY_ALWAYS);
    stop_source();
    waited = 0;
    while (!(pending_entries() == 0 && core_cycle - last_record_cycle > 40) && core_cycle - last_record_cycle < 400) begin
      core_wait(10);
      waited += 10;
      if (waited > limit) begin
        fail("records still arrive at the end of the drain");
        break;
      end
    end
    core_wait(20);
    resolve_pending();
    check_idle_registers();
  endtask

  function automatic logic [255:0] make_state(input logic [31:0] scale_x, input logic [31:0] scale_y, input logic [31:0] scale_z,
                                              input logic [31:0] offset_x, input logic [31:0] offset_y, input logic [31:0] offset_z,
                                              input logic [31:0] scissor_x, input logic [31:0] scissor_y);
    return {scissor_y, scissor_x, offset_z, offset_y, offset_x, scale_z, scale_y, scale_x};
  endfunction

  // start of every run
  task automatic start_up();
    logic [31:0] data;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    clear_core_model();
    set_ready_modes(READY_ALWAYS);
    fab_wait(6);
    core_checks = 1'b1;
    fab_checks = 1'b1;
    fab_wait(18);
    leave_edges();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_geo_ready(200);
    wait_bus_ready();
    reg_read(part_address(0, PART_ID), data);
    lanes = int'(data[1:0]);
    if (data[31:2] !== PART_ID_VALUE[31:2] || lanes < 1 || lanes > 3) begin
      fail($sformatf("PART_ID reads %h", data));
      lanes = 3;
    end
    beats = (3 + lanes - 1) / lanes;
    $display("run %s seed %0d core period %0d ps, LANES %0d", test_name, seed, core_period_ps, lanes);
  endtask

  // sustained workload
  task automatic run_workload();
    longint start_accepted;
    longint start_cycle;
    longint start_records;
    longint start_retired;
    real accepted_rate;
    real retired_rate;
    real record_rate;
    real stated_rate;
    longint low_since;
    real ratio;
    // one layer in every partition, the case the stated rate is for
    mask_mode = MASK_PER_PART;
    part_skip_percent = 0;
    vertex_mode = VERTEX_PLAIN;
    generate_percent = 100;
    set_ready_modes(READY_ALWAYS);
    generate_on = 1'b1;
    for (int layer = 0; layer < 16; layer += 2) begin
      logic [255:0] state;
      state = random_view();
      state[192 +: 32] = 32'h7FFF8000;
      state[224 +: 32] = 32'h7FFF8000;
      program_layer(layer, state);
    end

    // a design slower than one primitive a cycle is measured once its buffers are full
    low_since = -1;
    for (int waited = 0; waited < 1500 && (low_since < 0 || core_cycle - low_since < 200); waited++) begin
      core_wait(1);
      if (low_since < 0 && geo_ready === 1'b0)
        low_since = core_cycle;
    end
    start_accepted = accepted_total;
    start_records = records_total;
    start_retired = retired_total;
    start_cycle = core_cycle;
    core_wait(2000);
    accepted_rate = 1000.0 * real'(accepted_total - start_accepted) / real'(core_cycle - start_cycle);
    retired_rate = 1000.0 * real'(retired_total - start_retired) / real'(core_cycle - start_cycle);
    record_rate = 1000.0 * real'(records_total - start_records) / real'(core_cycle - start_cycle);
    stated_rate = 1000.0 / real'(beats);
    ratio = accepted_rate / stated_rate;
    $display("window of %0d core cycles: %0d primitives accepted, %0d retired, %0d records sent", core_cycle - start_cycle,
             accepted_total - start_accepted, retired_total - start_retired, records_total - start_records);
    $display("FIGURE accept_per_kcycle %0.1f", accepted_rate);
    $display("FIGURE stated_per_kcycle %0.1f", stated_rate);
    if (ratio < 0.98)
      fail($sformatf("accepted rate is %0.3f of the stated rate", ratio));
    // every primitive has one kept layer in each partition, so the ports carry four records for each
    if (record_rate < 0.98 * 4.0 * stated_rate)
      fail($sformatf("the ports carry %0.3f of the stated record rate", record_rate / (4.0 * stated_rate)));
    drain(4000);
    check_drops();
  endtask

  // k layers of one partition
  task automatic run_layers();
    longint start_accepted;
    longint start_records;
    longint start_retired;
    longint start_cycle;
    real accepted_rate;
    real retired_rate;
    real record_rate;
    real expected;
    int part;
    mask_mode = MASK_FIXED;
    vertex_mode = VERTEX_PLAIN;
    generate_percent = 100;
    set_ready_modes(READY_ALWAYS);
    for (int layers = 1; layers <= 4; layers++) begin
      part = (layers + seed) % 4;
      mask_fixed = '0;
      for (int local_layer = 0; local_layer < layers; local_layer++)
        mask_fixed[4 * local_layer + part] = 1'b1;

      // Primitives are offered every cycle. A random source only a little above the
      // stated rate leaves the partition idle whenever its backlog runs out.
      generate_percent = 100;
      generate_on = 1'b1;
      core_wait(150);
      start_accepted = accepted_total;
      start_retired = retired_total;
      start_records = records_seen[part];
      start_cycle = core_cycle;
      core_wait(500);
      accepted_rate = real'(accepted_total - start_accepted) / real'(core_cycle - start_cycle);
      retired_rate = real'(retired_total - start_retired) / real'(core_cycle - start_cycle);
      record_rate = real'(records_seen[part] - start_records) / real'(core_cycle - start_cycle);
      expected = 1.0 / real'(layers * beats);
      $display("%0d layers in partition %0d: %0.3f primitives retired, %0.3f accepted and %0.3f records per cycle, stated %0.3f primitives",
               layers, part, retired_rate, accepted_rate, record_rate, expected);
      if (retired_rate < 0.97 * expected || retired_rate > 1.03 * expected)
        fail($sformatf("%0d layers: %0.3f primitives per cycle, stated %0.3f", layers, retired_rate, expected));
      if (record_rate < 0.97 * layers * expected)
        fail($sformatf("%0d layers: record rate %0.3f per cycle, stated %0.3f", layers, record_rate, layers * expected));
      drain(6000);
    end
    check_drops();
  endtask

  // random stalls and masks
  task automatic run_stalls();
    int modes [4];
    modes = '{READY_RANDOM, READY_AFTER_VALID, READY_TOGGLE, READY_RANDOM};
    for (int layer = 0; layer < 16; layer++)
      program_layer(layer, random_view());
    mask_mode = MASK_RANDOM;
    mask_density = 20;
    vertex_mode = VERTEX_MIXED;
    generate_percent = 80;
    generate_on = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      for (int port = 0; port < 4; port++) begin
        ready_mode[port] = modes[(port + phase + seed) % 4];
        ready_percent[port] = random_range(10, 90);
      end
      $display("phase %0d ready modes %0d %0d %0d %0d", phase, ready_mode[0], ready_mode[1], ready_mode[2], ready_mode[3]);
      core_wait(500);

      // every port stops at once, so that credits run out with the FIFO head prefetched
      set_ready_modes(READY_NEVER);
      core_wait(random_range(50, 200));
      for (int port = 0; port < 4; port++)
        ready_mode[port] = READY_TOGGLE;
      core_wait(100);
    end
    drain(6000);
    check_drops();
  endtask

  // FIFO and stores full
  task automatic run_full();
    logic [31:0] level;
    logic [31:0] stalls;
    logic [31:0] busy;
    longint low_since;
    longint stall_start;
    longint after;
    int waited;
    for (int layer = 0; layer < 16; layer += 3)
      program_layer(layer, random_view());
    set_ready_modes(READY_NEVER);
    mask_mode = MASK_RANDOM;
    mask_density = 40;
    vertex_mode = VERTEX_MIXED;
    generate_percent = 100;
    generate_on = 1'b1;

    // wait for backpressure to reach the geometry port
    low_since = -1;
    waited = 0;
    while (low_since < 0 || core_cycle - low_since < 300) begin
      core_wait(1);
      waited++;
      if (geo_ready === 1'b1)
        low_since = -1;
      else if (low_since < 0)
        low_since = core_cycle;
      if (waited > 6000) begin
        fail("geo_ready never stayed low with every setup port stalled");
        break;
      end
    end
    $display("backpressure after %0d cycles with %0d primitives accepted and %0d records sent", waited, accepted_total, records_total);
    if (records_total != 0)
      fail("records were taken from stalled ports");
    reg_expect(FIFO_LEVEL, FIFO_DEPTH, "FIFO_LEVEL of a full FIFO");
    stall_start = fifo_stall_cycles;
    reg_read(FIFO_STALLS, stalls);
    after = fifo_stall_cycles;
    if (longint'(stalls) < stall_start - 8 || longint'(stalls) > after + 8)
      fail($sformatf("FIFO_STALLS reads %0d while the bench counted %0d..%0d", stalls, stall_start, after));
    reg_read(LAYER_BUSY, busy);
    if (busy[15:0] == 16'h0000)
      fail("LAYER_BUSY is 0 with every layer backed up");
    for (int part = 0; part < 4; part++) begin
      reg_read(part_address(part, BUSY), busy);
      if (busy[3:0] == 4'h0)
        fail($sformatf("BUSY of partition %0d is 0 with its port stalled", part));
    end
    if (geo_ready !== 1'b0)
      fail("geo_ready rose while every port is stalled");

    // release one partition at a time, the last one waiting for valid first
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = port == 3 ? READY_AFTER_VALID : READY_RANDOM;
      core_wait(300);
    end
    generate_on = 1'b0;
    reg_read(FIFO_LEVEL, level);
    $display("FIFO_LEVEL %0d while draining", level);
    drain(8000);
    check_drops();
  endtask

  // exact hold with every port stalled
  localparam int OUTPUT_SLOTS = 2;
  localparam int READ_SLOTS = 4;
  localparam int STORE_ENTRIES = 128;
  localparam int LANDING_SLOTS = 6;

  // Loops around bus accesses take their bounds from variables. The simulator
  // unrolls constant loops and would copy every inlined access.
  int partition_count = 4;
  int layer_count = 16;
  int fill_count = 3;

  // local layers of each partition, the same for every primitive of a fill
  function automatic logic [15:0] capacity_mask(input logic [3:0] local_layers);
    logic [15:0] mask;
    mask = '0;
    for (int part = 0; part < 4; part++)
      for (int local_layer = 0; local_layer < 4; local_layer++)
        if (local_layers[local_layer])
          mask[4 * local_layer + part] = 1'b1;
    return mask;
  endfunction

  task automatic send_fixed(input int count, input logic [15:0] mask);
    logic [447:0] data;
    for (int index = 0; index < count; index++) begin
      data = make_primitive();
      data[447:432] = mask;
      prepared.push_back(data);
    end
    generate_limit = 0;
    generate_on = 1'b1;
    for (int waited = 0; prepared.size() > 0 || geo_valid; waited++) begin
      core_wait(1);
      if (waited > 4000)
        fatal("primitives were not accepted while the FIFO had room");
    end
  endtask

  task automatic check_credit_stalls(input logic [31:0] expected [4], input string when);
    logic [31:0] data;
    for (int part = 0; part < partition_count; part++) begin
      reg_read(CREDIT_STALLS + 4 * part, data);
      if (data !== expected[part])
        fail($sformatf("CREDIT_STALLS_%0d reads %0d %s, expected %0d", part, data, when, expected[part]));
    end
  endtask

  // The datapath stops while its output buffer is full, so two records sent
  // ahead leave P4 to P12 empty and the hold depends only on buffer sizes.
  task automatic capacity_fill(input logic [3:0] local_layers);
    logic [15:0] mask;
    logic [31:0] data;
    logic [31:0] zeros [4];
    logic [31:0] first [4];
    longint first_cycle [4];
    longint records_start;
    longint stall_start;
    int layers;
    int ahead;
    int hold;
    mask = capacity_mask(local_layers);
    layers = $countones(local_layers);
    zeros = '{0, 0, 0, 0};
    records_start = records_total;
    stall_start = fifo_stall_cycles;
    set_ready_modes(READY_NEVER);
    for (int part = 0; part < partition_count; part++)
      reg_write(CREDIT_STALLS + 4 * part, 0);
    check_credit_stalls(zeros, "after the clear");

    // output buffer first
    ahead = OUTPUT_SLOTS / layers;
    send_fixed(ahead, mask);
    core_wait(80);
    for (int part = 0; part < 4; part++)
      if (set_valid[part] !== 1'b1)
        fail($sformatf("no record waits on stalled port %0d", part));

    // read buffer, store and landing buffer
    hold = ahead + READ_SLOTS / layers + STORE_ENTRIES + LANDING_SLOTS;
    send_fixed(hold - ahead, mask);
    core_wait(200);
    reg_expect(FIFO_LEVEL, 0, $sformatf("FIFO_LEVEL with %0d primitives of %0d layers in each stalled partition", hold, layers));
    check_credit_stalls(zeros, "with every credit spent and nothing waiting");
    for (int part = 0; part < partition_count; part++)
      reg_expect(part_address(part, BUSY), 32'(local_layers), $sformatf("BUSY of stalled partition %0d", part));
    if (records_total != records_start || fifo_stall_cycles != stall_start)
      fail("records left or geo_ready fell before the stalled partitions were full");

    // one more waits at the head for all four links
    send_fixed(1, mask);
    core_wait(100);
    reg_expect(FIFO_LEVEL, 1, "FIFO_LEVEL with a primitive waiting for credit");
    for (int part = 0; part < partition_count; part++) begin
      reg_read(CREDIT_STALLS + 4 * part, first[part]);
      first_cycle[part] = core_cycle;
    end
    core_wait(100);

    // the read is performed a few cycles before the bench sees its end
    for (int part = 0; part < partition_count; part++) begin
      reg_read(CREDIT_STALLS + 4 * part, data);
      if (first[part] == 0 || longint'(data - first[part]) < core_cycle - first_cycle[part] - 10 ||
          longint'(data - first[part]) > core_cycle - first_cycle[part] + 10)
        fail($sformatf("CREDIT_STALLS_%0d went from %0d to %0d over %0d cycles of a waiting head", part, first[part], data,
                       core_cycle - first_cycle[part]));
    end
    $display("%0d primitives of %0d layers held in each stalled partition", hold, layers);

    // release in turn and drain
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = port == 2 ? READY_AFTER_VALID : READY_RANDOM;
      core_wait(50);
    end
    drain(4000);
  endtask

  task automatic run_capacity();
    mask_mode = MASK_FIXED;
    vertex_mode = VERTEX_PLAIN;

    // every store entry is used three times, with one and two layers
    for (int fill = 0; fill < fill_count; fill++)
      capacity_fill(fill == 1 ? 4'b1010 : 4'b0001 << random_below(4));
    check_drops();
  endtask

  // true when every entry left on the layer is one that the scissor drops
  function automatic bit only_drops(input int layer);
    int bound;
    bound = last_used[layer];
    for (int index = 0; index < layer_queue[layer].size(); index++) begin
      bound = dropping_version(layer, index, bound);
      if (bound < 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // layer state written during traffic
  task automatic safe_update(input int layer);
    logic [15:0] saved;
    saved = layer_block;
    block_layers(layer_block | 16'(1 << layer));
    wait_layer_idle(layer, 400);
    fence_layer(layer);
    program_layer(layer, random_view());
    check_layer_words(layer);
    layer_block = saved;
  endtask

  task automatic run_config();
    int layer;
    int part;
    int longest;
    logic [31:0] unused;
    bit error;
    int length;
    logic [255:0] state;
    mask_mode = MASK_RANDOM;
    mask_density = 25;
    vertex_mode = VERTEX_MIXED;
    generate_percent = 70;
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = READY_RANDOM;
      ready_percent[port] = 60;
    end
    generate_on = 1'b1;

    // safe update of a layer between its primitives
    for (int step = 0; step < 4; step++) begin
      core_wait(random_range(50, 200));
      safe_update(random_below(16));
    end

    // write while the port is stalled with picked records of the layer
    layer = random_below(16);
    part = layer % 4;
    block_layers(16'h1111 << part);
    ready_mode[part] = READY_ALWAYS;
    // A dropped primitive leaves the queue only when a later record or the final
    // accounting passes it, so the wait ends once no kept entry is left.
    for (int waited = 0; set_valid[part] === 1'b1 || !only_drops(part) || !only_drops(part + 4) ||
                         !only_drops(part + 8) || !only_drops(part + 12); waited++) begin
      core_wait(1);
      if (waited > 4000) begin
        fail($sformatf("partition %0d did not drain", part));
        break;
      end
    end
    core_wait(40);
    ready_mode[part] = READY_NEVER;
    // the three must survive the layer's scissor, or no record is left to wait
    for (int count = 0; count < 3; count++) begin
      logic [447:0] data;
      logic [383:0] record;
      int tries;
      tries = 0;
      do begin
        data = make_primitive();
        tries++;
      end while (!lbr_ref_pkg::transform(data[431:0], versions[layer][$], record) && tries < 1000);
      data[447:432] = 16'(1 << layer);
      prepared.push_back(data);
    end
    while (prepared.size() > 0 || (geo_valid && geo_data[432 + layer]))
      core_wait(1);
    wait_layer_idle(layer, 400);
    core_wait(30);
    if (set_valid[part] !== 1'b1)
      fail($sformatf("no record waits on stalled port %0d", part));
    fence_layer(layer);
    state = random_view();
    longest = 0;
    for (int word = 0; word < 8; word++) begin
      layer_write(layer, word, state[32 * word +: 32]);
      if (last_write_length > longest)
        longest = last_write_length;
    end
    $display("writes with port %0d stalled and records in flight took up to %0d fabric cycles", part, longest);
    if (longest > ACCESS_LIMIT)
      fail($sformatf("a layer write took %0d fabric cycles with a stalled port", longest));
    check_layer_words(layer);
    ready_mode[part] = READY_RANDOM;
    layer_block = '0;
    core_wait(200);

    // writes at random times, with and without stalls
    fork
      begin
        for (int write = 0; write < 30; write++) begin
          fab_wait(random_range(5, 40));
          layer = random_below(16);
          state = random_view();
          length = random_below(8);
          layer_write(layer, length, state[32 * length +: 32]);
        end
      end
      begin
        for (int stall = 0; stall < 6; stall++) begin
          core_wait(random_range(50, 150));
          part = random_below(4);
          ready_mode[part] = READY_NEVER;
          core_wait(random_range(20, 120));
          ready_mode[part] = random_below(2) == 0 ? READY_RANDOM : READY_AFTER_VALID;
        end
      end
    join
    drain(8000);
    check_drops();
  endtask

  // registers
  task automatic run_status();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] rdata;
    bit error;
    int length;
    int id;
    logic [31:0] unmapped [14];
    logic [2:0] size;
    logic [255:0] burst;
    longint stall_start;
    logic [31:0] credit_first [4];
    logic [3:0] credit_seen;
    int blocker;

    // reset values
    reg_expect(TOP_ID, TOP_ID_VALUE, "TOP_ID");
    reg_expect(FIFO_LEVEL, 0, "FIFO_LEVEL");
    reg_expect(FIFO_STALLS, 0, "FIFO_STALLS");
    reg_expect(LAYER_BUSY, 0, "LAYER_BUSY");
    for (int part = 0; part < 4; part++) begin
      reg_expect(CREDIT_STALLS + 4 * part, 0, $sformatf("CREDIT_STALLS_%0d", part));
      reg_expect(part_address(part, PART_ID), PART_ID_VALUE + lanes, $sformatf("PART_ID of partition %0d", part));
      reg_expect(part_address(part, DROPS), 0, "DROPS");
      reg_expect(part_address(part, BUSY), 0, "BUSY");
      for (int local_layer = 0; local_layer < 4; local_layer++)
        reg_expect(part_address(part, LAYER_STALLS + 8'(4 * local_layer)), 0, "LAYER_STALLS");
      check_layer_words(5 * part);
    end

    // narrow scissors and stalled ports make every counter count
    for (int part = 0; part < 4; part++)
      program_layer(part, make_state(32'h3F800000, 32'h3F800000, 32'h3F800000, 0, 0, 0, scissor_word(0, 1), scissor_word(0, 1)));
    mask_mode = MASK_RANDOM;
    mask_density = 50;
    vertex_mode = VERTEX_PLAIN;
    generate_percent = 100;
    set_ready_modes(READY_NEVER);
    generate_on = 1'b1;
    for (int waited = 0; geo_ready !== 1'b0; waited++) begin
      core_wait(1);
      if (waited > 6000)
        fatal("geo_ready never fell with every port stalled");
    end
    core_wait(100);
    stall_start = fifo_stall_cycles;
    reg_read(FIFO_STALLS, data);
    if (longint'(data) < stall_start - 8 || longint'(data) > fifo_stall_cycles + 8)
      fail($sformatf("FIFO_STALLS reads %0d while the bench counted %0d..%0d", data, stall_start, fifo_stall_cycles));
    reg_expect(FIFO_LEVEL, FIFO_DEPTH, "FIFO_LEVEL");
    for (int part = 0; part < 4; part++) begin
      for (int local_layer = 0; local_layer < 4; local_layer++) begin
        reg_read(part_address(part, LAYER_STALLS + 8'(4 * local_layer)), data);
        if (data == 0)
          fail($sformatf("LAYER_STALLS_%0d of partition %0d is 0 with the port stalled", local_layer, part));
      end
      reg_read(part_address(part, BUSY), data);
      if (data[3:0] != 4'hF)
        fail($sformatf("BUSY of partition %0d is %h with all its layers queued", part, data));
    end
    reg_expect(LAYER_BUSY, 32'h0000FFFF, "LAYER_BUSY");

    // write-to-clear while counting
    for (int part = 0; part < 4; part++) begin
      reg_write(CREDIT_STALLS + 4 * part, 32'hFFFFFFFF);
      reg_read(CREDIT_STALLS + 4 * part, data);
      if (data > 200)
        fail($sformatf("CREDIT_STALLS_%0d reads %0d just after it was cleared", part, data));
    end
    reg_write(FIFO_STALLS, 32'h12345678);
    reg_read(FIFO_STALLS, data);
    if (data > 200)
      fail($sformatf("FIFO_STALLS reads %0d just after it was cleared", data));

    // the head waits for one partition at a time, so release the one that counts
    credit_seen = '0;
    for (int step = 0; step < 4; step++) begin
      for (int part = 0; part < 4; part++)
        reg_read(CREDIT_STALLS + 4 * part, credit_first[part]);
      core_wait(20);
      blocker = -1;
      for (int part = 0; part < 4; part++) begin
        reg_read(CREDIT_STALLS + 4 * part, data);
        if (data < credit_first[part])
          fail($sformatf("CREDIT_STALLS_%0d went down from %0d to %0d", part, credit_first[part], data));
        if (data > credit_first[part]) begin
          credit_seen[part] = 1'b1;
          if (ready_mode[part] == READY_NEVER && blocker < 0)
            blocker = part;
        end
      end
      if (blocker < 0) begin
        fail($sformatf("no CREDIT_STALLS counter counts with %0d ports stalled", 4 - step));
        break;
      end
      ready_mode[blocker] = READY_ALWAYS;
      core_wait(60);
    end
    if (credit_seen != 4'hF)
      fail($sformatf("CREDIT_STALLS counted only for partitions %b", credit_seen));

    // exact values once drained
    drain(8000);
    check_drops();
    reg_write(FIFO_STALLS, 32'h12345678);
    fifo_stall_cycles = 0;
    reg_expect(FIFO_STALLS, 0, "FIFO_STALLS after clear");
    for (int part = 0; part < 4; part++) begin
      reg_read(part_address(part, DROPS), data);
      if (data == 0)
        fail($sformatf("DROPS of partition %0d is 0 after its scissor test", part));
      reg_write(part_address(part, DROPS), random32());
      drops_seen[part] = 0;
      reg_expect(part_address(part, DROPS), 0, "DROPS after clear");
      reg_write(CREDIT_STALLS + 4 * part, 0);
      reg_expect(CREDIT_STALLS + 4 * part, 0, "CREDIT_STALLS after clear");
      for (int local_layer = 0; local_layer < 4; local_layer++) begin
        reg_write(part_address(part, LAYER_STALLS + 8'(4 * local_layer)), 1);
        reg_expect(part_address(part, LAYER_STALLS + 8'(4 * local_layer)), 0, "LAYER_STALLS after clear");
      end
    end

    // read-only registers ignore writes
    reg_write(TOP_ID, 32'hFFFFFFFF);
    reg_write(FIFO_LEVEL, 32'h0000007F);
    reg_write(LAYER_BUSY, 32'h0000FFFF);
    for (int part = 0; part < 4; part++) begin
      reg_write(part_address(part, PART_ID), 32'h00000000);
      reg_write(part_address(part, BUSY), 32'h0000000F);
    end
    reg_expect(TOP_ID, TOP_ID_VALUE, "TOP_ID after a write");
    reg_expect(FIFO_LEVEL, 0, "FIFO_LEVEL after a write");
    reg_expect(LAYER_BUSY, 0, "LAYER_BUSY after a write");
    for (int part = 0; part < 4; part++) begin
      reg_expect(part_address(part, PART_ID), PART_ID_VALUE + lanes, "PART_ID after a write");
      reg_expect(part_address(part, BUSY), 0, "BUSY after a write");
    end

    // unmapped offsets read 0 and ignore writes
    unmapped = '{32'h00C, 32'h024, 32'h030, 32'h100, 32'h3FC, 32'h40C, 32'h420, 32'h43C, 32'h4C0, 32'h5FC,
                 32'h6E0, 32'h800, 32'hA44, 32'hFFC};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hA5A5A5A5);
      reg_expect(unmapped[index], 0, "unmapped offset");
    end
    reg_expect(32'hFFFFF400, PART_ID_VALUE + lanes, "PART_ID with address bits above 11 set");
    reg_expect(32'h12345000, TOP_ID_VALUE, "TOP_ID with address bits above 11 set");
    for (int part = 0; part < 4; part++)
      check_layer_words(5 * part);

    // wrong size or alignment
    for (int trial = 0; trial < 8; trial++) begin
      size = 3'(trial);
      if (size == 3'b010)
        continue;
      bus_access(1'b1, state_address(5, 1), 32'h40400000, size, rdata, error, length);
      if (!error)
        fail($sformatf("write with hsize %b got OKAY", size));
      bus_access(1'b0, state_address(5, 1), 0, size, rdata, error, length);
      if (!error)
        fail($sformatf("read with hsize %b got OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus_access(1'b1, state_address(6, 2) + offset, 32'h40400000, 3'b010, rdata, error, length);
      if (!error)
        fail($sformatf("unaligned write at offset %0d got OKAY", offset));
      bus_access(1'b0, part_address(1, DROPS) + offset, 0, 3'b010, rdata, error, length);
      if (!error)
        fail($sformatf("unaligned read at offset %0d got OKAY", offset));
    end
    bus_access(1'b1, state_address(7, 0) + 2, 32'h40400000, 3'b001, rdata, error, length);
    if (!error)
      fail("halfword write got OKAY");
    bus_access(1'b1, FIFO_STALLS, 0, 3'b000, rdata, error, length);
    if (!error)
      fail("byte write to FIFO_STALLS got OKAY");
    reg_expect(FIFO_STALLS, 0, "FIFO_STALLS after a bad-size write");
    check_layer_words(5);
    check_layer_words(6);
    check_layer_words(7);

    // IDLE and BUSY get zero-wait OKAY, an unselected slave does nothing
    id = post_request(1'b1, 2'b00, 1'b1, state_address(8, 0), 32'h41000000, 3'b010, 3'b000, 1'b0);
    wait_bus(id);
    id = post_request(1'b1, 2'b01, 1'b1, state_address(8, 1), 32'h41000000, 3'b010, 3'b001, 1'b0);
    wait_bus(id);
    id = post_request(1'b0, 2'b10, 1'b1, state_address(8, 2), 32'h41000000, 3'b010, 3'b000, 1'b0);
    wait_bus(id);
    check_layer_words(8);

    // pipelined burst with a BUSY beat
    burst = versions[9][$];
    for (int word = 0; word < 4; word++)
      burst[32 * word +: 32] = random_float(-2, 2, 1'b1);
    id = post_request(1'b1, 2'b10, 1'b1, state_address(9, 0), burst[31:0], 3'b010, 3'b011, 1'b0);
    id = post_request(1'b1, 2'b11, 1'b1, state_address(9, 1), burst[63:32], 3'b010, 3'b011, 1'b0);
    id = post_request(1'b1, 2'b01, 1'b1, state_address(9, 2), burst[95:64], 3'b010, 3'b011, 1'b0);
    id = post_request(1'b1, 2'b11, 1'b1, state_address(9, 2), burst[95:64], 3'b010, 3'b011, 1'b0);
    id = post_request(1'b1, 2'b11, 1'b1, state_address(9, 3), burst[127:96], 3'b010, 3'b011, 1'b0);
    wait_bus(id);
    for (int word = 0; word < 4; word++) begin
      if (bus_error[(id + 1020 + word + (word >= 2 ? 1 : 0)) % 1024])
        fail($sformatf("burst write of layer 9 word %0d got ERROR", word));
      set_known_word(9, word, burst[32 * word +: 32]);
    end
    for (int word = 0; word < 4; word++)
      id = post_request(1'b1, word == 0 ? 2'b10 : 2'b11, 1'b0, state_address(9, word), 0, 3'b010, 3'b011, 1'b0);
    wait_bus(id);
    for (int word = 0; word < 4; word++)
      if (bus_rdata[(id + 1021 + word) % 1024] !== burst[32 * word +: 32] || bus_error[(id + 1021 + word) % 1024])
        fail($sformatf("burst read of layer 9 word %0d gave %h", word, bus_rdata[(id + 1021 + word) % 1024]));

    // the same layer through the ordinary path, with traffic
    mask_mode = MASK_RANDOM;
    mask_density = 20;
    generate_percent = 50;
    set_ready_modes(READY_RANDOM);
    generate_on = 1'b1;
    core_wait(400);
    drain(4000);
    check_drops();
    reg_expect(FIFO_STALLS, 32'(fifo_stall_cycles), "FIFO_STALLS after random traffic");
  endtask

  // FP and scissor corner cases
  task automatic check_known(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("reference model: %s gives %h, expected %h", name, got, expected));
  endtask

  task automatic check_reference();
    check_known("1.5 * 2", lbr_ref_pkg::fp_mul(32'h3FC00000, 32'h40000000), 32'h40400000);
    check_known("-0 * 1", lbr_ref_pkg::fp_mul(32'h80000000, 32'h3F800000), 32'h80000000);
    check_known("-1 * 0", lbr_ref_pkg::fp_mul(32'hBF800000, 32'h00000000), 32'h80000000);
    check_known("inf * 0", lbr_ref_pkg::fp_mul(32'h7F800000, 32'h00000000), 32'h7FC00000);
    check_known("inf * denormal", lbr_ref_pkg::fp_mul(32'h7F800000, 32'h00000001), 32'h7FC00000);
    check_known("denormal * 2", lbr_ref_pkg::fp_mul(32'h007FFFFF, 32'h40000000), 32'h00000000);
    check_known("max * 2", lbr_ref_pkg::fp_mul(32'h7F7FFFFF, 32'h40000000), 32'h7F800000);
    check_known("-max * 2", lbr_ref_pkg::fp_mul(32'hFF7FFFFF, 32'h40000000), 32'hFF800000);
    check_known("min normal / 2", lbr_ref_pkg::fp_mul(32'h00800000, 32'h3F000000), 32'h00000000);
    check_known("exact below min normal", lbr_ref_pkg::fp_mul(32'h00FFFFFF, 32'h3F000000), 32'h00000000);
    check_known("tie rounds up to min normal", lbr_ref_pkg::fp_mul(32'h20780000, 32'h1F842108), 32'h00800000);
    check_known("NaN payload", lbr_ref_pkg::fp_mul(32'hFFC12345, 32'h3F800000), 32'h7FC00000);
    check_known("(1 + 2^-23)^2 rounds to even", lbr_ref_pkg::fp_mul(32'h3F800001, 32'h3F800001), 32'h3F800002);
    check_known("1 + 2^-24 ties to even", lbr_ref_pkg::fp_add(32'h3F800000, 32'h33800000), 32'h3F800000);
    check_known("1 + 3 * 2^-24 ties to even", lbr_ref_pkg::fp_add(32'h3F800000, 32'h34400000), 32'h3F800002);
    check_known("1 - 1", lbr_ref_pkg::fp_add(32'h3F800000, 32'hBF800000), 32'h00000000);
    check_known("-0 + -0", lbr_ref_pkg::fp_add(32'h80000000, 32'h80000000), 32'h80000000);
    check_known("-0 + 0", lbr_ref_pkg::fp_add(32'h80000000, 32'h00000000), 32'h00000000);
    check_known("inf - inf", lbr_ref_pkg::fp_add(32'h7F800000, 32'hFF800000), 32'h7FC00000);
    check_known("denormal + 1", lbr_ref_pkg::fp_add(32'h00000001, 32'h3F800000), 32'h3F800000);
    check_known("max + max", lbr_ref_pkg::fp_add(32'h7F7FFFFF, 32'h7F7FFFFF), 32'h7F800000);
    check_known("1.5 * 2^-126 - 2^-126 flushes", lbr_ref_pkg::fp_add(32'h00C00000, 32'h80800000), 32'h00000000);
    check_known("-1.5 * 2^-126 + 2^-126 flushes to -0", lbr_ref_pkg::fp_add(32'h80C00000, 32'h00800000), 32'h80000000);
    check_known("-2^-125 + 2^-126 stays normal", lbr_ref_pkg::fp_add(32'h81000000, 32'h00800000), 32'h80800000);
    check_known("snap 1", 32'(lbr_ref_pkg::snap(32'h3F800000)), 32'h000100);
    check_known("snap -1", 32'(lbr_ref_pkg::snap(32'hBF800000)), 32'hFFFF00);
    check_known("snap 0.5/256", 32'(lbr_ref_pkg::snap(32'h3B000000)), 32'h000000);
    check_known("snap 1.5/256", 32'(lbr_ref_pkg::snap(32'h3BC00000)), 32'h000002);
    check_known("snap 2.5/256", 32'(lbr_ref_pkg::snap(32'h3C200000)), 32'h000002);
    check_known("snap -1.5/256", 32'(lbr_ref_pkg::snap(32'hBBC00000)), 32'hFFFFFE);
    check_known("snap 32767.99609375", 32'(lbr_ref_pkg::snap(32'h46FFFFFE)), 32'h7FFFFF);
    check_known("snap 32768", 32'(lbr_ref_pkg::snap(32'h47000000)), 32'h7FFFFF);
    check_known("snap -32768", 32'(lbr_ref_pkg::snap(32'hC7000000)), 32'h800000);
    check_known("snap -32768.0039", 32'(lbr_ref_pkg::snap(32'hC7000001)), 32'h800000);
    check_known("snap inf", 32'(lbr_ref_pkg::snap(32'h7F800000)), 32'h7FFFFF);
    check_known("snap -inf", 32'(lbr_ref_pkg::snap(32'hFF800000)), 32'h800000);
    check_known("snap NaN", 32'(lbr_ref_pkg::snap(32'h7FC00000)), 32'h000000);
    check_known("snap -0", 32'(lbr_ref_pkg::snap(32'h80000000)), 32'h000000);
  endtask

  // a primitive whose snapped box under the identity transform is given in 16.8 units
  function automatic logic [447:0] box_primitive(input int x_low, input int x_high, input int y_low, input int y_high, input int layer);
    logic [447:0] data;
    data = make_primitive();
    data[31:0] = float_of(real'(x_low) / 256.0);
    data[63:32] = float_of(real'(y_high) / 256.0);
    data[159:128] = float_of(real'(x_high) / 256.0);
    data[191:160] = float_of(real'(y_low) / 256.0);
    data[287:256] = float_of(real'((x_low + x_high) / 2) / 256.0);
    data[319:288] = float_of(real'((y_low + y_high) / 2) / 256.0);
    data[447:432] = 16'(1 << layer);
    return data;
  endfunction

  task automatic scissor_case(input int x_low, input int x_high, input int y_low, input int y_high, input bit kept, input int layer);
    logic [447:0] data;
    logic [383:0] record;
    data = box_primitive(x_low, x_high, y_low, y_high, layer);
    if (lbr_ref_pkg::transform(data[431:0], versions[layer][$], record) != kept)
      fail($sformatf("reference model: box x %0d..%0d y %0d..%0d should be %s", x_low, x_high, y_low, y_high, kept ? "kept" : "dropped"));
    prepared.push_back(data);
  endtask

  // A sparse mantissa has no set bit between its lowest one and the hidden bit,
  // which is the pattern that a wrong trailing-zero term mistakes for zeros.
  function automatic logic [23:0] trailing_mantissa(input int zeros, input bit sparse);
    logic [23:0] mantissa;
    if (zeros >= 23)
      return 24'h800000;
    if (sparse)
      return 24'h800000 | (24'd1 << zeros);
    mantissa = 24'(random32()) | 24'h800000;
    mantissa = (mantissa >> (zeros + 1)) << (zeros + 1);
    mantissa[zeros] = 1'b1;
    return mantissa;
  endfunction

  // Kinds 0 and 1 give a product in [2, 4), kinds 2 and 3 one in [1, 2). Kinds 0
  // and 2 leave one set bit below the round bit and round up, kinds 1 and 3 are
  // exact ties above an even mantissa. The exponent puts the product in
  // [2^15, 2^16), whose unit in the last place is one 16.8 step.
  function automatic logic [31:0] sticky_operand(input logic [23:0] scale, input int scale_zeros, input int kind);
    logic [23:0] mantissa;
    logic [47:0] product;
    int zeros;
    bit high;
    zeros = (kind == 1) ? 23 - scale_zeros : (kind == 2) ? 21 - scale_zeros : 22 - scale_zeros;
    high = kind < 2;
    if (zeros >= 0 && zeros <= 23) begin
      for (int attempt = 0; attempt < (zeros == 23 ? 1 : 200); attempt++) begin
        mantissa = trailing_mantissa(zeros, attempt == 0);
        product = 48'(mantissa) * 48'(scale);
        if (product[47] == high &&
            (kind == 0 ? product[24:23] == 2'b01 : kind == 1 ? !product[24] : kind == 2 ? product[23:22] == 2'b01 : !product[23]))
          return {1'b0, 8'(high ? 141 : 142), mantissa[22:0]};
      end
    end
    return {9'h08D, 23'(random32())};
  endfunction

  // 2^15 plus a fraction whose leading one is bit 'lead' of the field, so that
  // the offset of -2^15 cancels all bits above it
  function automatic logic [31:0] cancel_operand(input int lead);
    logic [22:0] fraction;
    fraction = 23'(random32()) & ((23'd1 << lead) - 23'd1);
    fraction[lead] = 1'b1;
    return {9'h08E, fraction};
  endfunction

  // Layer 4k + p scales x, y and z by a factor with 4 * round + k trailing zeros
  // and offsets them by -2^15. A factor of 1.0 carries the cancellation cases.
  // Factors with 18 or more trailing zeros are sparse, since only these still
  // give products in [2, 4) with every case.
  int sweep_rounds = 6;

  task automatic sticky_sweep();
    logic [23:0] scale [16];
    int scale_zeros [16];
    logic [31:0] word;
    logic [447:0] data;
    set_ready_modes(READY_ALWAYS);
    vertex_mode = VERTEX_PLAIN;
    generate_limit = 0;
    generate_on = 1'b1;
    for (int round = 0; round < sweep_rounds; round++) begin
      for (int layer = 0; layer < layer_count; layer++) begin
        scale_zeros[layer] = 4 * round + layer / 4;
        scale[layer] = trailing_mantissa(scale_zeros[layer], scale_zeros[layer] >= 18);
        word = {9'h07F, scale[layer][22:0]};
        program_layer(layer, make_state(word, word, word, 32'hC7000000, 32'hC7000000, 32'hC7000000, 32'h7FFF8000, 32'h7FFF8000));
      end

      // each vertex, and so each lane, meets every case on each axis
      for (int layer = 0; layer < layer_count; layer++) begin
        for (int copy = 0; copy < (scale_zeros[layer] < 23 ? 4 : 23); copy++) begin
          data = make_primitive();
          for (int vertex = 0; vertex < 3; vertex++)
            for (int axis = 0; axis < 3; axis++)
              data[128 * vertex + 32 * axis +: 32] = scale_zeros[layer] < 23 ?
                  sticky_operand(scale[layer], scale_zeros[layer], (copy + vertex + axis) % 4) :
                  cancel_operand((copy + vertex + axis) % 23);
          data[447:432] = 16'(1 << layer);
          prepared.push_back(data);
        end
      end
      for (int waited = 0; prepared.size() > 0 || geo_valid || pending_entries() > 0; waited += 10) begin
        core_wait(10);
        if (waited > 4000)
          fatal("sticky sweep records did not arrive");
      end
    end
    generate_on = 1'b0;
    generate_limit = -1;
  endtask

  // A sum of normals below 2^-126 is flushed to a zero of the larger operand's
  // sign. Layer 10 takes positive products less 2^-126 on x and negative values
  // plus 2^-126 on y and z, and layer 11 the mirror image. The third vertex
  // lands on 2^-126 itself, which is kept.
  task automatic underflow_case(input int layer, input bit mirror);
    logic [31:0] flip;
    logic [31:0] vertex_x [3];
    logic [31:0] vertex_y [3];
    logic [31:0] vertex_z [3];
    logic [31:0] expected_z [3];
    logic [447:0] data;
    logic [383:0] record;
    flip = {mirror, 31'd0};
    vertex_x = '{32'h3FC00000, 32'h3F800000, 32'h40000000};
    vertex_y = '{32'h80C00000, 32'h80FFFFFF, 32'h80800000};
    vertex_z = '{32'h80C00000, 32'h80FFFFFF, 32'h81000000};
    expected_z = '{32'h80000000, 32'h80000000, 32'h80800000};
    data = make_primitive();
    for (int vertex = 0; vertex < 3; vertex++) begin
      data[128 * vertex +: 32] = vertex_x[vertex] ^ flip;
      data[128 * vertex + 32 +: 32] = vertex_y[vertex] ^ flip;
      data[128 * vertex + 64 +: 32] = vertex_z[vertex] ^ flip;
    end
    data[447:432] = 16'(1 << layer);
    if (!lbr_ref_pkg::transform(data[431:0], versions[layer][$], record))
      fail($sformatf("reference model: the underflow primitive of layer %0d is dropped", layer));
    for (int vertex = 0; vertex < 3; vertex++)
      if (record[112 * vertex +: 48] !== 48'd0 || record[112 * vertex + 48 +: 32] !== (expected_z[vertex] ^ flip))
        fail($sformatf("reference model: underflow vertex %0d of layer %0d gives x %h y %h z %h, expected 0 0 %h", vertex, layer,
                       record[112 * vertex +: 24], record[112 * vertex + 24 +: 24], record[112 * vertex + 48 +: 32],
                       expected_z[vertex] ^ flip));
    prepared.push_back(data);
  endtask

  task automatic run_fp();
    logic [255:0] state;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    check_reference();
    sticky_sweep();

    // states with special words, one per layer
    program_layer(0, make_state(32'h3F800000, 32'h3F800000, 32'h3F800000, 0, 0, 0, scissor_word(10, 20), scissor_word(-5, 7)));
    program_layer(4, make_state(32'h3F800000, 32'h3F800000, 32'h3F800000, 0, 0, 0, scissor_word(-32768, -32768), scissor_word(32767, 32767)));
    program_layer(1, make_state(32'h40000000, 32'hC0400000, 32'h3EAAAAAB, 32'h3F000000, 32'hBF000000, 32'h3F800000, 32'h7FFF8000, 32'h7FFF8000));
    program_layer(5, make_state(32'h00400000, 32'h80000001, 32'h007FFFFF, 32'h42F60000, 32'hC2F60000, 32'h00000001, 32'h7FFF8000, 32'h7FFF8000));
    program_layer(2, make_state(32'h7F800000, 32'hFF800000, 32'h7F800000, 32'h3F800000, 32'h00000000, 32'hFF800000, 32'h7FFF8000, 32'h7FFF8000));
    program_layer(6, make_state(32'h3F800000, 32'h3F800000, 32'h3F800000, 32'h7FC00000, 32'hFFC00001, 32'h7F800001, 32'h7FFF8000, 32'h7FFF8000));
    program_layer(3, make_state(32'h71800000, 32'h0D800000, 32'h7E800000, 32'hC6FFFFFE, 32'h46FFFFFE, 32'h7F7FFFFF, 32'h7FFF8000, 32'h7FFF8000));
    program_layer(7, make_state(32'hBF800000, 32'hBF800000, 32'hBF800000, 32'h80000000, 32'h00000000, 32'h80000000, scissor_word(-3, -1), scissor_word(2, 900)));
    program_layer(8, make_state(32'h3F7FFFFF, 32'h3F800001, 32'h3F000000, 32'h3B000000, 32'hBBC00000, 32'h33800000, 32'h7FFF8000, 32'h7FFF8000));
    program_layer(9, make_state(32'h3F800000, 32'h3F800000, 32'h3F800000, 0, 0, 0, scissor_word(5, 3), scissor_word(0, 0)));
    program_layer(10, make_state(32'h00800000, 32'h3F800000, 32'h3F800000, 32'h80800000, 32'h00800000, 32'h00800000, 32'h7FFF8000, 32'h7FFF8000));
    program_layer(11, make_state(32'h00800000, 32'h3F800000, 32'h3F800000, 32'h00800000, 32'h80800000, 32'h80800000, 32'h7FFF8000, 32'h7FFF8000));
    for (int layer = 0; layer < 12; layer++)
      check_layer_words(layer);
    set_ready_modes(READY_RANDOM);
    generate_limit = 0;
    generate_on = 1'b1;

    // boxes around each scissor edge of layer 0
    x_min = 10 * 256;
    x_max = 20 * 256 + 255;
    y_min = -5 * 256;
    y_max = 7 * 256 + 255;
    scissor_case(x_min - 300, x_min, 0, 100, 1'b1, 0);
    scissor_case(x_min - 300, x_min - 1, 0, 100, 1'b0, 0);
    scissor_case(x_max, x_max + 300, 0, 100, 1'b1, 0);
    scissor_case(x_max + 1, x_max + 300, 0, 100, 1'b0, 0);
    scissor_case(x_min, x_max, y_min - 300, y_min, 1'b1, 0);
    scissor_case(x_min, x_max, y_min - 300, y_min - 1, 1'b0, 0);
    scissor_case(x_min, x_max, y_max, y_max + 300, 1'b1, 0);
    scissor_case(x_min, x_max, y_max + 1, y_max + 300, 1'b0, 0);
    scissor_case(x_min - 300, x_min, y_min - 300, y_min, 1'b1, 0);
    scissor_case(x_max, x_max + 300, y_max, y_max + 300, 1'b1, 0);
    scissor_case(x_max + 1, x_max + 300, y_max + 1, y_max + 300, 1'b0, 0);
    scissor_case(x_min - 3000, x_max + 3000, y_min - 3000, y_max + 3000, 1'b1, 0);
    scissor_case(x_min + 1, x_max - 1, y_min + 1, y_max - 1, 1'b1, 0);
    scissor_case(-8388608, -8388608 + 255, -8388608, 8388607, 1'b1, 4);
    scissor_case(-8388608, -8388607, 8388000, 8388351, 1'b0, 4);
    scissor_case(-8388353, -8388000, 8388352, 8388360, 1'b1, 4);
    scissor_case(-8388352, -8388000, 8388352, 8388360, 1'b0, 4);
    scissor_case(1023, 1280, 0, 0, 1'b1, 9);
    scissor_case(1024, 1280, 0, 0, 1'b0, 9);
    scissor_case(1023, 1279, 0, 0, 1'b0, 9);
    scissor_case(8388000, 8388607, 8388000, 8388607, 1'b0, 9);
    scissor_case(0, 0, 0, 0, 1'b0, 9);
    underflow_case(10, 1'b0);
    underflow_case(11, 1'b1);
    while (prepared.size() > 0 || geo_valid)
      core_wait(20);
    generate_limit = -1;

    // corner values through every special state
    mask_mode = MASK_RANDOM;
    mask_density = 30;
    vertex_mode = VERTEX_CORNER;
    generate_percent = 60;
    layer_block = 16'hFC00;
    generate_on = 1'b1;
    core_wait(1500);
    drain(6000);
    check_drops();
  endtask

  // core reset alone in mid-traffic
  bit background_on = 1'b0;
  longint rewrite_fab_cycle = -2000;
  int background_errors_required = 0;
  int background_okay_late = 0;

  // reads that start well inside a core reset and end before it does must get ERROR
  task automatic background_reads();
    logic [31:0] data;
    bit error;
    int id;
    longint start;
    longint finish;
    while (background_on) begin
      id = post_request(1'b1, 2'b10, 1'b0, state_address(15, 0), 0, 3'b010, 3'b000, 1'b0);
      wait_bus(id);
      data = bus_rdata[id];
      error = bus_error[id];
      start = bus_start[id];
      finish = start + bus_length[id];
      if (core_fall_fab_cycle > core_rise_fab_cycle || finish < core_rise_fab_cycle) begin
        if (start >= core_fall_fab_cycle + 6) begin
          background_errors_required++;
          if (!error)
            fail($sformatf("AHB read got OKAY %h while the core is in reset", data));
        end
      end else if (start >= core_rise_fab_cycle + 12) begin
        if (error)
          fail("AHB read got ERROR long after the core reset ended");
        else
          background_okay_late++;
      end
      if (!error && data !== 32'h40000000 && data !== 32'h3F800000)
        fail($sformatf("layer 15 SCALE_X reads %h", data));
      if (!error && core_fall_fab_cycle >= 0 && start >= core_fall_fab_cycle + 6 &&
          (rewrite_fab_cycle < core_fall_fab_cycle || start < rewrite_fab_cycle) &&
          data !== 32'h3F800000)
        fail($sformatf("layer 15 SCALE_X reads %h after the core reset", data));
      fab_wait(random_range(0, 2));
    end
  endtask

  task automatic core_reset_event(input bit stall_port);
    longint stamp;
    longint stall_start;
    logic [31:0] data;
    core_wait(random_range(200, 400));
    #(random_range(0, int'(core_period_ps)) * 1ps);
    if (stall_port)
      ready_mode[2] = READY_NEVER;
    pulse_reset(1'b1, 1'b0, minimum_reset_ps());
    stamp = core_cycle;
    wait_geo_ready(60);
    $display("core reset: geo_ready back %0d cycles after the release", core_cycle - stamp);
    core_wait(10);
    if (stall_port)
      ready_mode[2] = READY_RANDOM;
    core_wait(20);
    for (int part = 0; part < 4; part++)
      check_layer_words(part == 3 ? 3 : 5 * part);
    reg_expect(state_address(15, 0), 32'h3F800000, "layer 15 SCALE_X after the core reset");
    stall_start = fifo_stall_cycles;
    reg_read(FIFO_STALLS, data);
    if (longint'(data) < stall_start - 8 || longint'(data) > fifo_stall_cycles + 8)
      fail($sformatf("FIFO_STALLS reads %0d after the core reset while the bench counted %0d..%0d", data, stall_start, fifo_stall_cycles));
  endtask

  task automatic run_core_reset();
    mask_mode = MASK_RANDOM;
    mask_density = 25;
    vertex_mode = VERTEX_MIXED;
    generate_percent = 90;
    set_ready_modes(READY_RANDOM);
    for (int part = 0; part < 4; part++)
      program_layer(part == 3 ? 3 : 5 * part, random_view());
    layer_write(15, 0, 32'h40000000);
    layer_block = 16'h8000;
    generate_on = 1'b1;
    background_on = 1'b1;
    core_fall_fab_cycle = -1000;
    core_rise_fab_cycle = -1000;
    fork
      background_reads();
      begin
        core_reset_event(1'b0);
        rewrite_fab_cycle = fab_cycle;
        layer_write(15, 0, 32'h40000000);
        for (int part = 0; part < 4; part++)
          program_layer(part == 3 ? 3 : 5 * part, random_view());
        core_reset_event(1'b1);
        core_wait(300);
        background_on = 1'b0;
      end
    join
    $display("background reads: %0d during the reset, %0d after it", background_errors_required, background_okay_late);
    if (background_errors_required == 0 || background_okay_late == 0)
      fail("background reads did not cover the reset");
    drain(6000);
    check_drops();
  endtask

  // fabric reset alone in mid-traffic
  task automatic run_fab_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int length;
    int id;
    bit pending;
    for (int layer = 0; layer < 15; layer += 3)
      program_layer(layer, random_view());
    mask_mode = MASK_RANDOM;
    mask_density = 25;
    vertex_mode = VERTEX_MIXED;
    generate_percent = 90;
    set_ready_modes(READY_RANDOM);
    layer_block = 16'hC000;
    generate_on = 1'b1;
    core_wait(300);

    // a write interrupted in its data phase ends with ERROR
    value = 32'h41200000;
    id = post_request(1'b1, 2'b10, 1'b1, state_address(15, 5), value, 3'b010, 3'b000, 1'b0);
    while (!(data_valid && data_phase.id == id))
      @(negedge fab_clk);
    #(random_range(0, int'(FAB_PERIOD_PS)) * 1ps);
    pending = 1'b0;
    fork
      pulse_reset(1'b0, 1'b1, minimum_reset_ps());
      begin
        while (fab_fall_edges < 2)
          @(posedge fab_clk);
        pending = !bus_done[id];
      end
    join
    wait_bus(id);
    if (!pending)
      fail("the write completed before the fabric reset took effect; the case is not covered");
    else if (!bus_error[id])
      fail("a write interrupted by the fabric reset completed with OKAY");
    reg_read(state_address(15, 5), data);
    if (data !== 32'h00000000 && data !== value)
      fail($sformatf("layer 15 OFFSET_Y reads %h after the interrupted write", data));
    set_known_word(15, 5, data);
    core_wait(200);

    // an address phase in the first cycle after the reset, with hready high
    value = 32'h42280000;
    fork
      pulse_reset(1'b0, 1'b1, minimum_reset_ps() + random_range(0, 3000));
      begin
        fab_wait(4);
        id = post_request(1'b1, 2'b10, 1'b1, state_address(14, 3), value, 3'b010, 3'b000, 1'b1);
      end
    join
    wait_bus(id);
    if (bus_error[id])
      fail("an address phase in the first cycle after the fabric reset got ERROR");
    if (bus_release_edges[id] != 2)
      fail($sformatf("the address phase was offered %0d fabric edges after the release", bus_release_edges[id]));
    set_known_word(14, 3, value);
    reg_expect(state_address(14, 3), value, "layer 14 OFFSET_X written in the first cycle after reset");

    // a plain fabric reset with the bus idle
    core_wait(200);
    pulse_reset(1'b0, 1'b1, minimum_reset_ps());
    fab_wait(8);
    reg_expect(TOP_ID, TOP_ID_VALUE, "TOP_ID after the fabric reset");
    layer_block = 16'h0000;
    core_wait(300);
    drain(6000);
    check_drops();
  endtask

  // both resets, and each reset swept over an access
  task automatic sweep_point(input bit core, input longint offset_ps, input bit write);
    logic [255:0] current;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old;
    bit error;
    int length;
    int id;
    current = versions[15][$];
    old = current[32 * 3 +: 32];
    value = random_float(0, 8, 1'b1);
    @(posedge fab_clk);
    id = post_request(1'b1, 2'b10, write, state_address(15, 3), value, 3'b010, 3'b000, 1'b0);
    @(negedge fab_clk);
    #(offset_ps * 1ps);
    pulse_reset(core, !core, minimum_reset_ps());
    wait_bus(id);
    if (core) begin
      wait_geo_ready(60);
      wait_bus_ready();
      reg_read(state_address(15, 3), data);
      if (data !== 32'h00000000)
        fail($sformatf("layer 15 OFFSET_X reads %h after a core reset at %0d ps into the access", data, offset_ps));
    end else begin
      fab_wait(4);
      wait_bus_ready();
      reg_read(state_address(15, 3), data);
      if (write && !bus_error[id] && data !== value)
        fail($sformatf("write got OKAY but reads %h after a fabric reset at %0d ps", data, offset_ps));
      if (write && data !== value && data !== old)
        fail($sformatf("layer 15 OFFSET_X reads %h after a fabric reset at %0d ps into a write", data, offset_ps));
      if (!write && data !== old)
        fail($sformatf("a read changed layer 15 OFFSET_X to %h", data));
      if (!write && !bus_error[id] && bus_rdata[id] !== old)
        fail($sformatf("a read completed with OKAY and %h during a fabric reset", bus_rdata[id]));
      set_known_word(15, 3, data);
    end
  endtask

  task automatic run_resets();
    logic [31:0] unused;
    bit error;
    int length;
    longint span_ps;
    int points;
    mask_mode = MASK_RANDOM;
    mask_density = 20;
    vertex_mode = VERTEX_PLAIN;
    generate_percent = 60;
    set_ready_modes(READY_RANDOM);
    layer_block = 16'h8000;
    for (int layer = 0; layer < 15; layer += 4)
      program_layer(layer, random_view());
    generate_on = 1'b1;
    core_wait(300);

    // both together with traffic in flight
    #(random_range(0, 1000) * 1ps);
    pulse_reset(1'b1, 1'b1, minimum_reset_ps());
    wait_geo_ready(60);
    fab_wait(4);
    wait_bus_ready();
    for (int layer = 0; layer < 15; layer += 4)
      check_layer_words(layer);
    core_wait(200);

    // sweep each reset over the handshake of one access
    layer_write(15, 3, 32'h3F800000);
    length = last_write_length;
    span_ps = longint'(length + 3) * FAB_PERIOD_PS;
    $display("an access takes %0d fabric cycles; sweeping %0d ps", length, span_ps);
    points = 0;
    for (longint offset = 0; offset < span_ps; offset += 433) begin
      sweep_point(1'b1, offset, points % 2 == 0);
      sweep_point(1'b0, offset + 211, points % 2 == 1);
      points++;
    end
    $display("%0d sweep points for each reset", points);
    drain(6000);
    check_drops();
  endtask

  // Test mode with scan_en low. The reset synchronizers pass the pins straight
  // through, so each reset event comes two edges earlier than in func mode, and
  // geo_ready and ahb_hreadyout fall at the pin itself. The bench's reset
  // monitors assume the synchronizers, so they pause while the pins are bypassed.
  function automatic int synchronizer_edges();
    return test_mode ? 0 : 2;
  endfunction

  function automatic string level(input bit low);
    return low ? "low" : "high";
  endfunction

  task automatic core_reset_edges();
    logic [447:0] data;
    realtime fall_time;
    bit ready_at_pin;
    int ready_fall;
    int valid_fall;
    int ready_rise;
    int lag;
    lag = synchronizer_edges();

    // a record held on setup port 0
    ready_mode[0] = READY_NEVER;
    data = make_primitive();
    data[447:432] = 16'h0001;
    generate_limit = 0;
    prepared.push_back(data);
    generate_on = 1'b1;
    for (int waited = 0; set0_valid !== 1'b1; waited++) begin
      core_wait(1);
      if (waited > 200)
        fatal("no record reached setup port 0");
    end
    generate_on = 1'b0;
    generate_limit = -1;
    core_wait(4);

    // assertion, a quarter period after a falling edge
    @(negedge core_clk);
    #((core_period_ps / 4) * 1ps);
    leave_edges();
    if (test_mode)
      core_checks = 1'b0;
    core_rst_n = 1'b0;
    fall_time = $realtime;
    #1ps;
    ready_at_pin = geo_ready === 1'b0;
    ready_fall = -1;
    valid_fall = -1;
    while ($realtime - fall_time < minimum_reset_ps() * 1ps) begin
      @(negedge core_clk);
      if (ready_fall < 0 && geo_ready === 1'b0)
        ready_fall = core_fall_edges;
      if (valid_fall < 0 && set0_valid === 1'b0)
        valid_fall = core_fall_edges;
    end

    // release
    #((core_period_ps / 4) * 1ps);
    leave_edges();
    core_rst_n = 1'b1;
    ready_rise = -1;
    for (int waited = 0; ready_rise < 0 && waited < 20; waited++) begin
      @(negedge core_clk);
      if (geo_ready === 1'b1)
        ready_rise = core_release_edges;
    end
    $display("core reset, test_mode %b: geo_ready %s at the pin, low after A%0d, set0_valid low after A%0d, geo_ready back after R%0d",
             test_mode, level(ready_at_pin), ready_fall, valid_fall, ready_rise);

    if (ready_at_pin != test_mode)
      fail($sformatf("geo_ready is %s at the fall of core_rst_n with test_mode %b", level(ready_at_pin), test_mode));
    if (!test_mode && ready_fall != 2)
      fail($sformatf("geo_ready fell after A%0d instead of A2", ready_fall));
    if (valid_fall != 3 + lag)
      fail($sformatf("set0_valid fell after A%0d instead of A%0d with test_mode %b", valid_fall, 3 + lag, test_mode));
    if (ready_rise != 1 + lag)
      fail($sformatf("geo_ready rose after R%0d instead of R%0d with test_mode %b", ready_rise, 1 + lag, test_mode));
    ready_mode[0] = READY_ALWAYS;
    core_wait(4);
    core_checks = 1'b1;
    wait_bus_ready();
  endtask

  task automatic fab_reset_edges();
    realtime fall_time;
    bit ready_at_pin;
    bit error_at_pin;
    int ready_fall;
    int bus_fall;
    int error_start;
    int bus_start;
    int lag;
    lag = synchronizer_edges();
    while (bus_queue.size() > 0 || address_valid || data_valid)
      fab_wait(1);

    // assertion, a quarter period after a falling edge
    @(negedge fab_clk);
    #((FAB_PERIOD_PS / 4) * 1ps);
    leave_edges();
    if (test_mode)
      fab_checks = 1'b0;
    fab_rst_n = 1'b0;
    fall_time = $realtime;
    #1ps;
    ready_at_pin = ahb_hreadyout === 1'b0;
    ready_fall = -1;
    bus_fall = -1;
    while ($realtime - fall_time < minimum_reset_ps() * 1ps) begin
      @(negedge fab_clk);
      if (ready_fall < 0 && ahb_hreadyout === 1'b0)
        ready_fall = fab_fall_edges;
      if (bus_fall < 0 && mfs_data === '0)
        bus_fall = fab_fall_edges;
    end

    // Release in the high phase, so that the sample at the next falling edge
    // sees the first ERROR cycle in test mode, which ends at R1.
    @(posedge fab_clk);
    #150ps;
    leave_edges();
    fab_rst_n = 1'b1;
    #1ps;
    error_at_pin = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    error_start = -1;
    bus_start = -1;
    for (int waited = 0; bus_start < 0 && waited < 20; waited++) begin
      @(negedge fab_clk);
      if (error_start < 0 && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)
        error_start = fab_release_edges;
      if (mfs_data !== '0)
        bus_start = fab_release_edges;
    end
    $display("fabric reset, test_mode %b: ahb_hreadyout %s at the pin, low after A%0d, mfs_data 0 after A%0d, ERROR at the release %0d, first ERROR cycle seen %0d edges after the release, mfs_data back after R%0d",
             test_mode, level(ready_at_pin), ready_fall, bus_fall, error_at_pin, error_start, bus_start);

    if (ready_at_pin != test_mode)
      fail($sformatf("ahb_hreadyout is %s at the fall of fab_rst_n with test_mode %b", level(ready_at_pin), test_mode));
    if (!test_mode && ready_fall != 2)
      fail($sformatf("ahb_hreadyout fell after A%0d instead of A2", ready_fall));
    if (bus_fall != 1 + lag)
      fail($sformatf("mfs_data cleared after A%0d instead of A%0d with test_mode %b", bus_fall, 1 + lag, test_mode));
    if (error_at_pin != test_mode)
      fail($sformatf("ERROR at the release of fab_rst_n is %0d with test_mode %b", error_at_pin, test_mode));
    if (error_start != lag)
      fail($sformatf("the first ERROR cycle was seen %0d edges after the release instead of %0d with test_mode %b", error_start, lag, test_mode));
    if (bus_start != 2 + lag)
      fail($sformatf("mfs_data returned after R%0d instead of R%0d with test_mode %b", bus_start, 2 + lag, test_mode));
    fab_wait(4);
    fab_checks = 1'b1;
    wait_bus_ready();
  endtask

  task automatic short_traffic();
    program_layer(1, random_view());
    program_layer(6, random_view());
    set_ready_modes(READY_RANDOM);
    generate_on = 1'b1;
    core_wait(300);
    drain(6000);
    check_drops();
  endtask

  task automatic run_test_mode();
    mask_mode = MASK_RANDOM;
    mask_density = 25;
    vertex_mode = VERTEX_MIXED;
    generate_percent = 70;

    // func mode
    short_traffic();
    core_reset_edges();
    fab_reset_edges();

    // pins bypassed, with traffic before and after the resets
    leave_edges();
    test_mode = 1'b1;
    short_traffic();
    core_reset_edges();
    fab_reset_edges();
    short_traffic();

    // back to func mode
    leave_edges();
    test_mode = 1'b0;
    core_reset_edges();
    fab_reset_edges();
    short_traffic();
  endtask

  // watchdog
  initial begin
    #(20us);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_port=%d", trace_port));
    void'($value$plusargs("trace_from=%d", trace_from));
    random_state = random_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    for (int warm = 0; warm < 8; warm++)
      void'(random32());
    start_up();
    case (test_name)
      "workload": run_workload();
      "layers": run_layers();
      "stalls": run_stalls();
      "full": run_full();
      "capacity": run_capacity();
      "config": run_config();
      "status": run_status();
      "fp": run_fp();
      "core_reset": run_core_reset();
      "fab_reset": run_fab_reset();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // the test-mode reset bypass follows another run, since the sign-off
    // command takes at most twelve runs
    if ($test$plusargs("test_mode"))
      run_test_mode();
    $display("%0d primitives accepted, %0d records checked, drops %0d %0d %0d %0d, %0d core cycles",
             accepted_total, records_total, drops_seen[0], drops_seen[1], drops_seen[2], drops_seen[3], core_cycle);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
