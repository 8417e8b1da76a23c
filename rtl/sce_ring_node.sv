// Register ring node
//
// Every byte passes an input and an output register, two ring_clk cycles. A
// frame addressed to this node by its hop count is marked answered, a read
// puts the register value into bytes 2 to 5, and a CONTROL write takes effect
// after byte 5. Status and counters live in the core domain and reach the
// ring domain as snapshots through one handshake, CONTROL goes the other way
// through a second one and is sent again after either reset.
module sce_ring_node #(
    parameter int LANES = 8
) (
    input  logic       ring_clk,
    input  logic       ring_reset_n,
    input  logic [7:0] ring_in_data,
    input  logic       ring_in_frame,
    output logic [7:0] ring_out_data,
    output logic       ring_out_frame,

    input  logic       clk,
    input  logic       reset_n,
    input  logic       gather_stall,
    input  logic       swap_stall,
    input  logic       writeback_stall,
    input  logic       tile_group_done,
    input  logic       layer_done,
    input  logic       offset_error,
    input  logic       fill_error
);

    localparam logic [31:0] IDENTITY = 32'h5ce0_0000 + LANES;

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS = 7'h02;
    localparam logic [6:0] ADDRESS_GATHER_STALLS = 7'h03;
    localparam logic [6:0] ADDRESS_SWAP_STALLS = 7'h04;
    localparam logic [6:0] ADDRESS_WRITEBACK_STALLS = 7'h05;
    localparam logic [6:0] ADDRESS_TILE_GROUPS = 7'h06;

    // Core domain
    logic [130:0] core_snapshot;
    logic         core_snapshot_ready;
    logic         control_valid;
    logic [1:0]   control_data;

    sce_ring_counters counters (
        .clk             (clk),
        .reset_n         (reset_n),
        .gather_stall    (gather_stall),
        .swap_stall      (swap_stall),
        .writeback_stall (writeback_stall),
        .tile_group_done (tile_group_done),
        .layer_done      (layer_done),
        .offset_error    (offset_error),
        .fill_error      (fill_error),
        .control_valid   (control_valid),
        .control_data    (control_data),
        .snapshot        (core_snapshot),
        .snapshot_ready  (core_snapshot_ready)
    );

    // Crossings
    logic         snapshot_busy;
    logic         snapshot_valid;
    logic [130:0] snapshot;
    logic         control_send;
    logic         control_busy;
    logic         count_enable_q;
    logic         clear_request_q;
    logic         core_reset_n_seen;

    // A new snapshot is sent as soon as the previous one has landed
    sce_cdc_handshake #(
        .WIDTH (131)
    ) snapshot_handshake (
        .source_clk          (clk),
        .source_reset_n      (reset_n),
        .source_send         (core_snapshot_ready),
        .source_data         (core_snapshot),
        .source_busy         (snapshot_busy),
        .destination_clk     (ring_clk),
        .destination_reset_n (ring_reset_n),
        .destination_valid   (snapshot_valid),
        .destination_data    (snapshot)
    );

    sce_cdc_handshake #(
        .WIDTH (2)
    ) control_handshake (
        .source_clk          (ring_clk),
        .source_reset_n      (ring_reset_n),
        .source_send         (control_send),
        .source_data         ({clear_request_q, count_enable_q}),
        .source_busy         (control_busy),
        .destination_clk     (clk),
        .destination_reset_n (reset_n),
        .destination_valid   (control_valid),
        .destination_data    (control_data)
    );

    sce_sync core_reset_sync (
        .clk (ring_clk),
        .d   (reset_n),
        .q   (core_reset_n_seen)
    );

    // Input register
    logic [7:0] in_data_q;
    logic       in_frame_q;
    logic       in_live_q;
    logic [2:0] position_q;

    // After a ring reset the input counts as inside a frame, so the rest of
    // a frame that began during the reset is dropped up to the next gap.
    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            in_data_q <= '0;
            in_frame_q <= 1'b1;
            in_live_q <= 1'b0;
            position_q <= 3'd6;
        end else begin
            in_data_q <= ring_in_data;
            in_frame_q <= ring_in_frame;
            in_live_q <= ring_in_frame & (~in_frame_q | in_live_q);
            if (!in_frame_q) begin
                position_q <= 3'd0;
            end else if (position_q != 3'd6) begin
                position_q <= position_q + 3'd1;
            end
        end
    end

    // Frame decode
    logic own_q;
    logic write_q;
    logic control_address_q;
    logic [1:0] write_data_q;
    logic [31:0] read_value_q;
    logic [31:0] read_value;
    logic first_byte;
    logic own_byte;
    logic control_write;

    // Byte fields and snapshot words
    logic        in_flag;
    logic [6:0]  in_field;
    logic [2:0]  status_bits;
    logic [31:0] gather_stalls;
    logic [31:0] swap_stalls;
    logic [31:0] writeback_stalls;
    logic [31:0] tile_groups;
    logic [7:0]  read_byte;

    assign in_flag = in_data_q[7];
    assign in_field = in_data_q[6:0];
    assign status_bits = snapshot[130:128];
    assign tile_groups = snapshot[127:96];
    assign writeback_stalls = snapshot[95:64];
    assign swap_stalls = snapshot[63:32];
    assign gather_stalls = snapshot[31:0];
    assign read_byte = read_value_q[7:0];

    assign first_byte = in_live_q & (position_q == 3'd0);
    assign own_byte = in_live_q & own_q;
    assign control_write = own_byte & (position_q == 3'd5) & write_q & control_address_q;

    always_comb begin
        case (in_field)
            ADDRESS_ID: read_value = IDENTITY;
            ADDRESS_CONTROL: read_value = {31'd0, count_enable_q};
            ADDRESS_STATUS: read_value = {28'd0, ~core_reset_n_seen, status_bits};
            ADDRESS_GATHER_STALLS: read_value = gather_stalls;
            ADDRESS_SWAP_STALLS: read_value = swap_stalls;
            ADDRESS_WRITEBACK_STALLS: read_value = writeback_stalls;
            ADDRESS_TILE_GROUPS: read_value = tile_groups;
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            own_q <= 1'b0;
            write_q <= 1'b0;
            control_address_q <= 1'b0;
            write_data_q <= '0;
            read_value_q <= '0;
        end else begin
            if (first_byte) begin
                own_q <= ~in_flag & (in_field == 7'd0);
            end
            if (own_byte && position_q == 3'd1) begin
                write_q <= in_flag;
                control_address_q <= in_field == ADDRESS_CONTROL;
                read_value_q <= read_value;
            end
            if (own_byte && position_q >= 3'd2 && position_q <= 3'd4) begin
                read_value_q <= {8'd0, read_value_q[31:8]};
            end
            if (own_byte && position_q == 3'd2) begin
                write_data_q <= in_data_q[1:0];
            end
        end
    end

    // Output register
    logic [7:0] out_data_q;
    logic       out_frame_q;
    logic [7:0] out_data;

    always_comb begin
        out_data = in_data_q;
        if (first_byte && !in_flag) begin
            if (in_field == 7'd0) begin
                out_data = 8'h80;
            end else begin
                out_data = {1'b0, in_field - 7'd1};
            end
        end else if (own_byte && !write_q && position_q >= 3'd2 && position_q <= 3'd5) begin
            out_data = read_byte;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            out_data_q <= '0;
            out_frame_q <= 1'b0;
        end else begin
            out_data_q <= out_data;
            out_frame_q <= in_live_q;
        end
    end

    assign ring_out_data = out_data_q;
    assign ring_out_frame = out_frame_q & ring_reset_n;

    // CONTROL and its transfer to the core
    logic control_pending_q;
    logic core_reset_n_previous_q;
    logic control_taken;

    assign control_send = control_pending_q & core_reset_n_seen;
    assign control_taken = control_send & ~control_busy;

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            count_enable_q <= 1'b1;
            clear_request_q <= 1'b0;
            control_pending_q <= 1'b1;
            core_reset_n_previous_q <= 1'b0;
        end else begin
            core_reset_n_previous_q <= core_reset_n_seen;
            if (control_write) begin
                count_enable_q <= write_data_q[0];
            end
            clear_request_q <= (clear_request_q & ~control_taken) | (control_write & write_data_q[1]);
            control_pending_q <= (control_pending_q & ~control_taken) | control_write | (core_reset_n_seen & ~core_reset_n_previous_q);
        end
    end

    // Snapshots arrive continuously and are read as they land
    logic unused_snapshot_valid;
    logic unused_snapshot_busy;

    assign unused_snapshot_valid = snapshot_valid;
    assign unused_snapshot_busy = snapshot_busy;

endmodule
