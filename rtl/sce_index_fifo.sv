// Index FIFO of four offsets. Entries shift towards entry 0, so the head and
// the word behind it sit in fixed registers that the sequencer reads directly.
// The sequencer either pops the head or drops entry 1 (an empty word whose
// flags it has taken over). Words with an offset of 27 to 31 never enter.

module sce_index_fifo #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic               in_valid,
    input  logic [LANES*8-1:0] in_rows,
    input  logic [LANES-1:0]   in_lanes,
    input  logic [4:0]         in_offset,
    input  logic               in_last,
    input  logic               in_group,
    input  logic               in_layer_end,
    output logic               in_taken,
    output logic [2:0]         count_next,
    output logic               offset_error,
    input  logic               pop,
    input  logic               drop,
    output logic               head_valid,
    output logic [LANES*8-1:0] head_rows,
    output logic [LANES-1:0]   head_lanes,
    output logic [4:0]         head_offset,
    output logic               head_last,
    output logic               head_group,
    output logic               head_layer_end,
    output logic               head_empty,
    output logic               next_valid,
    output logic [LANES*8-1:0] next_rows,
    output logic [LANES-1:0]   next_lanes,
    output logic               next_last,
    output logic               next_group,
    output logic               next_layer_end,
    output logic               next_empty
);

    localparam int WIDTH = LANES * 9 + 9;
    localparam int DEPTH = 4;

    logic [2:0] count;
    logic [2:0] count_kept;
    logic in_error;
    logic push;
    logic [WIDTH-1:0] in_entry;
    logic [DEPTH*WIDTH-1:0] entries;
    logic [DEPTH-1:0] load;
    logic [DEPTH-1:0] take_input;

    assign in_error = in_offset > 5'd26;
    assign count_kept = count - {2'b00, pop | drop};
    assign in_taken = in_valid & (in_error | count_kept < 3'd4);
    assign push = in_taken & ~in_error;
    assign count_next = count_kept + {2'b00, push};

    assign in_entry = {~|in_lanes, in_layer_end, in_group, in_last, in_offset, in_lanes, in_rows};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count <= 3'd0;
            offset_error <= 1'b0;
        end else begin
            count <= count_next;
            offset_error <= in_taken & in_error;
        end
    end

    // Entry k takes the input word, or its successor after a pop or a drop
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic shift;
        logic gated_clk;
        logic [WIDTH-1:0] entry_q;

        assign take_input[k] = push & (count_kept == 3'(k));

        if (k + 1 < DEPTH) begin : g_shift
            assign shift = (pop | (drop & (k > 0))) & (count > 3'(k + 1));
        end else begin : g_last
            assign shift = 1'b0;
        end

        assign load[k] = take_input[k] | shift;

        sce_clock_gate u_gate (
            .clk       (clk),
            .enable    (load[k]),
            .reset_n   (reset_n),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        if (k + 1 < DEPTH) begin : g_source
            always_ff @(posedge gated_clk) begin
                entry_q <= take_input[k] ? in_entry : entries[(k + 1)*WIDTH +: WIDTH];
            end
        end else begin : g_tail
            always_ff @(posedge gated_clk) begin
                entry_q <= in_entry;
            end
        end

        assign entries[k*WIDTH +: WIDTH] = entry_q;
    end

    // Head and look-ahead fields
    assign head_valid = count != 3'd0;
    assign next_valid = count > 3'd1;

    assign head_rows = entries[LANES*8-1:0];
    assign head_lanes = entries[LANES*8 +: LANES];
    assign head_offset = entries[LANES*9 +: 5];
    assign head_last = entries[LANES*9 + 5];
    assign head_group = entries[LANES*9 + 6];
    assign head_layer_end = entries[LANES*9 + 7];
    assign head_empty = entries[LANES*9 + 8];

    assign next_rows = entries[WIDTH +: LANES*8];
    assign next_lanes = entries[WIDTH + LANES*8 +: LANES];
    assign next_last = entries[WIDTH + LANES*9 + 5];
    assign next_group = entries[WIDTH + LANES*9 + 6];
    assign next_layer_end = entries[WIDTH + LANES*9 + 7];
    assign next_empty = entries[WIDTH + LANES*9 + 8];

endmodule
