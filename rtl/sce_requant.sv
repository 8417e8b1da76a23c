// Requantization of the shadow registers, one lane a cycle in four channel
// units. Stage 0 selects the lane, stage 1 reduces the product rows and the
// rounding row to four, stage 2 reduces them to two and adds their low bits,
// stage 3 adds the high bits, and the writeback register takes the shifted and
// saturated byte. Rounding half away from zero is done as
// (p + 2^(s-1) - [p < 0]) >>> s, which needs no absolute value.
// The shadow records the scale set of its tile group. The set stays busy
// while a closing step or the shadow still needs it, and the lanes work from
// a copy of its scales taken when they start.

module sce_requant #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic               scale_write,
    input  logic               scale_write_set,
    input  logic [87:0]        scale_write_data,
    input  logic               shadow_load,
    input  logic               shadow_load_set,
    input  logic               shadow_load_layer_end,
    input  logic [LANES*128-1:0] shadow,
    input  logic [1:0]         close_busy,
    input  logic               beat_free,
    output logic               shadow_full,
    output logic [1:0]         scale_busy,
    output logic               result_valid,
    output logic [2:0]         result_lane,
    output logic [31:0]        result_data,
    output logic               result_last,
    output logic               result_layer_end
);

    // Scale sets
    logic [87:0] scale_set [2];

    for (genvar s = 0; s < 2; s++) begin : g_set
        logic set_clk;
        logic [87:0] set_q;

        sce_clock_gate u_gate (
            .clk       (clk),
            .enable    (scale_write & (scale_write_set == 1'(s))),
            .reset_n   (reset_n),
            .scan_en   (scan_en),
            .gated_clk (set_clk)
        );

        always_ff @(posedge set_clk) begin
            set_q <= scale_write_data;
        end

        assign scale_set[s] = set_q;
    end

    // Shadow state and lane select
    logic shadow_set;
    logic shadow_layer_end;
    logic selecting;
    logic [2:0] select_lane;
    logic select_last;
    logic run_layer_end;
    logic start;
    logic [3:0] stage_valid;
    logic [2:0] stage_lane [4];
    logic [3:0] stage_last;
    logic [3:0] stage_layer_end;

    assign select_last = select_lane == 3'(LANES - 1);
    assign start = shadow_full & ~selecting & ~|stage_valid & beat_free;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            shadow_full <= 1'b0;
            selecting <= 1'b0;
            select_lane <= 3'd0;
            stage_valid <= '0;
        end else begin
            if (shadow_load) begin
                shadow_full <= 1'b1;
            end else if (selecting & select_last) begin
                shadow_full <= 1'b0;
            end

            if (start) begin
                selecting <= 1'b1;
            end else if (selecting & select_last) begin
                selecting <= 1'b0;
            end

            if (selecting) begin
                select_lane <= select_last ? 3'd0 : select_lane + 3'd1;
            end

            stage_valid <= {stage_valid[2:0], selecting};
        end
    end

    always_ff @(posedge clk) begin
        if (shadow_load) begin
            shadow_set <= shadow_load_set;
            shadow_layer_end <= shadow_load_layer_end;
        end

        stage_lane[0] <= select_lane;
        stage_last[0] <= select_last;
        stage_layer_end[0] <= run_layer_end;
        for (int k = 1; k < 4; k++) begin
            stage_lane[k] <= stage_lane[k - 1];
            stage_last[k] <= stage_last[k - 1];
            stage_layer_end[k] <= stage_layer_end[k - 1];
        end
    end

    // The scales are copied when the lanes start, while the shadow still holds the set busy
    assign scale_busy[0] = close_busy[0] | (shadow_full & ~shadow_set);
    assign scale_busy[1] = close_busy[1] | (shadow_full & shadow_set);

    logic start_clk;
    logic [87:0] start_scale;
    logic [87:0] run_scale;

    sce_clock_gate u_start_gate (
        .clk       (clk),
        .enable    (start),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (start_clk)
    );

    assign start_scale = scale_set[shadow_set];

    // Fill has already limited each shift field to 47.
    always_ff @(posedge start_clk) begin
        run_scale <= start_scale;
        run_layer_end <= shadow_layer_end;
    end

    // Channel units
    logic select_clk;
    logic reduce_clk;
    logic low_clk;
    logic high_clk;

    sce_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (selecting),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    sce_clock_gate u_reduce_gate (
        .clk       (clk),
        .enable    (stage_valid[0]),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (reduce_clk)
    );

    sce_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (stage_valid[1]),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
    );

    sce_clock_gate u_high_gate (
        .clk       (clk),
        .enable    (stage_valid[2]),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (high_clk)
    );

    // Product rows of a signed 32-bit lane and an unsigned 16-bit multiplier.
    // The sign bit of each row is inverted and one constant row restores the
    // sign extension, so every row stays 32 bits wide.
    localparam logic [48:0] SIGN_CORRECTION = (49'd1 << 48) | (49'd1 << 47) | (49'd1 << 31);
    localparam int LOW_BITS = 16;
    localparam int HIGH_BITS = 49 - LOW_BITS;

    function automatic logic [97:0] carry_save(input logic [48:0] a, input logic [48:0] b, input logic [48:0] c);
        logic [48:0] sum;
        logic [48:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    for (genvar c = 0; c < 4; c++) begin : g_channel
        logic [31:0] operand;
        logic [15:0] multiplier;
        logic [5:0] shift;
        logic negative;
        logic [48:0] rounding;
        logic [48:0] rows [17];
        logic [48:0] level_1 [12];
        logic [48:0] level_2 [8];
        logic [48:0] level_3 [6];
        logic [48:0] level_4 [4];
        logic [48:0] partial [4];
        logic [48:0] level_5 [3];
        logic [48:0] level_6 [2];
        logic [LOW_BITS-1:0] low_sum;
        logic low_carry;
        logic [LOW_BITS-1:0] low_sum_q;
        logic low_carry_q;
        logic [HIGH_BITS-1:0] high_rows [2];
        logic [HIGH_BITS-1:0] high_sum;
        logic signed [48:0] sum;
        logic [47:7] above;
        logic [7:0] shifted;
        logic overflow;

        assign multiplier = run_scale[22*c +: 16];
        assign shift = run_scale[22*c + 16 +: 6];

        // Stage 0, lane select
        always_ff @(posedge select_clk) begin
            operand <= shadow[128*select_lane + 32*c +: 32];
        end

        // Stage 1, product and rounding rows to four
        for (genvar j = 0; j < 16; j++) begin : g_row
            assign rows[j] = 49'({~(operand[31] & multiplier[j]), operand[30:0] & {31{multiplier[j]}}}) << j;
        end

        assign rows[16] = SIGN_CORRECTION;

        // 2^(s-1) - 1 for a negative product, 2^(s-1) otherwise, built bit by bit without a carry chain
        assign negative = operand[31] & (multiplier != 16'd0);

        for (genvar b = 0; b < 49; b++) begin : g_rounding
            assign rounding[b] = negative ? (6'(b + 1) < shift) : (6'(b + 1) == shift);
        end

        // Wallace tree to four rows. The rounding row joins at the third level, after its comparisons.
        always_comb begin
            for (int g = 0; g < 5; g++) begin
                {level_1[2*g + 1], level_1[2*g]} = carry_save(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
            end
            level_1[10] = rows[15];
            level_1[11] = rows[16];

            for (int g = 0; g < 4; g++) begin
                {level_2[2*g + 1], level_2[2*g]} = carry_save(level_1[3*g], level_1[3*g + 1], level_1[3*g + 2]);
            end

            for (int g = 0; g < 2; g++) begin
                {level_3[2*g + 1], level_3[2*g]} = carry_save(level_2[3*g], level_2[3*g + 1], level_2[3*g + 2]);
            end
            {level_3[5], level_3[4]} = carry_save(level_2[6], level_2[7], rounding);

            for (int g = 0; g < 2; g++) begin
                {level_4[2*g + 1], level_4[2*g]} = carry_save(level_3[3*g], level_3[3*g + 1], level_3[3*g + 2]);
            end
        end

        always_ff @(posedge reduce_clk) begin
            partial <= level_4;
        end

        // Stage 2, rows to two and the low bits of their sum
        always_comb begin
            {level_5[1], level_5[0]} = carry_save(partial[0], partial[1], partial[2]);
            level_5[2] = partial[3];
            {level_6[1], level_6[0]} = carry_save(level_5[0], level_5[1], level_5[2]);
        end

        assign {low_carry, low_sum} = level_6[0][LOW_BITS-1:0] + level_6[1][LOW_BITS-1:0];

        always_ff @(posedge low_clk) begin
            low_sum_q <= low_sum;
            low_carry_q <= low_carry;
            high_rows[0] <= level_6[0][48:LOW_BITS];
            high_rows[1] <= level_6[1][48:LOW_BITS];
        end

        // Stage 3, high bits
        assign high_sum = high_rows[0] + high_rows[1] + HIGH_BITS'(low_carry_q);

        always_ff @(posedge high_clk) begin
            sum <= {high_sum, low_sum_q};
        end

        // Shift and saturate. The bits from 7 + s up must all equal the sign.
        for (genvar b = 7; b < 48; b++) begin : g_above
            assign above[b] = (sum[b] ^ sum[48]) & (shift <= 6'(b - 7));
        end

        assign shifted = 8'(sum >>> shift);
        assign overflow = |above;

        assign result_data[8*c +: 8] = overflow ? (sum[48] ? 8'h80 : 8'h7f) : shifted;
    end

    assign result_valid = stage_valid[3];
    assign result_lane = stage_lane[3];
    assign result_last = stage_last[3];
    assign result_layer_end = stage_layer_end[3];

endmodule
