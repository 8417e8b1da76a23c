// Scan shift bench of the sce netlist, writing each chain's input and output bit per shift to a trace,
// and at the last shifts every scan flop's output
`timescale 1ns/1ps
module scan_shift_tb;

    parameter integer SHIFTS = 1000;
    parameter integer ALTERNATING = 64;
    // falling edges at the end that also record every scan flop's output
    parameter integer SNAPSHOTS = 16;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    wire idx_ready, fill_tready, wb_tvalid, wb_tlast, ring_out_frame;
    wire [255:0] wb_tdata;
    wire [7:0] ring_out_data;

    sce dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .idx_valid      (1'b0),
        .idx_ready      (idx_ready),
        .idx_data       (80'd0),
        .fill_tvalid    (1'b0),
        .fill_tready    (fill_tready),
        .fill_tdata     (256'd0),
        .fill_tlast     (1'b0),
        .wb_tvalid      (wb_tvalid),
        .wb_tready      (1'b0),
        .wb_tdata       (wb_tdata),
        .wb_tlast       (wb_tlast),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // shift clocks, 10 ns, ring clock 3 ns behind
    always #5 clk = ~clk;
    initial begin
        #3;
        forever #5 ring_clk = ~ring_clk;
    end

    integer trace;
    reg [8*256-1:0] trace_name;
    integer core_shift = 0;
    integer ring_shift = 0;
    integer core_seed = 1;
    integer ring_seed = 2;
    integer chain;
    reg [15:0] next_in;
    reg [31:0] noise;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name)) begin
            $display("ERROR: no +trace=FILE");
            $finish;
        end
        trace = $fopen(trace_name, "w");
    end

    // Each falling edge records the output left by the last rising edge and the input for the next,
    // alternating bits first and random ones after.
    // flop_snapshot_core and flop_snapshot_ring, written from the chain order file
    `include "scan_flops.vh"

    always @(negedge clk) begin
        if (core_shift < SHIFTS) begin
            if (core_shift >= SHIFTS - SNAPSHOTS)
                flop_snapshot_core(core_shift);
            for (chain = 0; chain < 15; chain = chain + 1) begin
                noise = $random(core_seed);
                next_in[chain] = core_shift < ALTERNATING ? (core_shift + chain) % 2 : noise[16];
                $fwrite(trace, "%0d %0d %b %b\n", chain, core_shift, next_in[chain], scan_out[chain]);
            end
            scan_in[14:0] = next_in[14:0];
            core_shift = core_shift + 1;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_shift < SHIFTS) begin
            if (ring_shift >= SHIFTS - SNAPSHOTS)
                flop_snapshot_ring(ring_shift);
            noise = $random(ring_seed);
            next_in[15] = ring_shift < ALTERNATING ? (ring_shift + 15) % 2 : noise[16];
            $fwrite(trace, "15 %0d %b %b\n", ring_shift, next_in[15], scan_out[15]);
            scan_in[15] = next_in[15];
            ring_shift = ring_shift + 1;
        end
    end

    initial begin
        wait (core_shift == SHIFTS && ring_shift == SHIFTS);
        #1;
        $fclose(trace);
        $display("shifts done: %0d", SHIFTS);
        $finish;
    end

endmodule
