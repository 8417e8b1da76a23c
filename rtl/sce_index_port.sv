// North index port, a pin register with a registered ready

module sce_index_port #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               idx_valid,
    output logic               idx_ready,
    input  logic [79:0]        idx_data,
    output logic               word_valid,
    output logic [LANES*8-1:0] word_rows,
    output logic [LANES-1:0]   word_lanes,
    output logic [4:0]         word_offset,
    output logic               word_last,
    output logic               word_group,
    output logic               word_layer_end,
    input  logic               word_taken,
    input  logic [2:0]         fifo_count_next
);

    logic ready_q;
    logic transfer;
    logic valid_next;
    logic [3:0] occupancy_next;

    assign transfer = idx_valid & ready_q;
    assign valid_next = (word_valid & ~word_taken) | transfer;

    // The pin register and the four FIFO entries hold at most five words, so
    // ready stays high only while one more word fits after this edge.
    assign occupancy_next = {1'b0, fifo_count_next} + {3'b000, valid_next};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready_q <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            ready_q <= occupancy_next < 4'd5;
            word_valid <= valid_next;
        end
    end

    // Pin register
    always_ff @(posedge clk) begin
        if (transfer) begin
            word_rows <= idx_data[LANES*8-1:0];
            word_lanes <= idx_data[64 +: LANES];
            word_offset <= idx_data[76:72];
            word_last <= idx_data[77];
            word_group <= idx_data[78];
            word_layer_end <= idx_data[79];
        end
    end

    assign idx_ready = ready_q & reset_n;

endmodule
