// Gather crossbar, eight banks to the lanes, with the select registered beside the bank data

module sce_gather_xbar #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic [7:0]         tag_valid,
    input  logic [23:0]        tag_lane,
    input  logic [511:0]       bank_data,
    output logic [LANES-1:0]   land,
    output logic [LANES*64-1:0] land_data
);

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic [7:0] select;
        logic [7:0] select_q;
        logic [63:0] data;

        for (genvar k = 0; k < 8; k++) begin : g_bank
            assign select[k] = tag_valid[k] & (tag_lane[3*k +: 3] == 3'(i));
        end

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                select_q <= 8'd0;
            end else begin
                select_q <= select;
            end
        end

        always_comb begin
            data = 64'd0;
            for (int k = 0; k < 8; k++) begin
                data = data | (bank_data[64*k +: 64] & {64{select_q[k]}});
            end
        end

        assign land[i] = |select_q;
        assign land_data[64*i +: 64] = data;
    end

endmodule
