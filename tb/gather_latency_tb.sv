`timescale 1ns / 1ps

// Clock edges from an index word's transfer to its first bank word in a lane buffer
module gather_latency_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic idx_valid = 1'b0;
  wire idx_ready;
  logic [79:0] idx_data = '0;
  logic fill_tvalid = 1'b0;
  wire fill_tready;
  logic [255:0] fill_tdata = '0;
  logic fill_tlast = 1'b0;
  wire wb_tvalid;
  wire [255:0] wb_tdata;
  wire wb_tlast;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [15:0] scan_out;

  sce dut (
    .clk(clk),
    .rst_n(rst_n),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .fill_tdata(fill_tdata),
    .fill_tlast(fill_tlast),
    .wb_tvalid(wb_tvalid),
    .wb_tready(1'b1),
    .wb_tdata(wb_tdata),
    .wb_tlast(wb_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Lane 0 buffer write, the only lane with a neighbour
  wire lane_write = dut.u_core.g_lane[0].u_lane_buffer.land;

  always #0.469 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  integer cycle = 0;
  integer transfer_cycle = -1;
  integer write_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (idx_valid && idx_ready && transfer_cycle < 0)
      transfer_cycle <= cycle;
    if (lane_write === 1'b1 && transfer_cycle >= 0 && write_cycle < 0)
      write_cycle <= cycle;
  end

  task send_fill(input [255:0] data, input last);
    begin
      @(posedge clk);
      fill_tvalid <= 1'b1;
      fill_tdata <= data;
      fill_tlast <= last;
      @(posedge clk);
      while (!fill_tready)
        @(posedge clk);
      fill_tvalid <= 1'b0;
    end
  endtask

  integer k;

  initial begin
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Empty weight and scale packets fill the idle buffer and set; features of voxels 0 to 3 end the feature set
    send_fill({192'd0, 32'd0, 16'd0, 14'd0, 2'd1}, 1'b1);
    send_fill({192'd0, 32'd0, 16'd0, 14'd0, 2'd2}, 1'b1);
    send_fill({192'd0, 32'd8, 16'd0, 13'd0, 1'b1, 2'd0}, 1'b0);
    for (k = 0; k < 8; k = k + 1)
      send_fill({4{64'h0102_0304_0506_0708 + 64'(k)}}, k == 7);
    repeat (50) @(posedge clk);

    // One index word into an empty FIFO, lane 0 on voxel 3 in bank 3
    @(posedge clk);
    idx_valid <= 1'b1;
    idx_data <= {1'b1, 1'b1, 1'b1, 5'd0, 8'h01, 56'd0, 8'd3};
    @(posedge clk);
    while (!idx_ready)
      @(posedge clk);
    idx_valid <= 1'b0;
    repeat (100) @(posedge clk);
    if (write_cycle < 0)
      $display("gather latency not measured: no lane buffer write");
    else
      $display("gather_latency_cycles %0d", write_cycle - transfer_cycle);
    $finish;
  end

  initial begin
    #20000;
    $display("gather latency not measured: time-out");
    $finish;
  end

endmodule
