// Reset synchronizer, asserted asynchronously and released on the second edge
module sce_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic scan_mode,
    output logic reset_n_out
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage2_q <= 1'b0;
        end else begin
            stage2_q <= stage1_q;
        end
    end

    // Test mode bypass
    assign reset_n_out = scan_mode ? reset_n_in : stage2_q;

endmodule
