// Sparse convolution engine

module sce #(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         rst_n,

    // neighbour index, north
    input  logic         idx_valid,
    output logic         idx_ready,
    input  logic [79:0]  idx_data,

    // fill, west
    input  logic         fill_tvalid,
    output logic         fill_tready,
    input  logic [255:0] fill_tdata,
    input  logic         fill_tlast,

    // writeback, east
    output logic         wb_tvalid,
    input  logic         wb_tready,
    output logic [255:0] wb_tdata,
    output logic         wb_tlast,

    // register ring, south
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_frame,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_frame,

    // scan, south
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Resets
    logic reset_n;
    logic ring_reset_n;

    sce_reset_sync u_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (reset_n)
    );

    sce_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .reset_n_in  (ring_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (ring_reset_n)
    );

    // Fill
    logic [7:0] feature_write;
    logic [7:0] feature_write_address;
    logic [255:0] feature_write_data;
    logic weight_write;
    logic weight_write_buffer;
    logic [10:0] weight_write_address;
    logic [31:0] weight_write_data;
    logic scale_write;
    logic scale_write_set;
    logic [87:0] scale_write_data;
    logic active_set;
    logic swap;
    logic [1:0] scale_busy;
    logic feature_full;
    logic feature_loaded;
    logic [1:0] weight_full;
    logic [1:0] scale_full;
    logic fill_error;

    sce_fill #(
        .LANES (LANES)
    ) u_fill (
        .clk                   (clk),
        .reset_n               (reset_n),
        .fill_tvalid           (fill_tvalid),
        .fill_tready           (fill_tready),
        .fill_tdata            (fill_tdata),
        .fill_tlast            (fill_tlast),
        .feature_write         (feature_write),
        .feature_write_address (feature_write_address),
        .feature_write_data    (feature_write_data),
        .weight_write          (weight_write),
        .weight_write_buffer   (weight_write_buffer),
        .weight_write_address  (weight_write_address),
        .weight_write_data     (weight_write_data),
        .scale_write           (scale_write),
        .scale_write_set       (scale_write_set),
        .scale_write_data      (scale_write_data),
        .active_set            (active_set),
        .swap                  (swap),
        .scale_busy            (scale_busy),
        .feature_full          (feature_full),
        .feature_loaded        (feature_loaded),
        .weight_full           (weight_full),
        .scale_full            (scale_full),
        .fill_error            (fill_error),
        .fill_beat             ()
    );

    // Core
    logic gather_stall;
    logic swap_stall;
    logic writeback_stall;
    logic tile_group_done;
    logic layer_done;
    logic offset_error;

    sce_core #(
        .LANES (LANES)
    ) u_core (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .idx_valid             (idx_valid),
        .idx_ready             (idx_ready),
        .idx_data              (idx_data),
        .wb_tvalid             (wb_tvalid),
        .wb_tready             (wb_tready),
        .wb_tdata              (wb_tdata),
        .wb_tlast              (wb_tlast),
        .feature_write         (feature_write),
        .feature_write_address (feature_write_address),
        .feature_write_data    (feature_write_data),
        .weight_write          (weight_write),
        .weight_write_buffer   (weight_write_buffer),
        .weight_write_address  (weight_write_address),
        .weight_write_data     (weight_write_data),
        .scale_write           (scale_write),
        .scale_write_set       (scale_write_set),
        .scale_write_data      (scale_write_data),
        .weight_full           (weight_full),
        .scale_full            (scale_full),
        .feature_loaded        (feature_loaded),
        .feature_full          (feature_full),
        .active_set            (active_set),
        .swap                  (swap),
        .scale_busy            (scale_busy),
        .gather_stall          (gather_stall),
        .swap_stall            (swap_stall),
        .writeback_stall       (writeback_stall),
        .tile_group_done       (tile_group_done),
        .layer_done            (layer_done),
        .offset_error          (offset_error)
    );

    // Register ring node
    sce_ring_node #(
        .LANES (LANES)
    ) u_ring_node (
        .ring_clk        (ring_clk),
        .ring_reset_n    (ring_reset_n),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .clk             (clk),
        .reset_n         (reset_n),
        .gather_stall    (gather_stall),
        .swap_stall      (swap_stall),
        .writeback_stall (writeback_stall),
        .tile_group_done (tile_group_done),
        .layer_done      (layer_done),
        .offset_error    (offset_error),
        .fill_error      (fill_error)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 16'd0;

endmodule
