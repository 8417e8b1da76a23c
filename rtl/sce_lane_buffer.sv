// Lane buffer of three bank words. A slot is allocated at the grant, filled
// when the word lands, checked by the issue pointer and freed when the last
// step of its word has passed byte select. Words land in grant order because
// every bank has the same latency.

module sce_lane_buffer (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        allocate,
    input  logic        land,
    input  logic [63:0] land_data,
    input  logic        issue,
    input  logic        retire,
    output logic        space,
    output logic        ready,
    output logic [63:0] word
);

    localparam int SLOTS = 3;

    logic [1:0] count;
    logic [1:0] land_pointer;
    logic [1:0] issue_pointer;
    logic [1:0] retire_pointer;
    logic [SLOTS-1:0] present;
    logic [SLOTS*64-1:0] slots;

    function automatic logic [1:0] advance(input logic [1:0] pointer);
        return (pointer == 2'(SLOTS - 1)) ? 2'd0 : pointer + 2'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count <= 2'd0;
            land_pointer <= 2'd0;
            issue_pointer <= 2'd0;
            retire_pointer <= 2'd0;
            present <= '0;
        end else begin
            count <= count + {1'b0, allocate} - {1'b0, retire};

            if (land) begin
                land_pointer <= advance(land_pointer);
            end

            if (issue) begin
                issue_pointer <= advance(issue_pointer);
            end

            if (retire) begin
                retire_pointer <= advance(retire_pointer);
            end

            for (int k = 0; k < SLOTS; k++) begin
                if (land && land_pointer == 2'(k)) begin
                    present[k] <= 1'b1;
                end else if (retire && retire_pointer == 2'(k)) begin
                    present[k] <= 1'b0;
                end
            end
        end
    end

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        logic gated_clk;
        logic [63:0] slot_q;

        sce_clock_gate u_gate (
            .clk       (clk),
            .enable    (land & (land_pointer == 2'(k))),
            .reset_n   (reset_n),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            slot_q <= land_data;
        end

        assign slots[64*k +: 64] = slot_q;
    end

    assign space = count != 2'(SLOTS);
    assign ready = present[issue_pointer];
    assign word = slots[64*retire_pointer +: 64];

endmodule
