// Core datapath from the index port to the writeback port

module sce_core #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    // index port
    input  logic         idx_valid,
    output logic         idx_ready,
    input  logic [79:0]  idx_data,

    // writeback port
    output logic         wb_tvalid,
    input  logic         wb_tready,
    output logic [255:0] wb_tdata,
    output logic         wb_tlast,

    // fill
    input  logic [7:0]   feature_write,
    input  logic [7:0]   feature_write_address,
    input  logic [255:0] feature_write_data,
    input  logic         weight_write,
    input  logic         weight_write_buffer,
    input  logic [10:0]  weight_write_address,
    input  logic [31:0]  weight_write_data,
    input  logic         scale_write,
    input  logic         scale_write_set,
    input  logic [87:0]  scale_write_data,
    input  logic [1:0]   weight_full,
    input  logic [1:0]   scale_full,
    input  logic         feature_loaded,
    output logic         feature_full,
    output logic         active_set,
    output logic         swap,
    output logic [1:0]   scale_busy,

    // events
    output logic         gather_stall,
    output logic         swap_stall,
    output logic         writeback_stall,
    output logic         tile_group_done,
    output logic         layer_done,
    output logic         offset_error
);

    localparam int PAIRS = (LANES + 1) / 2;

    // Index port
    logic port_valid;
    logic [LANES*8-1:0] port_rows;
    logic [LANES-1:0] port_lanes;
    logic [4:0] port_offset;
    logic port_last;
    logic port_group;
    logic port_layer_end;
    logic port_taken;
    logic [2:0] fifo_count_next;

    sce_index_port #(
        .LANES (LANES)
    ) u_index_port (
        .clk             (clk),
        .reset_n         (reset_n),
        .idx_valid       (idx_valid),
        .idx_ready       (idx_ready),
        .idx_data        (idx_data),
        .word_valid      (port_valid),
        .word_rows       (port_rows),
        .word_lanes      (port_lanes),
        .word_offset     (port_offset),
        .word_last       (port_last),
        .word_group      (port_group),
        .word_layer_end  (port_layer_end),
        .word_taken      (port_taken),
        .fifo_count_next (fifo_count_next)
    );

    // Index FIFO
    logic pop;
    logic drop;
    logic head_valid;
    logic [LANES*8-1:0] head_rows;
    logic [LANES-1:0] head_lanes;
    logic [4:0] head_offset;
    logic head_last;
    logic head_group;
    logic head_layer_end;
    logic head_empty;
    logic next_valid;
    logic [LANES*8-1:0] next_rows;
    logic [LANES-1:0] next_lanes;
    logic next_last;
    logic next_group;
    logic next_layer_end;
    logic next_empty;

    sce_index_fifo #(
        .LANES (LANES)
    ) u_index_fifo (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .in_valid       (port_valid),
        .in_rows        (port_rows),
        .in_lanes       (port_lanes),
        .in_offset      (port_offset),
        .in_last        (port_last),
        .in_group       (port_group),
        .in_layer_end   (port_layer_end),
        .in_taken       (port_taken),
        .count_next     (fifo_count_next),
        .offset_error   (offset_error),
        .pop            (pop),
        .drop           (drop),
        .head_valid     (head_valid),
        .head_rows      (head_rows),
        .head_lanes     (head_lanes),
        .head_offset    (head_offset),
        .head_last      (head_last),
        .head_group     (head_group),
        .head_layer_end (head_layer_end),
        .head_empty     (head_empty),
        .next_valid     (next_valid),
        .next_rows      (next_rows),
        .next_lanes     (next_lanes),
        .next_last      (next_last),
        .next_group     (next_group),
        .next_layer_end (next_layer_end),
        .next_empty     (next_empty)
    );

    // Sequencer
    logic [LANES-1:0] fetch_request;
    logic [LANES*3-1:0] fetch_bank;
    logic [LANES*8-1:0] fetch_address;
    logic [LANES-1:0] fetch_grant;
    logic [LANES-1:0] lane_space;
    logic [LANES-1:0] lane_ready;
    logic [LANES-1:0] lane_issue;
    logic shadow_full;
    logic weight_read;
    logic weight_read_buffer;
    logic [10:0] weight_read_address;
    logic [2:0] select_byte;
    logic [LANES-1:0] select_lanes;
    logic [LANES-1:0] retire_lanes;
    logic accumulate;
    logic accumulate_first;
    logic [LANES-1:0] accumulate_lanes;
    logic close;
    logic close_set;
    logic close_layer_end;
    logic [1:0] close_busy;

    sce_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                 (clk),
        .reset_n             (reset_n),
        .head_valid          (head_valid),
        .head_rows           (head_rows),
        .head_lanes          (head_lanes),
        .head_offset         (head_offset),
        .head_last           (head_last),
        .head_group          (head_group),
        .head_layer_end      (head_layer_end),
        .head_empty          (head_empty),
        .next_valid          (next_valid),
        .next_rows           (next_rows),
        .next_lanes          (next_lanes),
        .next_last           (next_last),
        .next_group          (next_group),
        .next_layer_end      (next_layer_end),
        .next_empty          (next_empty),
        .pop                 (pop),
        .drop                (drop),
        .fetch_request       (fetch_request),
        .fetch_bank          (fetch_bank),
        .fetch_address       (fetch_address),
        .fetch_grant         (fetch_grant),
        .lane_space          (lane_space),
        .lane_ready          (lane_ready),
        .lane_issue          (lane_issue),
        .weight_full         (weight_full),
        .scale_full          (scale_full),
        .feature_loaded      (feature_loaded),
        .feature_full        (feature_full),
        .active_set          (active_set),
        .swap                (swap),
        .shadow_full         (shadow_full),
        .weight_read         (weight_read),
        .weight_read_buffer  (weight_read_buffer),
        .weight_read_address (weight_read_address),
        .select_byte         (select_byte),
        .select_lanes        (select_lanes),
        .retire_lanes        (retire_lanes),
        .accumulate          (accumulate),
        .accumulate_first    (accumulate_first),
        .accumulate_lanes    (accumulate_lanes),
        .close               (close),
        .close_set           (close_set),
        .close_layer_end     (close_layer_end),
        .close_busy          (close_busy),
        .gather_stall        (gather_stall),
        .swap_stall          (swap_stall)
    );

    // Bank arbiter
    logic [7:0] bank_read;
    logic [23:0] bank_lane;
    logic [63:0] bank_address;

    sce_bank_arbiter #(
        .LANES (LANES)
    ) u_bank_arbiter (
        .clk             (clk),
        .reset_n         (reset_n),
        .request         (fetch_request),
        .request_bank    (fetch_bank),
        .request_address (fetch_address),
        .fill_write      (feature_write),
        .grant           (fetch_grant),
        .bank_read       (bank_read),
        .bank_lane       (bank_lane),
        .bank_address    (bank_address)
    );

    // Feature banks
    logic [7:0] tag_valid;
    logic [23:0] tag_lane;
    logic [511:0] bank_data;

    for (genvar k = 0; k < 8; k++) begin : g_bank
        sce_feature_bank u_bank (
            .clk          (clk),
            .reset_n      (reset_n),
            .scan_en      (scan_en),
            .fill_write   (feature_write[k]),
            .fill_address (feature_write_address),
            .fill_data    (feature_write_data[64*(k%4) +: 64]),
            .read         (bank_read[k]),
            .read_address (bank_address[8*k +: 8]),
            .read_lane    (bank_lane[3*k +: 3]),
            .tag_valid    (tag_valid[k]),
            .tag_lane     (tag_lane[3*k +: 3]),
            .read_data    (bank_data[64*k +: 64])
        );
    end

    // Gather crossbar
    logic [LANES-1:0] land;
    logic [LANES*64-1:0] land_data;

    sce_gather_xbar #(
        .LANES (LANES)
    ) u_gather_xbar (
        .clk       (clk),
        .reset_n   (reset_n),
        .tag_valid (tag_valid),
        .tag_lane  (tag_lane),
        .bank_data (bank_data),
        .land      (land),
        .land_data (land_data)
    );

    // Weight buffers
    logic [PAIRS*32-1:0] broadcast;

    sce_weight_buffer #(
        .LANES (LANES)
    ) u_weight_buffer (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .read         (weight_read),
        .read_buffer  (weight_read_buffer),
        .read_address (weight_read_address),
        .fill_write   (weight_write),
        .fill_buffer  (weight_write_buffer),
        .fill_address (weight_write_address),
        .fill_data    (weight_write_data),
        .broadcast    (broadcast)
    );

    // Lanes
    logic [LANES*128-1:0] shadow;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic [63:0] feature_word;
        logic retire;

        sce_lane_buffer u_lane_buffer (
            .clk       (clk),
            .reset_n   (reset_n),
            .scan_en   (scan_en),
            .allocate  (fetch_grant[i]),
            .land      (land[i]),
            .land_data (land_data[64*i +: 64]),
            .issue     (lane_issue[i]),
            .retire    (retire),
            .space     (lane_space[i]),
            .ready     (lane_ready[i]),
            .word      (feature_word)
        );

        sce_mac_lane u_mac_lane (
            .clk              (clk),
            .reset_n          (reset_n),
            .scan_en          (scan_en),
            .feature_word     (feature_word),
            .select_byte      (select_byte),
            .select           (select_lanes[i]),
            .select_retire    (retire_lanes[i]),
            .retire           (retire),
            .weight           (broadcast[32*(i/2) +: 32]),
            .accumulate       (accumulate),
            .accumulate_first (accumulate_first),
            .accumulate_lane  (accumulate_lanes[i]),
            .close            (close),
            .shadow           (shadow[128*i +: 128])
        );
    end

    // Requantize
    logic beat_free;
    logic result_valid;
    logic [2:0] result_lane;
    logic [31:0] result_data;
    logic result_last;
    logic result_layer_end;

    sce_requant #(
        .LANES (LANES)
    ) u_requant (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .scale_write           (scale_write),
        .scale_write_set       (scale_write_set),
        .scale_write_data      (scale_write_data),
        .shadow_load           (close),
        .shadow_load_set       (close_set),
        .shadow_load_layer_end (close_layer_end),
        .shadow                (shadow),
        .close_busy            (close_busy),
        .beat_free             (beat_free),
        .shadow_full           (shadow_full),
        .scale_busy            (scale_busy),
        .result_valid          (result_valid),
        .result_lane           (result_lane),
        .result_data           (result_data),
        .result_last           (result_last),
        .result_layer_end      (result_layer_end)
    );

    // Writeback
    sce_writeback #(
        .LANES (LANES)
    ) u_writeback (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .result_valid     (result_valid),
        .result_lane      (result_lane),
        .result_data      (result_data),
        .result_last      (result_last),
        .result_layer_end (result_layer_end),
        .beat_free        (beat_free),
        .wb_tvalid        (wb_tvalid),
        .wb_tready        (wb_tready),
        .wb_tdata         (wb_tdata),
        .wb_tlast         (wb_tlast),
        .tile_group_done  (tile_group_done),
        .layer_done       (layer_done),
        .writeback_stall  (writeback_stall)
    );

endmodule
