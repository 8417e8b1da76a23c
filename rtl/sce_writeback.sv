// Writeback. The requantized lanes are assembled in a beat register, which
// also serves as the skid entry behind the output register. Only the output
// register follows wb_tready, and requantization waits on the registered
// state of the beat register.

module sce_writeback #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         result_valid,
    input  logic [2:0]   result_lane,
    input  logic [31:0]  result_data,
    input  logic         result_last,
    input  logic         result_layer_end,
    output logic         beat_free,
    output logic         wb_tvalid,
    input  logic         wb_tready,
    output logic [255:0] wb_tdata,
    output logic         wb_tlast,
    output logic         tile_group_done,
    output logic         layer_done,
    output logic         writeback_stall
);

    logic [LANES*32-1:0] beat;
    logic beat_valid;
    logic beat_last;
    logic output_valid;
    logic [LANES*32-1:0] output_data;
    logic output_last;
    logic output_load;

    // Beat register
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic lane_clk;
        logic [31:0] lane_q;

        sce_clock_gate u_gate (
            .clk       (clk),
            .enable    (result_valid & (result_lane == 3'(i))),
            .reset_n   (reset_n),
            .scan_en   (scan_en),
            .gated_clk (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            lane_q <= result_data;
        end

        assign beat[32*i +: 32] = lane_q;
    end

    assign output_load = beat_valid & (~output_valid | wb_tready);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
            output_valid <= 1'b0;
            output_last <= 1'b0;
            tile_group_done <= 1'b0;
            layer_done <= 1'b0;
            writeback_stall <= 1'b0;
        end else begin
            if (result_valid & result_last) begin
                beat_valid <= 1'b1;
            end else if (output_load) begin
                beat_valid <= 1'b0;
            end

            if (output_load) begin
                output_valid <= 1'b1;
                output_last <= beat_last;
            end else if (wb_tready) begin
                output_valid <= 1'b0;
            end

            tile_group_done <= output_valid & wb_tready;
            layer_done <= output_valid & wb_tready & output_last;
            writeback_stall <= output_valid & ~wb_tready;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid & result_last) begin
            beat_last <= result_layer_end;
        end
    end

    // Output register at the east pins
    always_ff @(posedge clk) begin
        if (output_load) begin
            output_data <= beat;
        end
    end

    assign beat_free = ~beat_valid;
    assign wb_tvalid = output_valid & reset_n;
    assign wb_tlast = output_last;

    if (LANES < 8) begin : g_pad
        assign wb_tdata = {{(256 - LANES * 32){1'b0}}, output_data};
    end else begin : g_full
        assign wb_tdata = output_data;
    end

endmodule
