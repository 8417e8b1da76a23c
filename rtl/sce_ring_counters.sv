// Core-domain status bits and stall counters of the register ring node
//
// Event pulses from the core are registered, then counted while count_enable
// is set and collected into sticky status bits. CONTROL arrives from the ring
// domain as count_enable and a one-shot clear. An event in the cycle of a
// clear is kept, so the counters restart from that event.
module sce_ring_counters (
    input  logic         clk,
    input  logic         reset_n,

    input  logic         gather_stall,
    input  logic         swap_stall,
    input  logic         writeback_stall,
    input  logic         tile_group_done,
    input  logic         layer_done,
    input  logic         offset_error,
    input  logic         fill_error,

    input  logic         control_valid,
    input  logic [1:0]   control_data,

    output logic [130:0] snapshot,
    output logic         snapshot_ready
);

    // Event registers
    logic [3:0] count_event_q;
    logic [2:0] status_event_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_event_q <= '0;
            status_event_q <= '0;
        end else begin
            count_event_q <= {tile_group_done, writeback_stall, swap_stall, gather_stall};
            status_event_q <= {fill_error, offset_error, layer_done};
        end
    end

    // CONTROL copy
    logic count_enable_q;
    logic clear_q;

    // count_enable starts at the CONTROL reset value and follows the ring
    // node's CONTROL once that is sent again after the reset.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_enable_q <= 1'b1;
            clear_q <= 1'b0;
        end else begin
            clear_q <= control_valid & control_data[1];
            if (control_valid) begin
                count_enable_q <= control_data[0];
            end
        end
    end

    // Counters and sticky bits
    // Each counter is two halves with a registered carry to keep the adder
    // short. A snapshot is taken only when no carry is pending.
    logic [15:0] low_q [4];
    logic [15:0] high_q [4];
    logic [3:0]  carry_q;
    logic [2:0]  status_q;
    logic [3:0]  increment;

    assign increment = {4{count_enable_q}} & count_event_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int i = 0; i < 4; i++) begin
                low_q[i] <= '0;
                high_q[i] <= '0;
            end
            carry_q <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                low_q[i] <= (clear_q ? 16'd0 : low_q[i]) + {15'd0, increment[i]};
                carry_q[i] <= ~clear_q & increment[i] & (low_q[i] == 16'hffff);
                high_q[i] <= clear_q ? 16'd0 : high_q[i] + {15'd0, carry_q[i]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            status_q <= '0;
        end else begin
            status_q <= (clear_q ? 3'd0 : status_q) | status_event_q;
        end
    end

    assign snapshot = {status_q, high_q[3], low_q[3], high_q[2], low_q[2], high_q[1], low_q[1], high_q[0], low_q[0]};
    assign snapshot_ready = carry_q == '0;

endmodule
