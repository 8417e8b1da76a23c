`timescale 1ns / 1ps

// Self-checking top-level testbench of sce, on the reference model's cases
module sce_tb;

  localparam int FILL_DEPTH = 4096;
  localparam int INDEX_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 256;
  localparam int CASE_DEPTH = 40;
  localparam int PACKET_DEPTH = 64;
  localparam int LANES = 6;
  localparam logic [31:0] IDENTITY = 32'h5CE0_0000 + LANES;
  localparam real RING_PERIOD = 5.0;
  localparam int SETTLE = 68;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_GATHER_STALLS = 7'h03;
  localparam logic [6:0] ADDRESS_SWAP_STALLS = 7'h04;
  localparam logic [6:0] ADDRESS_WRITEBACK_STALLS = 7'h05;
  localparam logic [6:0] ADDRESS_TILE_GROUPS = 7'h06;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  localparam int NODE_PASS = 0;
  localparam int NODE_FORWARD = 1;
  localparam int NODE_OWN = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic idx_valid = 1'b0;
  wire idx_ready;
  logic [79:0] idx_data = '0;
  logic fill_tvalid = 1'b0;
  wire fill_tready;
  logic [255:0] fill_tdata = '0;
  logic fill_tlast = 1'b0;
  wire wb_tvalid;
  logic wb_tready = 1'b0;
  wire [255:0] wb_tdata;
  wire wb_tlast;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .wb_tready(wb_tready),
    .wb_tdata(wb_tdata),
    .wb_tlast(wb_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Options
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 0.938;

  // Random numbers for the streams and for the test steps
  logic [31:0] stream_random = 32'h1234_5678;
  logic [31:0] test_random = 32'h8765_4321;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int stream_below(input int limit);
    stream_random = xorshift(stream_random);
    return int'(stream_random[30:0] % limit);
  endfunction

  function automatic int test_below(input int limit);
    test_random = xorshift(test_random);
    return int'(test_random[30:0] % limit);
  endfunction

  // Verdict
  longint cycle = 0;
  longint ring_cycle = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (%0.3f ns, clk cycle %0d, ring cycle %0d)", test_name, reason, $realtime, cycle, ring_cycle);
    $finish;
  endtask

  // Case files
  logic [63:0] case_memory [0:CASE_DEPTH];
  logic [319:0] fill_memory [0:FILL_DEPTH];
  logic [143:0] index_memory [0:INDEX_DEPTH];
  logic [287:0] expect_memory [0:EXPECT_DEPTH];
  int segments = 0;

  task automatic read_file_count(input string kind, input int depth, input logic [319:0] first, output int count);
    if ($isunknown(first) || first == '1 || first > depth)
      fail($sformatf("cannot read tests/cases/%s/%s", case_name, kind));
    count = int'(first);
  endtask

  task automatic load_case(input string name);
    case_name = name;
    case_memory[0] = '1;
    $readmemh({"tests/cases/", name, "/case.hex"}, case_memory);
    if ($isunknown(case_memory[0]) || case_memory[0] == '1 || case_memory[0] > CASE_DEPTH)
      fail($sformatf("cannot read tests/cases/%s/case.hex", name));
    segments = int'(case_memory[0]);
  endtask

  // Streams
  int fill_count = 0;
  int index_count = 0;
  int expect_count = 0;
  int fill_next = 0;
  int index_next = 0;
  int wb_got = 0;
  int wb_seen = 0;
  int packets_done = 0;
  int fill_gap = 0;
  int index_gap = 0;
  bit fill_gap_set = 1'b0;
  bit index_gap_set = 1'b0;
  longint fill_shown = 0;
  bit random_gaps = 1'b0;
  int ready_mode = READY_ALWAYS;
  bit wb_block = 1'b0;
  int ready_burst = 0;
  int hold_delay = 0;
  int hold_left = 0;
  int segment_requests = 0;
  int segment_served = 0;
  longint last_progress = 0;
  longint beat_cycle [0:EXPECT_DEPTH];
  longint word_cycle [0:INDEX_DEPTH];
  longint packet_end_cycle [0:PACKET_DEPTH];
  longint prompt_first = 0;
  longint prompt_last = 0;
  int prompt_beats = 0;

  // Tallies of what the core should count
  longint beats_total = 0;
  longint wb_stall_tally = 0;

  // Feature flag as the fill stream has set it, and tile groups closed by the index stream but not written back
  bit feature_flag = 1'b0;
  bit packet_set_end = 1'b0;
  logic [1:0] packet_kind = '0;
  longint closes_total = 0;
  longint closes_ahead_most = 0;

  // Reset tracking
  int core_resets = 0;
  int core_live = 0;
  bit ready_index_seen = 1'b0;
  bit ready_fill_seen = 1'b0;
  bit wb_held = 1'b0;
  logic [255:0] held_data = '0;
  logic held_last = 1'b0;
  int held_resets = 0;

  wire segment_done = segment_requests == segment_served && fill_next == fill_count && index_next == index_count
                      && wb_got == expect_count;

  always @(negedge rst_n) begin
    core_resets = core_resets + 1;
    feature_flag = 1'b0;
    #0.001;
    if (idx_ready !== 1'b0 || fill_tready !== 1'b0 || wb_tvalid !== 1'b0)
      fail("idx_ready, fill_tready or wb_tvalid did not fall with rst_n");
  end

  task automatic core_edge();
    logic fill_transfer;
    logic index_transfer;
    logic wb_transfer;
    logic [319:0] fill_entry;
    logic [143:0] index_entry;
    logic [287:0] expect_entry;
    logic next_ready;

    fill_transfer = fill_tvalid && fill_tready;
    index_transfer = idx_valid && idx_ready;
    wb_transfer = wb_tvalid && wb_tready;

    // Reset
    if (!rst_n) begin
      if (idx_ready !== 1'b0 || fill_tready !== 1'b0 || wb_tvalid !== 1'b0)
        fail("idx_ready, fill_tready or wb_tvalid high during core reset");
      core_live = 0;
      ready_index_seen = 1'b0;
      ready_fill_seen = 1'b0;
    end else begin
      if ($isunknown({idx_ready, fill_tready, wb_tvalid}))
        fail("unknown handshake output");
      if (core_live < 6)
        core_live = core_live + 1;
      ready_index_seen = ready_index_seen || idx_ready;
      ready_fill_seen = ready_fill_seen || fill_tready;
      if (core_live == 5 && !(ready_index_seen && ready_fill_seen))
        fail("idx_ready or fill_tready not up within four clk edges of the core reset's end");
    end

    // Writeback held while not ready
    if (wb_held && rst_n && held_resets == core_resets
        && (wb_tvalid !== 1'b1 || wb_tdata !== held_data || wb_tlast !== held_last))
      fail("writeback beat changed or dropped while wb_tready was low");
    wb_held = rst_n && wb_tvalid && !wb_tready;
    if (!rst_n)
      closes_total = 0;
    if (closes_total > closes_ahead_most)
      closes_ahead_most = closes_total;
    held_data = wb_tdata;
    held_last = wb_tlast;
    held_resets = core_resets;
    if (rst_n && wb_tvalid && !wb_tready)
      wb_stall_tally = wb_stall_tally + 1;

    // New segment
    if (segment_requests != segment_served) begin
      segment_served = segment_requests;
      fill_next = 0;
      index_next = 0;
      wb_got = 0;
      wb_seen = 0;
      packets_done = 0;
      fill_gap_set = 1'b0;
      index_gap_set = 1'b0;
      hold_left = 0;
      hold_delay = 0;
      fill_transfer = 1'b0;
      index_transfer = 1'b0;
      wb_transfer = 1'b0;
      fill_tvalid <= 1'b0;
      idx_valid <= 1'b0;
      last_progress = cycle;
    end

    // Writeback beats
    if (wb_transfer) begin
      if (wb_got >= expect_count)
        fail($sformatf("beat %0d was not expected (%0d in this segment)", wb_got, expect_count));
      expect_entry = expect_memory[wb_got + 1];
      if (wb_tdata !== expect_entry[255:0] || wb_tlast !== expect_entry[256])
        fail($sformatf("segment %0d beat %0d: got %h last %b, want %h last %b", segment_served - 1, wb_got,
                       wb_tdata, wb_tlast, expect_entry[255:0], expect_entry[256]));
      beat_cycle[wb_got] = cycle;
      wb_got = wb_got + 1;
      beats_total = beats_total + 1;
      closes_total = closes_total - 1;
      last_progress = cycle;
    end

    // A hold of wb_tready starts when its beat becomes the next one expected
    if (wb_got >= wb_seen && wb_got < expect_count) begin
      wb_seen = wb_got + 1;
      expect_entry = expect_memory[wb_got + 1];
      if (expect_entry[287:272] != 0) begin
        hold_delay = int'(expect_entry[271:264]);
        hold_left = int'(expect_entry[287:272]);
      end
    end

    // Fill beats taken
    if (fill_transfer) begin
      fill_entry = fill_memory[fill_next + 1];
      if (fill_entry[311:304] != 0 && index_next < int'(fill_entry[311:304]))
        fail($sformatf("fill beat %0d taken before index word %0d, while its buffer, set or feature banks were in use",
                       fill_next, int'(fill_entry[311:304]) - 1));
      if (fill_entry[319:312] != 0 && index_next >= int'(fill_entry[319:312]))
        fail($sformatf("fill header %0d not taken before index word %0d", fill_next, int'(fill_entry[319:312]) - 1));
      if (fill_entry[258]) begin
        if (cycle != fill_shown + 1)
          fail($sformatf("feature beat %0d waited %0d cycles for fill_tready", fill_next, cycle - fill_shown - 1));
        if (prompt_beats == 0)
          prompt_first = cycle;
        prompt_last = cycle;
        prompt_beats = prompt_beats + 1;
      end
      if (fill_entry[257]) begin
        packet_kind = fill_entry[1:0];
        packet_set_end = fill_entry[2];
      end
      if (fill_entry[256] && packet_kind == 2'd0 && packet_set_end)
        feature_flag = 1'b1;
      if (fill_entry[256]) begin
        if (packets_done < PACKET_DEPTH)
          packet_end_cycle[packets_done] = cycle;
        packets_done = packets_done + 1;
      end
      fill_next = fill_next + 1;
      fill_gap_set = 1'b0;
      last_progress = cycle;
    end

    // Index words taken
    if (index_transfer) begin
      index_entry = index_memory[index_next + 1];
      if (index_entry[143:128] != 0 && packets_done >= int'(index_entry[143:128]))
        fail($sformatf("index word %0d not taken before fill packet %0d ended", index_next,
                       int'(index_entry[143:128]) - 1));
      if (idx_data[77] && idx_data[76:72] < 5'd27)
        closes_total = closes_total + 1;
      if (idx_data[77] && idx_data[79] && idx_data[76:72] < 5'd27)
        feature_flag = 1'b0;
      word_cycle[index_next] = cycle;
      index_next = index_next + 1;
      index_gap_set = 1'b0;
      last_progress = cycle;
    end

    // Fill driver
    if (!(fill_tvalid && !fill_transfer)) begin
      fill_entry = fill_memory[fill_next + 1];
      if (fill_next < fill_count && wb_got >= int'(fill_entry[303:288])) begin
        if (!fill_gap_set) begin
          fill_gap = int'(fill_entry[287:272]);
          if (random_gaps && stream_below(6) == 0)
            fill_gap = fill_gap + stream_below(5);
          fill_gap_set = 1'b1;
        end
        if (fill_gap == 0) begin
          fill_tvalid <= 1'b1;
          fill_tdata <= fill_entry[255:0];
          fill_tlast <= fill_entry[256];
          fill_shown = cycle;
        end else begin
          fill_gap = fill_gap - 1;
          fill_tvalid <= 1'b0;
        end
      end else begin
        fill_tvalid <= 1'b0;
      end
    end

    // Index driver
    if (!(idx_valid && !index_transfer)) begin
      index_entry = index_memory[index_next + 1];
      if (index_next < index_count && packets_done >= int'(index_entry[111:96]) && wb_got >= int'(index_entry[127:112])) begin
        if (!index_gap_set) begin
          index_gap = int'(index_entry[95:80]);
          if (random_gaps && stream_below(4) == 0)
            index_gap = index_gap + stream_below(9);
          index_gap_set = 1'b1;
        end
        if (index_gap == 0) begin
          idx_valid <= 1'b1;
          idx_data <= index_entry[79:0];
        end else begin
          index_gap = index_gap - 1;
          idx_valid <= 1'b0;
        end
      end else begin
        idx_valid <= 1'b0;
      end
    end

    // Writeback ready
    if (ready_mode == READY_RANDOM) begin
      if (ready_burst > 0) begin
        ready_burst = ready_burst - 1;
        next_ready = 1'b0;
      end else begin
        next_ready = stream_below(4) != 0;
        if (stream_below(600) == 0)
          ready_burst = 30 + stream_below(250);
      end
    end else begin
      next_ready = 1'b1;
    end
    if (hold_left > 0) begin
      if (hold_delay > 0) begin
        hold_delay = hold_delay - 1;
      end else begin
        hold_left = hold_left - 1;
        next_ready = 1'b0;
      end
    end
    if (wb_block)
      next_ready = 1'b0;
    wb_tready <= next_ready;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (started)
      core_edge();
  end

  // Segment control, called between clk edges
  task automatic load_segment(input int k);
    int count;
    fill_memory[0] = '1;
    index_memory[0] = '1;
    expect_memory[0] = '1;
    $readmemh($sformatf("tests/cases/%s/fill_%0d.hex", case_name, k), fill_memory);
    $readmemh($sformatf("tests/cases/%s/index_%0d.hex", case_name, k), index_memory);
    $readmemh($sformatf("tests/cases/%s/expect_%0d.hex", case_name, k), expect_memory);
    read_file_count($sformatf("fill_%0d.hex", k), FILL_DEPTH, fill_memory[0], count);
    fill_count = count;
    read_file_count($sformatf("index_%0d.hex", k), INDEX_DEPTH, {176'd0, index_memory[0]}, count);
    index_count = count;
    read_file_count($sformatf("expect_%0d.hex", k), EXPECT_DEPTH, {32'd0, expect_memory[0]}, count);
    expect_count = count;
    prompt_beats = 0;
    segment_requests = segment_requests + 1;
  endtask

  task automatic wait_segment(input string what);
    @(negedge clk);
    while (!segment_done) begin
      @(negedge clk);
      if (cycle - last_progress > 40000)
        fail($sformatf("%s stuck: fill %0d/%0d, index %0d/%0d, beats %0d/%0d", what, fill_next, fill_count,
                       index_next, index_count, wb_got, expect_count));
    end
  endtask

  task automatic run_segment(input int k);
    @(negedge clk);
    load_segment(k);
    wait_segment($sformatf("%s segment %0d", case_name, k));
  endtask

  // Traffic built here rather than read from files, since a tile group of empty words always gives a zero beat
  function automatic logic [319:0] fill_entry_of(input logic [63:0] control, input logic [1:0] kind, input int length,
                                                 input bit set_end = 1'b0);
    return {control, 192'd0, 32'(length), 16'd0, 13'd0, set_end, kind};
  endfunction

  // Tile groups of one empty word each, the first with group set; a feature header without data sets the
  // feature flag first when it is clear
  task automatic start_mini_segment(input bit weights_scales, input bit tile_group, input bit idle_full,
                                    input int tile_groups = 1);
    int packets;
    int wait_packets;
    @(negedge clk);
    fill_count = 0;
    index_count = 0;
    expect_count = 0;
    packets = 0;
    if (tile_group && !feature_flag) begin
      fill_memory[1] = fill_entry_of(64'd3, 2'd0, 0, 1'b1);
      fill_count = 1;
      packets = 1;
    end
    wait_packets = packets;
    if (weights_scales) begin
      fill_memory[fill_count + 1] = fill_entry_of(64'd3, 2'd1, 0);
      fill_memory[fill_count + 2] = fill_entry_of(64'd2, 2'd2, 1);
      fill_memory[fill_count + 3] = {64'd1, 128'd0, 32'h0007_0003, 32'h0005_0001, 32'h0000_0002, 32'h0001_0001};
      fill_count = fill_count + 3;
      packets = packets + 2;
      if (!idle_full)
        wait_packets = packets;
    end
    if (tile_group) begin
      index_memory[1] = {16'd0, 16'd0, 16'(wait_packets), wait_packets != 0 ? 16'd16 : 16'd0, 1'b0, 1'b1, 1'b1, 5'd0,
                         8'h00, 64'd0};
      for (int k = 1; k < tile_groups; k++)
        index_memory[k + 1] = {64'd0, 1'b0, 1'b0, 1'b1, 5'd0, 8'h00, 64'd0};
      for (int k = 0; k < tile_groups; k++)
        expect_memory[k + 1] = {32'd0, 256'd0};
      index_count = tile_groups;
      expect_count = tile_groups;
    end
    prompt_beats = 0;
    segment_requests = segment_requests + 1;
  endtask

  task automatic wait_beat_shown();
    int waited;
    waited = 0;
    @(negedge clk);
    while (!(wb_tvalid && rst_n)) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 2000)
        fail("zero beat of an empty tile group never showed");
    end
  endtask

  task automatic zero_tile_group(input bit idle_full, input int hold);
    wb_block = 1'b1;
    start_mini_segment(1'b1, 1'b1, idle_full);
    wait_beat_shown();
    repeat (hold) @(negedge clk);
    wb_block = 1'b0;
    wait_segment("zero tile group");
  endtask

  // Ring driver and monitor
  logic [8:0] ring_queue [$];
  int ring_live = 0;
  bit ring_feed_in_reset = 1'b0;
  bit node_dropping = 1'b0;
  int node_position = 0;
  int node_mode = NODE_PASS;
  bit node_write = 1'b0;
  logic [6:0] node_address = '0;
  logic [31:0] node_data = '0;
  logic [31:0] control_model = 32'd1;
  int control_writes = 0;
  logic [31:0] read_value = '0;
  int read_bytes = 0;
  logic [9:0] ring_pipe [0:1];

  function automatic logic [31:0] known_register(input logic [6:0] address, output bit known);
    known = 1'b1;
    if (address == ADDRESS_ID)
      return IDENTITY;
    if (address == ADDRESS_CONTROL)
      return control_model;
    if (address > ADDRESS_TILE_GROUPS)
      return 32'd0;
    known = 1'b0;
    return 32'd0;
  endfunction

  // Expected ring output two edges later, as {check data, frame, data}. A read byte of a counter is captured, not checked.
  function automatic logic [9:0] node_step(input logic frame, input logic [7:0] data, output bit capture,
                                           output int capture_byte);
    logic [7:0] out;
    bit check;
    bit known;
    logic [31:0] value;
    capture = 1'b0;
    capture_byte = 0;
    check = 1'b1;
    out = data;
    // The node takes its first byte at the third edge after the reset, or the first with the synchronizer
    // bypassed in test mode, and a frame that began before a gap there is dropped up to the next gap
    if (ring_live < (scan_mode ? 1 : 3)) begin
      node_dropping = 1'b1;
      return {1'b0, 1'b0, 8'd0};
    end
    if (!frame) begin
      node_dropping = 1'b0;
      node_position = 0;
      return {1'b1, 1'b0, data};
    end
    if (node_dropping)
      return {1'b0, 1'b0, 8'd0};
    case (node_position)
      0: begin
        if (data[7]) begin
          node_mode = NODE_PASS;
        end else if (data[6:0] != 0) begin
          node_mode = NODE_FORWARD;
          out = {1'b0, data[6:0] - 7'd1};
        end else begin
          node_mode = NODE_OWN;
          out = 8'h80;
        end
      end
      1: begin
        node_write = data[7];
        node_address = data[6:0];
      end
      2, 3, 4, 5: begin
        if (node_mode == NODE_OWN && node_write) begin
          node_data[8 * (node_position - 2) +: 8] = data;
          if (node_position == 5 && node_address == ADDRESS_CONTROL) begin
            control_model = {31'd0, node_data[0]};
            control_writes = control_writes + 1;
          end
        end else if (node_mode == NODE_OWN) begin
          value = known_register(node_address, known);
          capture = 1'b1;
          capture_byte = node_position - 2;
          check = known;
          out = value[8 * (node_position - 2) +: 8];
        end
      end
      default: ;
    endcase
    if (node_position < 6)
      node_position = node_position + 1;
    return {check, 1'b1, out};
  endfunction

  logic [1:0] capture_pipe [0:1];
  logic [1:0] capture_flag = '0;

  always @(negedge ring_rst_n) begin
    #0.001;
    if (ring_out_frame !== 1'b0)
      fail("ring_out_frame did not fall with ring_rst_n");
  end

  task automatic ring_edge();
    logic [9:0] expected;
    bit capture;
    int capture_byte;
    if ((!ring_rst_n && !ring_feed_in_reset) || ring_queue.size() == 0) begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'd0;
    end else begin
      {ring_in_frame, ring_in_data} <= ring_queue.pop_front();
    end

    if (!ring_rst_n) begin
      if (ring_out_frame !== 1'b0)
        fail("ring_out_frame high during ring reset");
      ring_live = 0;
      ring_pipe[0] = '0;
      ring_pipe[1] = '0;
      capture_flag = '0;
      node_position = 0;
      control_model = 32'd1;
    end else begin
      if (ring_live < 6)
        ring_live = ring_live + 1;
      expected = ring_pipe[1];
      if (ring_out_frame !== expected[8] || (expected[9] && ring_out_data !== expected[7:0]))
        fail($sformatf("ring output frame %b data %h, want frame %b data %s", ring_out_frame, ring_out_data,
                       expected[8], expected[9] ? $sformatf("%h", expected[7:0]) : "any"));
      if (capture_flag[1]) begin
        read_value[8 * capture_pipe[1] +: 8] = ring_out_data;
        read_bytes = read_bytes + 1;
      end
      ring_pipe[1] = ring_pipe[0];
      capture_flag[1] = capture_flag[0];
      capture_pipe[1] = capture_pipe[0];
      ring_pipe[0] = node_step(ring_in_frame, ring_in_data, capture, capture_byte);
      capture_flag[0] = capture;
      capture_pipe[0] = capture_byte[1:0];
    end
  endtask

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (started)
      ring_edge();
  end

  // Ring frames
  task automatic ring_wait(input int count);
    repeat (count) @(posedge ring_clk);
    #1.0;
  endtask

  task automatic ring_idle();
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    ring_wait(4);
  endtask

  task automatic ring_send(input logic [7:0] bytes [0:15], input int length);
    for (int k = 0; k < length; k++)
      ring_queue.push_back({1'b1, bytes[k]});
    ring_queue.push_back(9'd0);
  endtask

  task automatic ring_frame(input logic [7:0] first, input logic [7:0] second, input logic [31:0] data, input int length,
                            output logic [31:0] value, output int bytes);
    logic [7:0] frame [0:15];
    frame[0] = first;
    frame[1] = second;
    for (int k = 0; k < 4; k++)
      frame[2 + k] = data[8 * k +: 8];
    for (int k = 6; k < 16; k++)
      frame[k] = 8'(8'h3C + 8'(k));
    ring_idle();
    read_bytes = 0;
    read_value = '0;
    ring_send(frame, length);
    ring_idle();
    value = read_value;
    bytes = read_bytes;
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    int bytes;
    ring_frame(8'h00, {1'b0, address}, 32'd0, 6, value, bytes);
    if (bytes != 4)
      fail($sformatf("read of register %0d answered %0d bytes", address, bytes));
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;
    int bytes;
    ring_frame(8'h00, {1'b1, address}, data, 6, value, bytes);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== want)
      fail($sformatf("%s: register %0d reads %h, want %h", what, address, value, want));
  endtask

  task automatic expect_range(input logic [6:0] address, input longint low, input longint high, input string what,
                              output logic [31:0] value);
    ring_read(address, value);
    $display("%s: register %0d reads %0d, allowed %0d to %0d", what, address, value, low, high);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: register %0d reads %0d, want %0d to %0d", what, address, value, low, high));
  endtask

  task automatic settle();
    ring_idle();
    ring_wait(SETTLE);
  endtask

  // Resets
  real ring_phase = 0.0;

  // Keeps a reset edge off the clock edges, where zero-delay models race
  task automatic away_from_edges();
    real half_clk;
    real clk_offset;
    real ring_offset;
    half_clk = period_ns / 2.0;
    for (int tries = 0; tries < 100; tries++) begin
      clk_offset = $realtime - half_clk * $floor($realtime / half_clk);
      ring_offset = ($realtime - ring_phase) - 2.5 * $floor(($realtime - ring_phase) / 2.5);
      if (clk_offset > 0.004 && clk_offset < half_clk - 0.004 && ring_offset > 0.004 && ring_offset < 2.496)
        return;
      #0.005;
    end
  endtask

  // Both resets fall at 0.2 ns, before the first clock edge, so that every output is judged after reset has acted
  bit started = 1'b0;

  task automatic start_up();
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.002;
    started = 1'b1;
    release_resets();
  endtask

  // Between the tests of a list, both resets as at start-up, drawing the same random numbers; banks and
  // buffers keep their contents
  task automatic restart();
    ring_idle();
    @(negedge clk);
    ready_mode = READY_ALWAYS;
    random_gaps = 1'b0;
    wb_block = 1'b0;
    fill_count = 0;
    index_count = 0;
    expect_count = 0;
    segment_requests = segment_requests + 1;
    away_from_edges();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_queue.delete();
    release_resets();
  endtask

  task automatic release_resets();
    repeat (6) @(posedge ring_clk);
    #(0.5 + 0.001 * test_below(3000));
    away_from_edges();
    ring_rst_n = 1'b1;
    #(0.001 * test_below(4000));
    away_from_edges();
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  // Checks on the counters after a quiet spell
  task automatic expect_counters(input longint tiles, input longint stalls, input string what);
    settle();
    expect_register(ADDRESS_TILE_GROUPS, 32'(tiles), what);
    expect_register(ADDRESS_WRITEBACK_STALLS, 32'(stalls), what);
  endtask

  // Runs

  task automatic test_workload();
    logic [31:0] value;
    longint span;
    int intervals;
    load_case("workload");
    run_segment(0);
    intervals = expect_count - 3;
    span = beat_cycle[expect_count - 1] - beat_cycle[2];
    for (int k = 1; k < expect_count; k++)
      $display("beat %0d at cycle %0d, %0d after the previous", k, beat_cycle[k], beat_cycle[k] - beat_cycle[k - 1]);
    $display("FIGURE tile_group_cycles %0.1f", real'(span) / real'(intervals));
    settle();
    expect_register(ADDRESS_STATUS, case_memory[1][31:0], "workload status");
    expect_register(ADDRESS_TILE_GROUPS, 32'(expect_count), "workload tile groups");
    expect_register(ADDRESS_WRITEBACK_STALLS, 32'd0, "workload writeback stalls");
    expect_register(ADDRESS_SWAP_STALLS, 32'd0, "workload swap stalls");
    expect_range(ADDRESS_GATHER_STALLS, 0, 24, "workload gather stalls", value);
  endtask

  task automatic test_conflicts();
    logic [31:0] value;
    longint start;
    longint stalls;
    load_case($sformatf("conflicts_%0d", seed));
    random_gaps = 1'b1;
    ready_mode = READY_RANDOM;
    start = cycle;
    stalls = wb_stall_tally;
    run_segment(0);
    $display("conflicts: %0d beats in %0d cycles", expect_count, cycle - start);
    ready_mode = READY_ALWAYS;
    settle();
    expect_register(ADDRESS_STATUS, case_memory[1][31:0], "conflicts status");
    expect_register(ADDRESS_TILE_GROUPS, 32'(expect_count), "conflicts tile groups");
    expect_register(ADDRESS_WRITEBACK_STALLS, 32'(wb_stall_tally - stalls), "conflicts writeback stalls");
    expect_range(ADDRESS_GATHER_STALLS, 0, cycle - start, "conflicts gather stalls", value);
    expect_range(ADDRESS_SWAP_STALLS, 0, cycle - start, "conflicts swap stalls", value);
  endtask

  task automatic test_flags();
    load_case("flags");
    for (int k = 0; k < segments; k++) begin
      run_segment(k);
      settle();
      expect_register(ADDRESS_STATUS, case_memory[k + 1][31:0], $sformatf("flags segment %0d status", k));
      expect_register(ADDRESS_TILE_GROUPS, 32'(expect_count), $sformatf("flags segment %0d tile groups", k));
      ring_write(ADDRESS_CONTROL, 32'd3);
      settle();
      expect_register(ADDRESS_STATUS, 32'd0, "status after clear");
      expect_register(ADDRESS_TILE_GROUPS, 32'd0, "tile groups after clear");
    end
    empty_group_rate();
  endtask

  // A closing step waits for a free shadow and takes seven pipeline stages to reach it, and the requantizer
  // frees the shadow after taking its LANES lanes one a cycle. With one cycle for the issue and one for the
  // requantizer's start, tile groups of empty words follow each other every LANES + 9 cycles.
  task automatic empty_group_rate();
    longint interval;
    @(negedge clk);
    start_mini_segment(1'b1, 1'b1, 1'b0, 12);
    wait_segment("empty tile groups");
    for (int k = 1; k < expect_count; k++) begin
      interval = beat_cycle[k] - beat_cycle[k - 1];
      if (interval != LANES + 9) begin
        fail($sformatf("empty tile group %0d written back %0d cycles after the previous one, want %0d", k, interval,
                       LANES + 9));
        return;
      end
    end
    $display("empty tile groups: one every %0d cycles", interval);
  endtask

  task automatic test_swaps();
    longint stalls;
    load_case("swaps");
    stalls = wb_stall_tally;
    run_segment(0);
    expect_counters(expect_count, wb_stall_tally - stalls, "swaps");
    expect_register(ADDRESS_STATUS, case_memory[1][31:0], "swaps status");
  endtask

  task automatic test_fill_ahead();
    load_case("fill_ahead");
    run_segment(0);
    $display("feature load: %0d beats in %0d cycles", prompt_beats, prompt_last - prompt_first + 1);
    if (prompt_beats != 511 || prompt_last - prompt_first + 1 != 511)
      fail("a feature load did not run at one beat a cycle after its first data beat");
    settle();
    expect_register(ADDRESS_SWAP_STALLS, 32'd0, "fill ahead swap stalls");
    expect_register(ADDRESS_STATUS, case_memory[1][31:0], "fill ahead status");
    expect_register(ADDRESS_TILE_GROUPS, 32'(expect_count), "fill ahead tile groups");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] gathers;
    logic [31:0] stall_count;
    logic [31:0] tiles;
    int bytes;
    longint start;
    longint stalls;
    longint swap_wait;
    load_case("ring");

    // Known traffic: late weights, eight lanes on bank 0, writeback holds and errors. Eight words of six lanes
    // on one bank arrive at an empty FIFO, and each waits at least five cycles for its last lane's first word.
    start = cycle;
    stalls = wb_stall_tally;
    run_segment(0);
    swap_wait = packet_end_cycle[2] - word_cycle[0];
    settle();
    expect_register(ADDRESS_ID, IDENTITY, "identity");
    expect_register(ADDRESS_CONTROL, 32'd1, "control after reset");
    expect_register(ADDRESS_STATUS, case_memory[1][31:0], "status after errors");
    expect_range(ADDRESS_GATHER_STALLS, 40, cycle - start, "gather stalls with six lanes on bank 0", gathers);
    expect_range(ADDRESS_SWAP_STALLS, swap_wait - 8, swap_wait + 12, "swap stalls for late weights", value);
    stall_count = 32'(wb_stall_tally - stalls);
    if (stall_count < 50)
      fail("the writeback holds caused too few stalls to check the counter");
    expect_register(ADDRESS_WRITEBACK_STALLS, stall_count, "writeback stalls");
    expect_register(ADDRESS_TILE_GROUPS, 32'(expect_count), "tile groups");
    tiles = 32'(expect_count);
    for (int address = 7; address < 128; address += 15)
      expect_register(7'(address), 32'd0, "unknown address");

    // Counting off: the counters hold while traffic runs
    ring_write(ADDRESS_CONTROL, 32'd0);
    expect_register(ADDRESS_CONTROL, 32'd0, "control with counting off");
    settle();
    run_segment(1);
    settle();
    expect_register(ADDRESS_TILE_GROUPS, tiles, "tile groups with counting off");
    expect_register(ADDRESS_WRITEBACK_STALLS, stall_count, "writeback stalls with counting off");
    expect_register(ADDRESS_GATHER_STALLS, gathers, "gather stalls with counting off");
    expect_register(ADDRESS_STATUS, case_memory[1][31:0] | case_memory[2][31:0], "status with counting off");

    // Clear, then count again from zero
    ring_write(ADDRESS_CONTROL, 32'd3);
    expect_register(ADDRESS_CONTROL, 32'd1, "control reads clear as 0");
    settle();
    expect_register(ADDRESS_STATUS, 32'd0, "status after clear");
    for (logic [6:0] address = ADDRESS_GATHER_STALLS; address <= ADDRESS_TILE_GROUPS; address++)
      expect_register(address, 32'd0, "counter after clear");
    stalls = wb_stall_tally;
    start = cycle;
    run_segment(2);
    settle();
    expect_register(ADDRESS_TILE_GROUPS, 32'(expect_count), "tile groups after clear");
    expect_register(ADDRESS_WRITEBACK_STALLS, 32'(wb_stall_tally - stalls), "writeback stalls after clear");
    expect_register(ADDRESS_SWAP_STALLS, 32'd0, "swap stalls after clear");
    expect_range(ADDRESS_GATHER_STALLS, 0, 24, "gather stalls without conflicts", value);
    expect_register(ADDRESS_STATUS, case_memory[3][31:0], "status after clear and traffic");

    // Frames for other nodes and frames already answered pass with no effect
    ring_frame(8'h01, {1'b0, ADDRESS_ID}, 32'd0, 6, value, bytes);
    ring_frame(8'h7F, {1'b1, ADDRESS_CONTROL}, 32'd0, 6, value, bytes);
    ring_frame(8'h05, {1'b1, ADDRESS_CONTROL}, 32'd0, 6, value, bytes);
    ring_frame(8'h80, {1'b1, ADDRESS_CONTROL}, 32'd0, 6, value, bytes);
    ring_frame(8'h83, {1'b0, ADDRESS_ID}, 32'd0, 6, value, bytes);
    ring_frame(8'hFF, {1'b1, ADDRESS_CONTROL}, 32'd2, 6, value, bytes);
    if (control_writes != 2)
      fail("a frame for another node or an answered frame was taken as a write");
    expect_register(ADDRESS_CONTROL, 32'd1, "control after passing frames");

    // Short frames answer what they carry and write nothing
    for (int length = 1; length < 6; length++) begin
      ring_frame(8'h00, {1'b0, ADDRESS_ID}, 32'd0, length, value, bytes);
      if (bytes != (length > 2 ? length - 2 : 0))
        fail($sformatf("short read frame of %0d bytes answered %0d bytes", length, bytes));
      ring_frame(8'h00, {1'b1, ADDRESS_CONTROL}, 32'd2, length, value, bytes);
    end
    expect_register(ADDRESS_CONTROL, 32'd1, "control after short frames");

    // Long frames: bytes after byte 5 pass unchanged and a write still happens
    ring_frame(8'h00, {1'b0, ADDRESS_ID}, 32'd0, 12, value, bytes);
    if (value !== IDENTITY)
      fail("long read frame");
    ring_frame(8'h00, {1'b1, ADDRESS_CONTROL}, 32'd0, 9, value, bytes);
    expect_register(ADDRESS_CONTROL, 32'd0, "control after a long write frame");
    ring_write(ADDRESS_CONTROL, 32'd1);

    // Unknown addresses ignore writes
    ring_frame(8'h00, {1'b1, 7'h07}, 32'hFFFF_FFFE, 6, value, bytes);
    ring_frame(8'h00, {1'b1, 7'h7F}, 32'hFFFF_FFFE, 6, value, bytes);
    expect_register(7'h07, 32'd0, "unknown address after a write");
    expect_register(ADDRESS_CONTROL, 32'd1, "control after writes to unknown addresses");

    // Frames one idle byte apart
    begin
      logic [7:0] frame [0:15];
      for (int k = 0; k < 16; k++)
        frame[k] = 8'd0;
      frame[1] = {1'b0, ADDRESS_CONTROL};
      ring_idle();
      read_bytes = 0;
      ring_send(frame, 6);
      frame[0] = 8'h02;
      ring_send(frame, 6);
      frame[0] = 8'h00;
      frame[1] = {1'b0, ADDRESS_ID};
      ring_send(frame, 6);
      ring_idle();
      if (read_bytes != 8)
        fail($sformatf("frames one byte apart answered %0d bytes, want 8", read_bytes));
    end
  endtask

  // Background reads while the core resets
  bit reader_run = 1'b0;
  bit reader_busy = 1'b0;
  int core_reset_reads = 0;
  int core_run_reads = 0;
  longint core_fall_ring = 0;
  longint core_rise_ring = 0;

  always @(negedge rst_n)
    core_fall_ring = ring_cycle;

  always @(posedge rst_n)
    core_rise_ring = ring_cycle;

  task automatic background_reader();
    logic [31:0] value;
    longint frame_start;
    bit low_before;
    bit high_before;
    reader_busy = 1'b1;
    while (reader_run) begin
      expect_register(ADDRESS_ID, IDENTITY, "identity during core traffic");
      frame_start = ring_cycle;
      low_before = !rst_n && core_fall_ring + 4 < frame_start;
      high_before = rst_n && core_rise_ring + 4 < frame_start;
      ring_read(ADDRESS_STATUS, value);
      if (low_before && !rst_n && core_fall_ring + 4 < frame_start) begin
        core_reset_reads = core_reset_reads + 1;
        if (!value[3])
          fail("STATUS.core_reset clear while rst_n is low");
      end
      if (high_before && rst_n && core_rise_ring + 4 < frame_start) begin
        core_run_reads = core_run_reads + 1;
        if (value[3])
          fail("STATUS.core_reset set while rst_n is high");
      end
      expect_register(ADDRESS_CONTROL, 32'd1, "control during core traffic");
    end
    reader_busy = 1'b0;
  endtask

  task automatic test_core_reset();
    longint stall_base;
    int wait_cycles;
    int ring_edges;
    int resets_long;
    load_case($sformatf("core_reset_%0d", seed));
    ready_mode = READY_RANDOM;
    random_gaps = 1'b1;
    reader_run = 1'b1;
    fork
      background_reader();
    join_none
    resets_long = 0;
    stall_base = wb_stall_tally;
    @(negedge clk);
    load_segment(0);
    for (int k = 0; k < segments - 1; k++) begin

      // The feature load of the first segment must not be cut, since it leaves the banks undefined
      while (k == 0 && packets_done == 0)
        @(negedge clk);
      wait_cycles = 150 + test_below(1500);
      for (int n = 0; n < wait_cycles && !segment_done; n++)
        @(negedge clk);

      // Half of the resets fall just after an edge that takes an index word
      if (test_below(2) == 0) begin
        for (int n = 0; n < 300 && !(idx_valid && idx_ready); n++)
          @(negedge clk);
        @(posedge clk);
        #(0.02 + 0.001 * test_below(200));
      end else begin
        #(0.001 * test_below(int'(period_ns * 1000.0)));
      end
      // A long reset spans more than one loop of the background reader, about 45 ring edges. The third reset
      // is always long, so STATUS.core_reset is read in reset in every run.
      ring_edges = test_below(4) == 0 ? 70 + test_below(16) : 4 + test_below(3);
      if (k == 2 && ring_edges < 70)
        ring_edges = 70 + ring_edges;
      if (ring_edges > 20)
        resets_long = resets_long + 1;
      $display("core reset %0d in segment %0d at cycle %0d for %0d ring edges, %0d beats taken", k + 1, k, cycle,
               ring_edges, wb_got);
      away_from_edges();
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      load_segment(k + 1);
      repeat (ring_edges) @(posedge ring_clk);
      #(0.05 + 0.001 * test_below(900));
      away_from_edges();
      rst_n = 1'b1;
      stall_base = wb_stall_tally;
    end
    wait_segment($sformatf("%s last segment", case_name));
    reader_run = 1'b0;
    while (reader_busy)
      @(negedge clk);
    if (core_run_reads == 0 || (resets_long > 0 && core_reset_reads == 0))
      fail($sformatf("STATUS.core_reset read %0d times in reset and %0d times out of it", core_reset_reads,
                     core_run_reads));
    expect_counters(expect_count, wb_stall_tally - stall_base, "counters after the last core reset");
  endtask

  task automatic test_ring_reset();
    logic [31:0] tiles;
    logic [31:0] stalls_read;
    logic [7:0] frame [0:15];
    longint stalls;
    load_case($sformatf("ring_reset_%0d", seed));
    ready_mode = READY_RANDOM;
    random_gaps = 1'b1;
    for (int k = 0; k < 16; k++)
      frame[k] = 8'd0;
    for (int k = 0; k + 1 < segments; k += 2) begin
      ring_write(ADDRESS_CONTROL, 32'd0);
      settle();
      @(negedge clk);
      load_segment(k);

      // Ring reset in the middle of a frame while the core runs
      repeat (test_below(800)) @(negedge clk);
      frame[1] = {1'b0, ADDRESS_STATUS};
      ring_send(frame, 6);
      repeat (test_below(8)) @(posedge ring_clk);
      #(0.001 * test_below(4900));
      $display("ring reset at ring cycle %0d, clk cycle %0d, %0d beats taken", ring_cycle, cycle, wb_got);
      away_from_edges();
      ring_rst_n = 1'b0;
      ring_queue.delete();
      repeat (4 + test_below(2)) @(posedge ring_clk);
      #(0.05 + 0.001 * test_below(4000));
      away_from_edges();
      ring_rst_n = 1'b1;

      // A frame from the fourth edge on
      repeat (2) @(posedge ring_clk);
      #1.0;
      read_bytes = 0;
      frame[1] = {1'b0, ADDRESS_CONTROL};
      ring_send(frame, 6);
      ring_idle();
      if (read_bytes != 4 || read_value !== 32'd1)
        fail($sformatf("first frame after the ring reset: %0d bytes, CONTROL %h", read_bytes, read_value));

      wait_segment($sformatf("%s segment %0d", case_name, k));
      settle();
      ring_read(ADDRESS_TILE_GROUPS, tiles);
      ring_read(ADDRESS_WRITEBACK_STALLS, stalls_read);
      stalls = wb_stall_tally;
      run_segment(k + 1);
      settle();
      expect_register(ADDRESS_TILE_GROUPS, tiles + 32'(expect_count), "tile groups after a ring reset");
      expect_register(ADDRESS_WRITEBACK_STALLS, stalls_read + 32'(wb_stall_tally - stalls),
                      "writeback stalls after a ring reset");
      expect_register(ADDRESS_STATUS, 32'd0, "status after a ring reset");
    end
    ring_traffic_reset();
    test_mode_resets();
  endtask

  // The previous node keeps sending through a ring reset. ring_out_frame stays low in reset, and the node model
  // drops the frame that runs across the node's first live edge up to the next gap.
  task automatic ring_traffic_reset();
    logic [7:0] frame [0:15];
    for (int k = 0; k < 16; k++)
      frame[k] = 8'd0;
    frame[1] = {1'b0, ADDRESS_ID};
    for (int iteration = 0; iteration < 4; iteration++) begin
      ring_idle();
      ring_feed_in_reset = 1'b1;
      for (int n = 0; n < 8; n++) begin
        frame[0] = n % 3 == 1 ? 8'h02 : 8'h00;
        ring_send(frame, 6);
      end
      repeat (6 + test_below(24)) @(posedge ring_clk);
      #(0.01 + 0.001 * test_below(4900));
      away_from_edges();
      ring_rst_n = 1'b0;
      repeat (4 + test_below(2)) @(posedge ring_clk);
      #(0.05 + 0.001 * test_below(4900));
      away_from_edges();
      ring_rst_n = 1'b1;
      read_bytes = 0;
      ring_idle();
      ring_feed_in_reset = 1'b0;
      $display("ring reset with traffic at ring cycle %0d: %0d bytes answered after it", ring_cycle, read_bytes);
      if (read_bytes < 4)
        fail("no frame answered after a ring reset with traffic on the ring");
    end
  endtask

  // scan_mode bypasses both reset synchronizers, so each domain leaves reset two edges sooner than the four
  // edges of functional mode. The core then works as in functional mode.
  task automatic test_mode_resets();
    logic [7:0] frame [0:15];
    int edges;
    for (int k = 0; k < 16; k++)
      frame[k] = 8'd0;
    ring_idle();
    scan_mode = 1'b1;

    short_core_reset();
    edges = 0;
    while (!(idx_ready && fill_tready) && edges < 4) begin
      @(posedge clk);
      #0.001;
      edges = edges + 1;
    end
    $display("test mode: idx_ready and fill_tready up %0d clk edges after rst_n", edges);
    if (edges > 2)
      fail($sformatf("in test mode idx_ready and fill_tready rose %0d clk edges after rst_n, want at most 2", edges));

    // A frame whose byte 0 arrives at the second ring_clk edge after the reset
    short_ring_reset();
    read_bytes = 0;
    read_value = '0;
    frame[1] = {1'b0, ADDRESS_ID};
    ring_send(frame, 6);
    ring_idle();
    if (read_bytes != 4 || read_value !== IDENTITY)
      fail($sformatf("in test mode a frame from the second edge after the ring reset answered %0d bytes, %h",
                     read_bytes, read_value));

    zero_tile_group(1'b0, 2);
    settle();
    expect_register(ADDRESS_TILE_GROUPS, 32'd1, "tile groups in test mode");
    expect_register(ADDRESS_STATUS, 32'd0, "status in test mode");
    scan_mode = 1'b0;
  endtask

  task automatic test_both_resets();
    bit idle_full;
    bit pending;
    bit enable;
    bit core_hit;
    bit ring_hit;
    int offset;
    int kind;
    int stagger;
    logic [31:0] written;
    logic [31:0] tiles;
    logic [31:0] stalls_read;
    logic [7:0] frame [0:15];
    longint stalls;
    longint mark;
    idle_full = 1'b0;
    enable = 1'b1;
    for (int k = 0; k < 16; k++)
      frame[k] = 8'd0;
    for (int iteration = 0; iteration < 36; iteration++) begin
      kind = iteration % 3;
      offset = iteration / 3 - (seed == 1 ? 2 : 0);
      core_hit = kind != 1;
      ring_hit = kind != 0;

      // Random start
      written = {30'd0, 1'(test_below(2)), 1'(test_below(2))};
      ring_write(ADDRESS_CONTROL, written);
      enable = written[0];
      if (!idle_full && test_below(2) == 0) begin
        start_mini_segment(1'b1, 1'b0, 1'b0);
        wait_segment("weights and scales ahead");
        idle_full = 1'b1;
      end
      pending = seed == 2 || test_below(2) == 0;
      if (pending) begin
        wb_block = 1'b1;
        start_mini_segment(!idle_full, 1'b1, idle_full);
        wait_beat_shown();
        idle_full = 1'b0;
      end
      if (test_below(2) == 0)
        ring_wait(test_below(SETTLE));

      // The transfer between clocks that the resets cut
      if (seed == 1) begin
        written = {30'd0, 1'(test_below(2)), 1'(test_below(2))};
        ring_idle();
        frame[0] = 8'h00;
        frame[1] = {1'b1, ADDRESS_CONTROL};
        frame[2] = written[7:0];
        mark = control_writes;
        ring_send(frame, 6);
        if (offset < 0) begin
          while (ring_queue.size() != -offset) begin
            @(posedge ring_clk);
            #0.5;
          end
        end else begin
          while (control_writes == mark) begin
            @(posedge ring_clk);
            #0.5;
          end
          repeat (offset) @(posedge ring_clk);
        end
        enable = written[0];
      end else begin
        @(negedge clk);
        wb_block = 1'b0;
        mark = beats_total;
        while (beats_total == mark)
          @(negedge clk);
        ring_idle();
        frame[0] = 8'h00;
        frame[1] = {1'b0, ADDRESS_STATUS};
        ring_send(frame, 6);
        repeat (offset) @(posedge ring_clk);
      end
      #(0.01 + 0.001 * test_below(4900));
      stagger = ring_hit && core_hit ? test_below(3) : 0;
      $display("iteration %0d: %s reset at ring cycle %0d, offset %0d", iteration,
               kind == 0 ? "core" : kind == 1 ? "ring" : "both", ring_cycle, offset);
      if (core_hit) begin
        away_from_edges();
        rst_n = 1'b0;
      end
      repeat (stagger) @(posedge ring_clk);
      if (ring_hit) begin
        away_from_edges();
        ring_rst_n = 1'b0;
        ring_queue.delete();
      end
      if (core_hit) begin
        repeat (2) @(negedge clk);
        start_mini_segment(1'b0, 1'b0, 1'b0);
        wb_block = 1'b0;
        idle_full = 1'b0;
        pending = 1'b0;
      end
      repeat (4) @(posedge ring_clk);
      #(0.01 + 0.001 * test_below(900));
      if (core_hit) begin
        away_from_edges();
        rst_n = 1'b1;
      end
      repeat (stagger) @(posedge ring_clk);
      #(0.001 * test_below(900));
      away_from_edges();
      ring_rst_n = 1'b1;
      repeat (6) @(posedge ring_clk);
      if (pending) begin
        @(negedge clk);
        wb_block = 1'b0;
      end
      wait_segment("beat held across a ring reset");

      // CONTROL reached the core once, and the registers read right
      if (ring_hit)
        enable = 1'b1;
      expect_register(ADDRESS_CONTROL, {31'd0, enable}, "control after the resets");
      expect_register(ADDRESS_ID, IDENTITY, "identity after the resets");
      settle();
      expect_register(ADDRESS_STATUS, 32'd0, "status after the resets");
      ring_read(ADDRESS_TILE_GROUPS, tiles);
      ring_read(ADDRESS_WRITEBACK_STALLS, stalls_read);
      if (core_hit && (tiles != 0 || stalls_read != 0))
        fail("counters not cleared by the core reset");
      stalls = wb_stall_tally;
      zero_tile_group(idle_full, 3 + test_below(20));
      stalls = enable ? wb_stall_tally - stalls : 0;
      settle();
      expect_register(ADDRESS_TILE_GROUPS, tiles + 32'(enable), "tile groups after the resets");
      expect_register(ADDRESS_WRITEBACK_STALLS, stalls_read + 32'(stalls), "writeback stalls after the resets");

      ring_write(ADDRESS_CONTROL, 32'd3);
      settle();
      for (logic [6:0] address = ADDRESS_STATUS; address <= ADDRESS_TILE_GROUPS; address++)
        expect_register(address, 32'd0, "register after clear");
      stalls = wb_stall_tally;
      zero_tile_group(idle_full, 3 + test_below(20));
      settle();
      expect_register(ADDRESS_TILE_GROUPS, 32'd1, "tile groups counted once after clear");
      expect_register(ADDRESS_WRITEBACK_STALLS, 32'(wb_stall_tally - stalls), "writeback stalls after clear");
      expect_register(ADDRESS_SWAP_STALLS, 32'd0, "swap stalls after clear");
      expect_register(ADDRESS_GATHER_STALLS, 32'd0, "gather stalls after clear");
    end
  endtask

  // Review cases

  task automatic test_wb_backpressure();
    longint stalls;
    longint tiles;
    load_case("wb_backpressure");
    stalls = wb_stall_tally;
    closes_ahead_most = 0;
    run_segment(0);
    tiles = expect_count;
    $display("wb_backpressure: up to %0d tile groups closed by the index stream and not yet written back",
             closes_ahead_most);

    // Output, skid and shadow registers hold three; a fourth means the next tile group had ended behind them
    if (closes_ahead_most < 4)
      fail($sformatf("the holds left at most %0d tile groups waiting, so no close came behind a full shadow",
                     closes_ahead_most));
    ready_mode = READY_RANDOM;
    run_segment(1);
    ready_mode = READY_ALWAYS;
    tiles = tiles + expect_count;
    expect_counters(tiles, wb_stall_tally - stalls, "wb_backpressure counters");
    expect_register(ADDRESS_STATUS, case_memory[1][31:0] | case_memory[2][31:0], "wb_backpressure status");
  endtask

  task automatic test_feature_order();
    longint tiles;
    load_case("feature_order");
    random_gaps = 1'b1;
    ready_mode = READY_RANDOM;
    tiles = 0;
    for (int k = 0; k < segments; k++) begin
      run_segment(k);
      tiles = tiles + expect_count;
    end
    ready_mode = READY_ALWAYS;
    settle();
    expect_register(ADDRESS_STATUS, case_memory[segments][31:0], "feature_order status");
    expect_register(ADDRESS_TILE_GROUPS, 32'(tiles), "feature_order tile groups");
  endtask

  // Core reset of the minimum length: four ring_clk edges, which span more than four clk edges
  task automatic short_core_reset();
    away_from_edges();
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(0.01 + 0.001 * test_below(200));
    away_from_edges();
    rst_n = 1'b1;
  endtask

  task automatic short_ring_reset();
    away_from_edges();
    ring_rst_n = 1'b0;
    ring_queue.delete();
    repeat (4) @(posedge ring_clk);
    #(0.01 + 0.001 * test_below(200));
    away_from_edges();
    ring_rst_n = 1'b1;
  endtask

  task automatic test_handshake_reset();
    logic [7:0] frame [0:15];
    logic [31:0] enable;
    longint mark;
    real delay;
    for (int k = 0; k < 16; k++)
      frame[k] = 8'd0;

    // A core reset cuts the transfer of CONTROL = 0 (counting off), which the core would undo by counting from
    // its own reset value. The reset falls from 0 to 15 ns after the ring edge at which the node takes the
    // frame's last byte, in 0.2 ns steps. In this design the request rises two ring edges after that byte and
    // the core takes the word about three clk edges later, so the sweep spans the whole transfer.
    for (int step = 0; step < 75; step++) begin
      delay = 0.2 * step;
      ring_idle();
      frame[0] = 8'h00;
      frame[1] = {1'b1, ADDRESS_CONTROL};
      frame[2] = 8'h00;
      mark = control_writes;
      ring_send(frame, 6);
      while (control_writes == mark) begin
        @(posedge ring_clk);
        #0.5;
      end
      #(delay);
      short_core_reset();
      settle();
      expect_register(ADDRESS_CONTROL, 32'd0, "control after a core reset cut its transfer");
      zero_tile_group(1'b0, 2);
      settle();
      expect_register(ADDRESS_TILE_GROUPS, 32'd0,
                      $sformatf("counting off after a core reset %0.3f ns after the CONTROL write", delay));

      // Later transfers still get through
      if (step % 8 == 7) begin
        ring_write(ADDRESS_CONTROL, 32'd1);
        settle();
        zero_tile_group(1'b0, 2);
        settle();
        expect_register(ADDRESS_TILE_GROUPS, 32'd1,
                        $sformatf("counting on again after a core reset %0.3f ns after the CONTROL write", delay));
      end
    end

    // A ring reset cuts the snapshot transfers, which run back to back, with counting on or off in the core.
    // The reset falls from 0 to 40 ns after a tile group is written back, in 0.5 ns steps.
    for (int step = 0; step < 80; step++) begin
      delay = 0.5 * step;
      enable = {31'd0, 1'(step % 2)};
      ring_write(ADDRESS_CONTROL, {30'd0, 1'b1, enable[0]});
      settle();
      expect_register(ADDRESS_TILE_GROUPS, 32'd0, "tile groups after clear");
      wb_block = 1'b1;
      start_mini_segment(1'b1, 1'b1, 1'b0);
      wait_beat_shown();
      @(negedge clk);
      wb_block = 1'b0;
      mark = beats_total;
      while (beats_total == mark)
        @(negedge clk);
      #(delay);
      short_ring_reset();
      wait_segment("tile group across a ring reset");
      settle();
      expect_register(ADDRESS_CONTROL, 32'd1, "control after a ring reset");
      expect_register(ADDRESS_STATUS, 32'd0, "status after a ring reset");
      expect_register(ADDRESS_TILE_GROUPS, enable,
                      $sformatf("tile groups after a ring reset %0.1f ns after a beat", delay));

      // Snapshots go on, and the core took CONTROL = 1 from the ring's reset
      zero_tile_group(1'b0, 2);
      settle();
      expect_register(ADDRESS_TILE_GROUPS, enable + 32'd1,
                      $sformatf("tile groups counted after a ring reset %0.1f ns after a beat", delay));
    end
  endtask

  task automatic test_fill_abort();
    int fill_cut;
    int index_cut;
    load_case("fill_abort");
    ready_mode = READY_RANDOM;
    random_gaps = 1'b1;
    @(negedge clk);
    load_segment(0);
    for (int k = 0; k < segments; k++) begin
      fill_cut = int'(case_memory[k + 1][47:32]);
      index_cut = int'(case_memory[k + 1][63:48]);
      if (fill_cut == 0 && index_cut == 0) begin
        wait_segment($sformatf("%s segment %0d", case_name, k));
        if (k + 1 < segments) begin
          @(negedge clk);
          load_segment(k + 1);
        end
        continue;
      end

      // The core reset falls once the segment's cut is reached, with its next fill beat on the port
      while (fill_next < fill_cut || index_next < index_cut || wb_got < expect_count) begin
        @(negedge clk);
        if (cycle - last_progress > 40000)
          fail($sformatf("%s segment %0d stuck before its cut: fill %0d/%0d, index %0d/%0d, beats %0d/%0d", case_name,
                         k, fill_next, fill_cut, index_next, index_cut, wb_got, expect_count));
      end
      if (fill_cut == 0)
        repeat (test_below(120)) @(negedge clk);
      #(0.001 * test_below(int'(period_ns * 300.0)));
      $display("fill_abort: core reset in segment %0d at cycle %0d, %0d fill beats and %0d index words taken", k, cycle,
               fill_next, index_next);
      away_from_edges();
      rst_n = 1'b0;
      if (fill_cut != 0 && fill_next != fill_cut)
        fail($sformatf("segment %0d took %0d fill beats before its cut at %0d", k, fill_next, fill_cut));
      repeat (2) @(negedge clk);
      load_segment(k + 1);
      repeat (4) @(posedge ring_clk);
      #(0.05 + 0.001 * test_below(900));
      away_from_edges();
      rst_n = 1'b1;
    end
    ready_mode = READY_ALWAYS;
    settle();
    expect_register(ADDRESS_STATUS, case_memory[segments][31:0], "fill_abort status");
    expect_register(ADDRESS_TILE_GROUPS, 32'(expect_count), "fill_abort tile groups after the last reset");
  endtask

  // A feature packet whose last beat has been transferred was not cut short, so a core reset one or two cycles
  // later keeps all of its data, and the tile group behind the reset reads it from a header without data
  task automatic test_reset_after_fill();
    int position;
    int first_voxel;
    longint last_beat;
    load_case("reset_after_fill");
    run_segment(0);
    for (int trial = 0; 2 * trial + 2 < segments; trial++) begin
      position = trial % 2 + 1;
      @(negedge clk);
      load_segment(2 * trial + 1);
      first_voxel = int'(fill_memory[1][31:16]) / 2;
      @(posedge clk);
      #0.01;
      while (packets_done == 0) begin
        @(posedge clk);
        #0.01;
        if (cycle - last_progress > 40000)
          fail($sformatf("trial %0d: feature packet stuck at fill beat %0d/%0d", trial, fill_next, fill_count));
      end
      last_beat = packet_end_cycle[0];
      if (fill_next != fill_count || prompt_beats != 7 || prompt_last != last_beat || prompt_first != last_beat - 6)
        fail($sformatf("trial %0d: the feature packet's data beats were not taken on eight successive cycles", trial));

      // The reset falls within the cycle after edge last_beat + position - 1
      repeat (position - 1) @(posedge clk);
      #(0.02 + 0.001 * test_below(int'((period_ns - 0.1) * 1000.0)));
      away_from_edges();
      if (cycle != last_beat + position - 1)
        fail($sformatf("trial %0d: core reset placed at cycle %0d, want %0d", trial, cycle, last_beat + position - 1));
      $display("reset_after_fill: trial %0d, voxels %0d to %0d, core reset %0d cycles after the last beat at cycle %0d",
               trial, first_voxel, first_voxel + 3, position, last_beat);
      short_core_reset();
      run_segment(2 * trial + 2);
    end
    settle();
    expect_register(ADDRESS_STATUS, case_memory[segments][31:0], "reset_after_fill status");
    expect_register(ADDRESS_TILE_GROUPS, 32'(expect_count), "reset_after_fill tile groups after the last reset");
  endtask

  // Entry
  // +test takes one test or a comma-separated list, each with an optional seed after a colon (conflicts:2)
  string test_list = "workload";
  string list_names [$];
  int list_seeds [$];

  task automatic parse_list();
    string entry;
    int colon;
    int first;
    first = 0;
    for (int k = 0; k <= test_list.len(); k++) begin
      if (k == test_list.len() || test_list.getc(k) == ",") begin
        entry = test_list.substr(first, k - 1);
        colon = -1;
        for (int n = 0; n < entry.len(); n++)
          if (entry.getc(n) == ":")
            colon = n;
        if (entry.len() == 0 || colon == 0 || colon == entry.len() - 1)
          fail($sformatf("cannot read the test list %s", test_list));
        if (colon > 0) begin
          list_names.push_back(entry.substr(0, colon - 1));
          list_seeds.push_back(entry.substr(colon + 1, entry.len() - 1).atoi());
        end else begin
          list_names.push_back(entry);
          list_seeds.push_back(seed);
        end
        first = k + 1;
      end
    end
  endtask

  task automatic seed_randoms(input int value);
    stream_random = 32'h9E37_79B9 ^ (32'(value) * 32'h85EB_CA6B);
    test_random = 32'hC2B2_AE35 ^ (32'(value) * 32'h27D4_EB2F);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "flags": test_flags();
      "swaps": test_swaps();
      "fill_ahead": test_fill_ahead();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "wb_backpressure": test_wb_backpressure();
      "feature_order": test_feature_order();
      "handshake_reset": test_handshake_reset();
      "fill_abort": test_fill_abort();
      "reset_after_fill": test_reset_after_fill();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = test_list;
    parse_list();
    seed = list_seeds[0];
    seed_randoms(seed);
    if (period_ns < 0.1 || period_ns > 100.0)
      fail($sformatf("clock period %0.3f ns out of range", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        ring_phase = 0.001 * test_below(2500);
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    start_up();
    foreach (list_names[k]) begin
      if (k > 0) begin
        seed = list_seeds[k];
        seed_randoms(seed);
        void'(test_below(2500));
        restart();
      end
      test_name = list_seeds.size() > 1 ? $sformatf("%s:%0d", list_names[k], seed) : list_names[k];
      run_test(list_names[k]);
    end
    ring_idle();
    repeat (8) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog: the run did not finish within 2 ms of simulated time");
  end

endmodule
