module store (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         head_valid,
    input  wire [431:0] head_body,
    input  wire [3:0]   head_layers,
    output wire         head_take,
    input  wire         read_fire,
    input  wire [6:0]   read_index,
    output wire [431:0] bank0_data,
    output wire [431:0] bank1_data,
    input  wire         release_valid,
    input  wire [6:0]   release_index,
    output reg          entry_valid,
    output reg  [6:0]   entry_index,
    output reg  [3:0]   entry_layers
);

    wire [1:0]   any_free;
    wire [11:0]  head_words;
    wire [13:0]  free_counts;
    wire [863:0] bank_data;
    reg          freed_valid;
    reg  [6:0]   freed_index;

    // write goes to the bank that the pick does not read
    wire prefer_one = free_counts[13:7] > free_counts[6:0];
    wire write_bank = read_fire ? ~read_index[6] : prefer_one;
    wire write_free = write_bank ? any_free[1] : any_free[0];
    wire [5:0] write_word = write_bank ? head_words[11:6] : head_words[5:0];

    assign head_take = head_valid & write_free;

    // banks
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire         read_here = read_fire & (read_index[6] == bank);
            wire         write_here = head_take & (write_bank == bank);
            wire         low_clock;
            wire         high_clock;
            wire [255:0] low_data;
            wire [255:0] high_data;
            reg          low_enable;
            reg          low_write;
            reg  [5:0]   low_address;
            reg  [255:0] low_write_data;
            reg          high_enable;
            reg          high_write;
            reg  [5:0]   high_address;
            reg  [175:0] high_write_data;

            free_list u_free_list (
                .core_clk   (core_clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .take       (write_here),
                .give       (freed_valid & (freed_index[6] == bank)),
                .give_word  (freed_index[5:0]),
                .any_free   (any_free[bank]),
                .head_word  (head_words[6*bank +: 6]),
                .free_count (free_counts[7*bank +: 7])
            );

            // each macro has its own input flops, placed in its pin channel
            always @(posedge core_clk) begin
                if (!rst_n) begin
                    low_enable <= 1'b0;
                    low_write <= 1'b0;
                    high_enable <= 1'b0;
                    high_write <= 1'b0;
                end else begin
                    low_enable <= read_here | write_here;
                    low_write <= write_here;
                    high_enable <= read_here | write_here;
                    high_write <= write_here;
                end
                low_address <= read_here ? read_index[5:0] : head_words[6*bank +: 6];
                high_address <= read_here ? read_index[5:0] : head_words[6*bank +: 6];
            end

            lbr_clock_gate u_low_gate (
                .clk_in      (core_clk),
                .enable      (write_here | ~rst_n),
                .test_enable (scan_en),
                .clk_out     (low_clock)
            );

            lbr_clock_gate u_high_gate (
                .clk_in      (core_clk),
                .enable      (write_here | ~rst_n),
                .test_enable (scan_en),
                .clk_out     (high_clock)
            );

            always @(posedge low_clock) begin
                low_write_data <= head_body[255:0];
            end

            always @(posedge high_clock) begin
                high_write_data <= head_body[431:256];
            end

            lbr_sram_64x256 u_low (
                .clk          (core_clk),
                .chip_enable  (low_enable),
                .write_enable (low_write),
                .address      (low_address),
                .write_data   (low_write_data),
                .read_data    (low_data)
            );

            lbr_sram_64x256 u_high (
                .clk          (core_clk),
                .chip_enable  (high_enable),
                .write_enable (high_write),
                .address      (high_address),
                .write_data   ({80'd0, high_write_data}),
                .read_data    (high_data)
            );

            assign bank_data[432*bank +: 432] = {high_data[175:0], low_data};
        end
    endgenerate

    assign bank0_data = bank_data[431:0];
    assign bank1_data = bank_data[863:432];

    // new entry for the layer queues
    always @(posedge core_clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= head_take;
        end
        entry_index <= {write_bank, write_word};
        entry_layers <= head_layers;
    end

    // pending layers per entry
    // entry selects are decoded into registers a cycle early, which keeps the
    // wide decode off the count update, and the count is still set before the
    // first read of the entry is captured
    reg  [7:0]  fill_row;
    reg  [15:0] fill_column;
    reg  [2:0]  fill_count;
    reg  [7:0]  retire_row;
    reg  [15:0] retire_column;
    reg  [6:0]  retire_index;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            fill_row <= 8'd0;
            retire_row <= 8'd0;
        end else begin
            fill_row <= (8'd1 << entry_index[6:4]) & {8{entry_valid}};
            retire_row <= (8'd1 << release_index[6:4]) & {8{release_valid}};
        end
        fill_column <= 16'd1 << entry_index[3:0];
        fill_count <= {2'd0, entry_layers[0]} + {2'd0, entry_layers[1]} + {2'd0, entry_layers[2]} + {2'd0, entry_layers[3]};
        retire_column <= 16'd1 << release_index[3:0];
        retire_index <= release_index;
    end

    wire [127:0] last_layer;

    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_entry
            wire      fill_here = fill_row[entry / 16] & fill_column[entry % 16];
            wire      retire_here = retire_row[entry / 16] & retire_column[entry % 16];
            reg [2:0] count;

            always @(posedge core_clk) begin
                if (fill_here) begin
                    count <= fill_count;
                end else if (retire_here) begin
                    count <= count - 3'd1;
                end
            end

            assign last_layer[entry] = retire_here & (count == 3'd1);
        end
    endgenerate

    // entry back to its free list after the last layer is read
    always @(posedge core_clk) begin
        if (!rst_n) begin
            freed_valid <= 1'b0;
        end else begin
            freed_valid <= |last_layer;
        end
        freed_index <= retire_index;
    end

endmodule
