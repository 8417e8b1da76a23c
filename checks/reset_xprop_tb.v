// Four-state reset bench of the sce netlist: every flop and SRAM word starts unknown
`timescale 1ns/1ps
module reset_xprop_tb;

    localparam real CORE_HALF = 0.469;
    localparam real RING_HALF = 2.5;
    // edges of each clock that the resets are held over, and that settling takes after release
    localparam integer HOLD_EDGES = 4;
    localparam integer SETTLE_EDGES = 4;
    localparam integer RUN_RING_CYCLES = 20;
    localparam integer CONTROLS = 5;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg data_unknown = 1'b0;
    wire idx_ready, fill_tready, wb_tvalid, wb_tlast, ring_out_frame;
    wire [255:0] wb_tdata;
    wire [7:0] ring_out_data;
    wire [15:0] scan_out;

    // Inputs are idle and wb_tready low, so an output flop that lost its reset keeps its unknown value.
    // Data inputs are zero, or unknown with +data_unknown.
    wire [79:0] idx_data = data_unknown ? 80'bx : 80'd0;
    wire [255:0] fill_tdata = data_unknown ? 256'bx : 256'd0;
    wire fill_tlast = data_unknown ? 1'bx : 1'b0;
    wire [7:0] ring_in_data = data_unknown ? 8'bx : 8'd0;

    sce dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .idx_valid      (1'b0),
        .idx_ready      (idx_ready),
        .idx_data       (idx_data),
        .fill_tvalid    (1'b0),
        .fill_tready    (fill_tready),
        .fill_tdata     (fill_tdata),
        .fill_tlast     (fill_tlast),
        .wb_tvalid      (wb_tvalid),
        .wb_tready      (1'b0),
        .wb_tdata       (wb_tdata),
        .wb_tlast       (wb_tlast),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    always #(CORE_HALF) clk = ~clk;
    initial begin
        #1.3;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    wire [CONTROLS-1:0] controls = {ring_out_frame, wb_tlast, wb_tvalid, fill_tready, idx_ready};

    integer core_edges = 0;
    integer ring_edges = 0;
    always @(posedge clk) core_edges = core_edges + 1;
    always @(posedge ring_clk) ring_edges = ring_edges + 1;

    // phase: 0 held, 1 released and settling, 2 settled
    integer phase = 0;
    integer samples [0:2];
    integer bad [0:CONTROLS-1][0:2];

    task automatic sample(input [CONTROLS-1:0] mask);
        integer index;
        begin
            samples[phase] = samples[phase] + 1;
            for (index = 0; index < CONTROLS; index = index + 1) begin
                if (mask[index] && (phase == 0 ? controls[index] !== 1'b0 : $isunknown(controls[index]))) begin
                    if (bad[index][phase] == 0)
                        $display("%0s %0s = %b at %0.3f ns", phase == 0 ? "held:" : "settled:",
                                 name_of(index), controls[index], $realtime);
                    bad[index][phase] = bad[index][phase] + 1;
                end
            end
        end
    endtask

    function [8*16-1:0] name_of(input integer index);
        case (index)
            0: name_of = "idx_ready";
            1: name_of = "fill_tready";
            2: name_of = "wb_tvalid";
            3: name_of = "wb_tlast";
            default: name_of = "ring_out_frame";
        endcase
    endfunction

    // Core outputs are read at falling clk edges, the ring output at falling ring_clk edges.
    always @(negedge clk) if (phase != 1) sample(5'b01111);
    always @(negedge ring_clk) if (phase != 1) sample(5'b10000);

    integer release_core;
    integer release_ring;
    integer index;
    integer clean;
    initial begin
        for (index = 0; index < CONTROLS; index = index + 1) begin
            bad[index][0] = 0;
            bad[index][2] = 0;
        end
        samples[0] = 0;
        samples[2] = 0;
        if ($test$plusargs("data_unknown"))
            data_unknown = 1'b1;
        // The handshake outputs fall with the reset pins, before any clock edge.
        #0.1;
        sample(5'b10111);
        wait (core_edges >= HOLD_EDGES && ring_edges >= HOLD_EDGES);
        #0.2;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        phase = 1;
        release_core = core_edges;
        release_ring = ring_edges;
        $display("resets released at %0.3f ns after %0d clk and %0d ring_clk edges", $realtime, core_edges, ring_edges);
        wait (core_edges >= release_core + SETTLE_EDGES && ring_edges >= release_ring + SETTLE_EDGES);
        phase = 2;
        $display("settled at %0.3f ns", $realtime);
        wait (ring_edges >= release_ring + SETTLE_EDGES + RUN_RING_CYCLES);
        #0.2;
        $display("end at %0.3f ns, %0d samples held, %0d samples settled", $realtime, samples[0], samples[2]);
        for (index = 0; index < CONTROLS; index = index + 1)
            $display("control %0s: %0d held samples not low, %0d settled samples unknown, last value %b",
                     name_of(index), bad[index][0], bad[index][2], controls[index]);
        // data outputs, for information
        $display("data wb_tdata: %0d of 256 bits unknown", $countbits(wb_tdata, 1'bx, 1'bz));
        $display("data ring_out_data: %0d of 8 bits unknown", $countbits(ring_out_data, 1'bx, 1'bz));
        $display("data scan_out: %0d of 16 bits unknown", $countbits(scan_out, 1'bx, 1'bz));
        clean = 0;
        for (index = 0; index < CONTROLS; index = index + 1) clean = clean + (bad[index][0] == 0 && bad[index][2] == 0);
        $display("FIGURE reset_controls_passed %0d/%0d", clean, CONTROLS);
        $finish;
    end

endmodule
