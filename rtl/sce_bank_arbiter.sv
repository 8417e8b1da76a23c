// Bank arbiter with one round-robin grant per bank a cycle, and none during a fill write

module sce_bank_arbiter #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic [LANES-1:0]   request,
    input  logic [LANES*3-1:0] request_bank,
    input  logic [LANES*8-1:0] request_address,
    input  logic [7:0]         fill_write,
    output logic [LANES-1:0]   grant,
    output logic [7:0]         bank_read,
    output logic [23:0]        bank_lane,
    output logic [63:0]        bank_address
);

    logic [LANES-1:0] bank_grant [8];

    for (genvar k = 0; k < 8; k++) begin : g_bank
        logic [LANES-1:0] wants;
        logic [LANES-1:0] above;
        logic [LANES-1:0] wants_above;
        logic [LANES-1:0] candidates;
        logic [LANES-1:0] winner;
        logic [2:0] winner_lane;
        logic [7:0] winner_address;

        for (genvar i = 0; i < LANES; i++) begin : g_want
            assign wants[i] = request[i] & (request_bank[3*i +: 3] == 3'(k));
        end

        // Lanes after the last winner go first
        assign wants_above = wants & above;
        assign candidates = (|wants_above) ? wants_above : wants;
        assign winner = fill_write[k] ? '0 : candidates & (~candidates + LANES'(1));
        assign bank_grant[k] = winner;

        always_comb begin
            winner_lane = 3'd0;
            winner_address = 8'd0;
            for (int i = 0; i < LANES; i++) begin
                if (winner[i]) begin
                    winner_lane = 3'(i);
                end
                winner_address = winner_address | (request_address[8*i +: 8] & {8{winner[i]}});
            end
        end

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                above <= '0;
            end else if (|winner) begin
                above <= ~((winner << 1) - LANES'(1));
            end
        end

        assign bank_read[k] = |winner;
        assign bank_lane[3*k +: 3] = winner_lane;
        assign bank_address[8*k +: 8] = winner_address;
    end

    always_comb begin
        grant = '0;
        for (int k = 0; k < 8; k++) begin
            grant = grant | bank_grant[k];
        end
    end

endmodule
