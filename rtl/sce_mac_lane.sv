// MAC lane with four INT8 products of one feature byte, 32-bit accumulators
// and their shadow copy. The lane takes its step controls one stage early and
// registers its own copy, so no control net spans the lane column. The first
// step of a tile group loads the accumulators, an invalid lane contributes
// zero, and the shadow takes the accumulators one stage after the closing step
// has been accumulated.

module sce_mac_lane (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [63:0]  feature_word,
    input  logic [2:0]   select_byte,
    input  logic         select,
    input  logic         select_retire,
    output logic         retire,
    input  logic [31:0]  weight,
    input  logic         accumulate,
    input  logic         accumulate_first,
    input  logic         accumulate_lane,
    input  logic         close,
    output logic [127:0] shadow
);

    // Step controls. Flat synthesis would merge the copies that equal those
    // of the other lanes, so they are kept.
    (* keep *) logic [2:0] byte_q;
    (* keep *) logic accumulate_q;
    (* keep *) logic first_q;
    logic select_q;
    logic product_q;
    logic lane_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            select_q <= 1'b0;
            product_q <= 1'b0;
            retire <= 1'b0;
            accumulate_q <= 1'b0;
        end else begin
            select_q <= select;
            product_q <= select_q;
            retire <= select_retire;
            accumulate_q <= accumulate;
        end
    end

    always_ff @(posedge clk) begin
        byte_q <= select_byte;
        first_q <= accumulate_first;
        lane_q <= accumulate_lane;
    end

    // Feature byte
    logic select_clk;
    logic signed [7:0] feature_q;

    sce_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (select_q),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
        feature_q <= feature_word[8*byte_q +: 8];
    end

    // Products
    logic product_clk;
    logic signed [15:0] product [4];

    sce_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (product_q),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
        for (int c = 0; c < 4; c++) begin
            product[c] <= feature_q * $signed(weight[8*c +: 8]);
        end
    end

    // Accumulators
    logic accumulator_clk;
    logic [31:0] accumulator [4];

    sce_clock_gate u_accumulator_gate (
        .clk       (clk),
        .enable    (accumulate_q & (first_q | lane_q)),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        for (int c = 0; c < 4; c++) begin
            accumulator[c] <= (first_q ? 32'd0 : accumulator[c])
                            + (lane_q ? 32'(product[c]) : 32'd0);
        end
    end

    // Shadow
    logic shadow_clk;

    sce_clock_gate u_shadow_gate (
        .clk       (clk),
        .enable    (close),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        for (int c = 0; c < 4; c++) begin
            shadow[32*c +: 32] <= accumulator[c];
        end
    end

endmodule
