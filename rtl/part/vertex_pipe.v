module vertex_pipe #(
    parameter LANES = 3
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    output wire         in_take,
    input  wire [431:0] in_body,
    input  wire [1:0]   in_layer,
    input  wire [255:0] in_state,
    input  wire         out_room,
    output wire         out_valid,
    output wire [383:0] out_record,
    output wire [1:0]   out_layer,
    output wire         out_drop
);

    localparam       BEATS = (LANES + 2) / LANES;
    localparam [1:0] LAST_BEAT = (LANES == 1) ? 2'd2 : (LANES == 2) ? 2'd1 : 2'd0;
    localparam [BEATS-1:0] FIRST_SELECT = 1;

    // stage clock gates, open during reset so that the valid bits clear
    wire        stage_enable = out_room | ~rst_n;
    wire [12:4] stage_clk;

    genvar stage;
    generate
        for (stage = 4; stage <= 12; stage = stage + 1) begin : gen_stage_gate
            lbr_clock_gate u_gate (
                .clk_in      (core_clk),
                .enable      (stage_enable),
                .test_enable (scan_en),
                .clk_out     (stage_clk[stage])
            );
        end
    endgenerate

    // beat sequence
    // The vertex multiplexers take a one-hot copy of the beat count, and in_take a flag of its own,
    // because the count itself drives a wide fan-out at the start of P4.
    wire [1:0]       beat;
    wire [BEATS-1:0] beat_select;
    wire             last_beat;

    assign in_take = out_room & in_valid & last_beat;

    generate
        if (BEATS == 1) begin : gen_one_beat
            assign beat = 2'd0;
            assign beat_select = 1'b1;
            assign last_beat = 1'b1;
        end else begin : gen_beats
            reg [1:0]       count;
            reg [BEATS-1:0] select;
            reg             last;

            always @(posedge stage_clk[4]) begin
                if (!rst_n) begin
                    count <= 2'd0;
                    select <= FIRST_SELECT;
                    last <= 1'b0;
                end else if (in_valid & last) begin
                    count <= 2'd0;
                    select <= FIRST_SELECT;
                    last <= 1'b0;
                end else if (in_valid) begin
                    count <= count + 2'd1;
                    select <= select << 1;
                    last <= (count + 2'd1 == LAST_BEAT);
                end
            end

            assign beat = count;
            assign beat_select = select;
            assign last_beat = last;
        end
    endgenerate

    // shared fields, P4 to P9
    reg         valid_p4;
    reg         valid_p5;
    reg         valid_p6;
    reg         valid_p7;
    reg         valid_p8;
    reg         valid_p9;
    reg [1:0]   beat_p4;
    reg [1:0]   beat_p5;
    reg [1:0]   beat_p6;
    reg [1:0]   beat_p7;
    reg [1:0]   beat_p8;
    reg [1:0]   beat_p9;
    reg [1:0]   layer_p4;
    reg [1:0]   layer_p5;
    reg [1:0]   layer_p6;
    reg [1:0]   layer_p7;
    reg [1:0]   layer_p8;
    reg [1:0]   layer_p9;
    reg [95:0]  offset_p4;
    reg [95:0]  offset_p5;
    reg [95:0]  offset_p6;
    reg [63:0]  scissor_p4;
    reg [63:0]  scissor_p5;
    reg [63:0]  scissor_p6;
    reg [63:0]  scissor_p7;
    reg [63:0]  scissor_p8;
    reg [63:0]  scissor_p9;
    reg [47:0]  ident_p4;
    reg [47:0]  ident_p5;
    reg [47:0]  ident_p6;
    reg [47:0]  ident_p7;
    reg [47:0]  ident_p8;
    reg [47:0]  ident_p9;

    always @(posedge stage_clk[4]) begin
        if (!rst_n) begin
            valid_p4 <= 1'b0;
        end else begin
            valid_p4 <= in_valid;
        end
        beat_p4 <= beat;
        layer_p4 <= in_layer;
        offset_p4 <= in_state[191:96];
        scissor_p4 <= in_state[255:192];
        ident_p4 <= in_body[431:384];
    end

    always @(posedge stage_clk[5]) begin
        if (!rst_n) begin
            valid_p5 <= 1'b0;
        end else begin
            valid_p5 <= valid_p4;
        end
        beat_p5 <= beat_p4;
        layer_p5 <= layer_p4;
        offset_p5 <= offset_p4;
        scissor_p5 <= scissor_p4;
        ident_p5 <= ident_p4;
    end

    always @(posedge stage_clk[6]) begin
        if (!rst_n) begin
            valid_p6 <= 1'b0;
        end else begin
            valid_p6 <= valid_p5;
        end
        beat_p6 <= beat_p5;
        layer_p6 <= layer_p5;
        offset_p6 <= offset_p5;
        scissor_p6 <= scissor_p5;
        ident_p6 <= ident_p5;
    end

    always @(posedge stage_clk[7]) begin
        if (!rst_n) begin
            valid_p7 <= 1'b0;
        end else begin
            valid_p7 <= valid_p6;
        end
        beat_p7 <= beat_p6;
        layer_p7 <= layer_p6;
        scissor_p7 <= scissor_p6;
        ident_p7 <= ident_p6;
    end

    always @(posedge stage_clk[8]) begin
        if (!rst_n) begin
            valid_p8 <= 1'b0;
        end else begin
            valid_p8 <= valid_p7;
        end
        beat_p8 <= beat_p7;
        layer_p8 <= layer_p7;
        scissor_p8 <= scissor_p7;
        ident_p8 <= ident_p7;
    end

    always @(posedge stage_clk[9]) begin
        if (!rst_n) begin
            valid_p9 <= 1'b0;
        end else begin
            valid_p9 <= valid_p8;
        end
        beat_p9 <= beat_p8;
        layer_p9 <= layer_p8;
        scissor_p9 <= scissor_p8;
        ident_p9 <= ident_p8;
    end

    // lanes, P4 to P10
    wire [24*LANES-1:0] lane_x;
    wire [24*LANES-1:0] lane_y;
    wire [32*LANES-1:0] lane_z;
    wire [32*LANES-1:0] lane_w;

    genvar lane;
    genvar slot;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane

            // vertex of this lane in each beat; an idle lane repeats its first vertex
            wire [128*BEATS-1:0] choice;

            for (slot = 0; slot < BEATS; slot = slot + 1) begin : gen_choice
                localparam VERTEX = (slot * LANES + lane < 3) ? slot * LANES + lane : lane;
                assign choice[128*slot +: 128] = in_body[128*VERTEX +: 128];
            end

            reg [127:0] vertex;
            integer     beat_index;

            always @(*) begin
                vertex = 128'd0;
                for (beat_index = 0; beat_index < BEATS; beat_index = beat_index + 1) begin
                    vertex = vertex | ({128{beat_select[beat_index]}} & choice[128*beat_index +: 128]);
                end
            end

            // viewport scale
            wire [31:0] product_x;
            wire [31:0] product_y;
            wire [31:0] product_z;

            fp_mul u_mul_x (
                .stage1_clk (stage_clk[4]),
                .stage2_clk (stage_clk[5]),
                .stage3_clk (stage_clk[6]),
                .operand_a  (vertex[31:0]),
                .operand_b  (in_state[31:0]),
                .result     (product_x)
            );

            fp_mul u_mul_y (
                .stage1_clk (stage_clk[4]),
                .stage2_clk (stage_clk[5]),
                .stage3_clk (stage_clk[6]),
                .operand_a  (vertex[63:32]),
                .operand_b  (in_state[63:32]),
                .result     (product_y)
            );

            fp_mul u_mul_z (
                .stage1_clk (stage_clk[4]),
                .stage2_clk (stage_clk[5]),
                .stage3_clk (stage_clk[6]),
                .operand_a  (vertex[95:64]),
                .operand_b  (in_state[95:64]),
                .result     (product_z)
            );

            // viewport offset
            wire [31:0] sum_x;
            wire [31:0] sum_y;

            fp_add u_add_x (
                .stage1_clk (stage_clk[7]),
                .stage2_clk (stage_clk[8]),
                .stage3_clk (stage_clk[9]),
                .operand_a  (product_x),
                .operand_b  (offset_p6[31:0]),
                .result     (sum_x)
            );

            fp_add u_add_y (
                .stage1_clk (stage_clk[7]),
                .stage2_clk (stage_clk[8]),
                .stage3_clk (stage_clk[9]),
                .operand_a  (product_y),
                .operand_b  (offset_p6[63:32]),
                .result     (sum_y)
            );

            fp_add u_add_z (
                .stage1_clk (stage_clk[7]),
                .stage2_clk (stage_clk[8]),
                .stage3_clk (stage_clk[9]),
                .operand_a  (product_z),
                .operand_b  (offset_p6[95:64]),
                .result     (lane_z[32*lane +: 32])
            );

            // 1/w alongside
            reg [31:0] w_p4;
            reg [31:0] w_p5;
            reg [31:0] w_p6;
            reg [31:0] w_p7;
            reg [31:0] w_p8;
            reg [31:0] w_p9;

            always @(posedge stage_clk[4]) begin
                w_p4 <= vertex[127:96];
            end

            always @(posedge stage_clk[5]) begin
                w_p5 <= w_p4;
            end

            always @(posedge stage_clk[6]) begin
                w_p6 <= w_p5;
            end

            always @(posedge stage_clk[7]) begin
                w_p7 <= w_p6;
            end

            always @(posedge stage_clk[8]) begin
                w_p8 <= w_p7;
            end

            always @(posedge stage_clk[9]) begin
                w_p9 <= w_p8;
            end

            assign lane_w[32*lane +: 32] = w_p9;

            // snap to 16.8
            snap u_snap_x (
                .value (sum_x),
                .fixed (lane_x[24*lane +: 24])
            );

            snap u_snap_y (
                .value (sum_y),
                .fixed (lane_y[24*lane +: 24])
            );
        end
    endgenerate

    // record assembly at P10
    // Each beat writes its own vertex slots through a gate of its own, so earlier beats hold until the last one.
    reg         valid_p10;
    reg [1:0]   layer_p10;
    reg [63:0]  scissor_p10;
    reg [47:0]  ident_p10;
    wire [335:0] vertices_p10;

    always @(posedge stage_clk[10]) begin
        if (!rst_n) begin
            valid_p10 <= 1'b0;
        end else begin
            valid_p10 <= valid_p9 & (beat_p9 == LAST_BEAT);
        end
        layer_p10 <= layer_p9;
        scissor_p10 <= scissor_p9;
        ident_p10 <= ident_p9;
    end

    wire [BEATS-1:0] slot_clk;

    generate
        for (slot = 0; slot < BEATS; slot = slot + 1) begin : gen_slot_gate
            localparam [1:0] BEAT = slot;

            lbr_clock_gate u_gate (
                .clk_in      (core_clk),
                .enable      ((out_room & valid_p9 & (beat_p9 == BEAT)) | ~rst_n),
                .test_enable (scan_en),
                .clk_out     (slot_clk[slot])
            );
        end

        for (slot = 0; slot < 3; slot = slot + 1) begin : gen_slot
            localparam LANE = slot % LANES;
            localparam BEAT = slot / LANES;

            reg [111:0] vertex_record;

            always @(posedge slot_clk[BEAT]) begin
                vertex_record <= {lane_w[32*LANE +: 32], lane_z[32*LANE +: 32], lane_y[24*LANE +: 24], lane_x[24*LANE +: 24]};
            end

            assign vertices_p10[112*slot +: 112] = vertex_record;
        end
    endgenerate

    // bounding box at P11
    wire [23:0] x_min;
    wire [23:0] x_max;
    wire [23:0] y_min;
    wire [23:0] y_max;

    bbox u_bbox (
        .x0    (vertices_p10[23:0]),
        .x1    (vertices_p10[135:112]),
        .x2    (vertices_p10[247:224]),
        .y0    (vertices_p10[47:24]),
        .y1    (vertices_p10[159:136]),
        .y2    (vertices_p10[271:248]),
        .x_min (x_min),
        .x_max (x_max),
        .y_min (y_min),
        .y_max (y_max)
    );

    reg         valid_p11;
    reg [1:0]   layer_p11;
    reg [63:0]  scissor_p11;
    reg [383:0] record_p11;
    reg [95:0]  box_p11;

    always @(posedge stage_clk[11]) begin
        if (!rst_n) begin
            valid_p11 <= 1'b0;
        end else begin
            valid_p11 <= valid_p10;
        end
        layer_p11 <= layer_p10;
        scissor_p11 <= scissor_p10;
        record_p11 <= {ident_p10, vertices_p10};
        box_p11 <= {y_max, y_min, x_max, x_min};
    end

    // scissor test at P12
    wire keep;

    scissor u_scissor (
        .x_min     (box_p11[23:0]),
        .x_max     (box_p11[47:24]),
        .y_min     (box_p11[71:48]),
        .y_max     (box_p11[95:72]),
        .scissor_x (scissor_p11[31:0]),
        .scissor_y (scissor_p11[63:32]),
        .keep      (keep)
    );

    reg         kept_p12;
    reg         dropped_p12;
    reg [1:0]   layer_p12;
    reg [383:0] record_p12;

    always @(posedge stage_clk[12]) begin
        if (!rst_n) begin
            kept_p12 <= 1'b0;
            dropped_p12 <= 1'b0;
        end else begin
            kept_p12 <= valid_p11 & keep;
            dropped_p12 <= valid_p11 & ~keep;
        end
        layer_p12 <= layer_p11;
        record_p12 <= record_p11;
    end

    assign out_valid = kept_p12;
    assign out_drop = dropped_p12;
    assign out_record = record_p12;
    assign out_layer = layer_p12;

endmodule
