module prim_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [447:0] in_data,
    output wire         head_valid,
    output wire [15:0]  head_mask,
    output wire [431:0] head_body,
    input  wire         head_release,
    output wire [7:0]   level
);

    reg [7:0]   level_q;
    reg [6:0]   write_ptr;
    reg [7:0]   issued_ptr;
    reg [7:0]   read_ptr;

    reg         buffer_valid;
    reg [6:0]   buffer_index;
    reg [447:0] buffer_data;

    reg         even_enable;
    reg         even_write;
    reg [5:0]   even_address;
    reg [447:0] even_data;
    reg         odd_enable;
    reg         odd_write;
    reg [5:0]   odd_address;
    reg [447:0] odd_data;

    reg         read_issued;
    reg         read_issued_odd;
    reg         read_returned;
    reg         read_returned_odd;

    reg [2:0]   reserved;
    reg [1:0]   tail_ptr;
    reg [1:0]   head_ptr;
    reg [3:0]   head_select;
    reg [3:0]   entry_valid;

    wire          in_accept;
    wire          read_go;
    wire          read_odd;
    wire          in_odd;
    wire          direct;
    wire          to_buffer;
    wire          buffer_even;
    wire          buffer_odd;
    wire          direct_even;
    wire          direct_odd;
    wire          read_even_go;
    wire          read_odd_go;
    wire [255:0]  even_low_q;
    wire [255:0]  even_high_q;
    wire [255:0]  odd_low_q;
    wire [255:0]  odd_high_q;
    wire [447:0]  read_data;
    wire [1791:0] entries;
    wire [447:0]  head_data;
    wire [63:0]   entry_masks;

    assign in_ready = (level_q != 8'd128);
    assign in_accept = in_valid & in_ready;
    assign level = level_q;

    // read issue
    // a slot of the prefetch buffer is reserved from issue to release, so
    // the read is issued only while fewer than four slots are reserved
    assign read_go = (read_ptr != issued_ptr) & (reserved != 3'd4);
    assign read_odd = read_ptr[0];
    assign read_even_go = read_go & ~read_odd;
    assign read_odd_go = read_go & read_odd;

    // write issue
    // a buffered write always goes out in the next cycle: reads alternate
    // banks, so the read of that cycle is in the other bank
    assign in_odd = write_ptr[0];
    assign direct = in_accept & ~(read_go & (read_odd == in_odd));
    assign to_buffer = in_accept & ~direct;
    assign buffer_even = buffer_valid & ~buffer_index[0];
    assign buffer_odd = buffer_valid & buffer_index[0];
    assign direct_even = direct & ~in_odd;
    assign direct_odd = direct & in_odd;

    // pointers and counts
    always @(posedge clk) begin
        if (!rst_n) begin
            level_q <= 8'd0;
            write_ptr <= 7'd0;
            issued_ptr <= 8'd0;
            read_ptr <= 8'd0;
            buffer_valid <= 1'b0;
            reserved <= 3'd0;
        end else begin
            if (in_accept & ~head_release) begin
                level_q <= level_q + 8'd1;
            end else if (~in_accept & head_release) begin
                level_q <= level_q - 8'd1;
            end
            write_ptr <= write_ptr + {6'd0, in_accept};
            issued_ptr <= issued_ptr + {7'd0, buffer_valid} + {7'd0, direct};
            read_ptr <= read_ptr + {7'd0, read_go};
            buffer_valid <= to_buffer;
            if (read_go & ~head_release) begin
                reserved <= reserved + 3'd1;
            end else if (~read_go & head_release) begin
                reserved <= reserved - 3'd1;
            end
        end
    end

    // write buffer
    always @(posedge clk) begin
        buffer_index <= write_ptr;
        buffer_data <= in_data;
    end

    // bank commands
    always @(posedge clk) begin
        if (!rst_n) begin
            even_enable <= 1'b0;
            even_write <= 1'b0;
            odd_enable <= 1'b0;
            odd_write <= 1'b0;
        end else begin
            even_enable <= buffer_even | direct_even | read_even_go;
            even_write <= buffer_even | direct_even;
            odd_enable <= buffer_odd | direct_odd | read_odd_go;
            odd_write <= buffer_odd | direct_odd;
        end
    end

    always @(posedge clk) begin
        if (buffer_even) begin
            even_address <= buffer_index[6:1];
        end else if (direct_even) begin
            even_address <= write_ptr[6:1];
        end else begin
            even_address <= read_ptr[6:1];
        end
        if (buffer_odd) begin
            odd_address <= buffer_index[6:1];
        end else if (direct_odd) begin
            odd_address <= write_ptr[6:1];
        end else begin
            odd_address <= read_ptr[6:1];
        end
        even_data <= buffer_even ? buffer_data : in_data;
        odd_data <= buffer_odd ? buffer_data : in_data;
    end

    // macros
    lbr_sram_64x256 u_even_low (
        .clk          (clk),
        .chip_enable  (even_enable),
        .write_enable (even_write),
        .address      (even_address),
        .write_data   (even_data[255:0]),
        .read_data    (even_low_q)
    );

    lbr_sram_64x256 u_even_high (
        .clk          (clk),
        .chip_enable  (even_enable),
        .write_enable (even_write),
        .address      (even_address),
        .write_data   ({64'd0, even_data[447:256]}),
        .read_data    (even_high_q)
    );

    lbr_sram_64x256 u_odd_low (
        .clk          (clk),
        .chip_enable  (odd_enable),
        .write_enable (odd_write),
        .address      (odd_address),
        .write_data   (odd_data[255:0]),
        .read_data    (odd_low_q)
    );

    lbr_sram_64x256 u_odd_high (
        .clk          (clk),
        .chip_enable  (odd_enable),
        .write_enable (odd_write),
        .address      (odd_address),
        .write_data   ({64'd0, odd_data[447:256]}),
        .read_data    (odd_high_q)
    );

    // read pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_returned <= 1'b0;
        end else begin
            read_issued <= read_go;
            read_returned <= read_issued;
        end
    end

    always @(posedge clk) begin
        read_issued_odd <= read_odd;
        read_returned_odd <= read_issued_odd;
    end

    assign read_data = read_returned_odd ? {odd_high_q[191:0], odd_low_q} : {even_high_q[191:0], even_low_q};

    // prefetch buffer
    // every read is captured at the edge after the macro drives it, since
    // the macro output changes at its next edge
    always @(posedge clk) begin
        if (!rst_n) begin
            tail_ptr <= 2'd0;
            head_ptr <= 2'd0;
            head_select <= 4'b0001;
            entry_valid <= 4'd0;
        end else begin
            tail_ptr <= tail_ptr + {1'b0, read_returned};
            if (head_release) begin
                head_ptr <= head_ptr + 2'd1;
                head_select <= {head_select[2:0], head_select[3]};
            end
            entry_valid <= (entry_valid | ({3'd0, read_returned} << tail_ptr)) & ~({3'd0, head_release} << head_ptr);
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire entry_clk;
            reg [447:0] data;

            lbr_clock_gate u_gate (
                .clk_in      (clk),
                .enable      ((read_returned & (tail_ptr == slot)) | ~rst_n),
                .test_enable (scan_en),
                .clk_out     (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= read_data;
            end

            assign entries[448*slot +: 448] = data;
            assign entry_masks[16*slot +: 16] = data[447:432] & {16{head_select[slot]}};
        end
    endgenerate

    // head
    // a one-hot copy of the head pointer selects valid and mask, so that the
    // release decision does not wait for the wide body select
    assign head_valid = |(entry_valid & head_select);
    assign head_mask = entry_masks[15:0] | entry_masks[31:16] | entry_masks[47:32] | entry_masks[63:48];
    assign head_data = entries[448*head_ptr +: 448];
    assign head_body = head_data[431:0];

endmodule
