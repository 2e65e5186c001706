// Moira-DUC top-level testbench
`timescale 1ns/1ps
module moira_duc_tb;
  import duc_model_pkg::*;

  localparam logic [7:0] TOP_CTRL = 8'h00;
  localparam logic [7:0] TOP_COMMIT = 8'h01;
  localparam logic [7:0] TOP_STATUS = 8'h02;
  localparam logic [7:0] TOP_RATIO_N = 8'h03;
  localparam logic [7:0] TOP_RATIO_D = 8'h04;
  localparam logic [7:0] TOP_RECIP = 8'h05;
  localparam logic [7:0] TOP_SEG_START = 8'h06;
  localparam logic [7:0] TOP_SEG_LEN = 8'h07;
  localparam logic [7:0] LANE_NCO_PHASE = 8'h00;
  localparam logic [7:0] LANE_NCO_INCR = 8'h01;
  localparam logic [7:0] LANE_TBL_ADDR = 8'h02;
  localparam logic [7:0] LANE_TBL_DATA = 8'h03;
  localparam logic [7:0] LANE_STATUS = 8'h04;
  localparam logic [7:0] LANE_EQ_COEF0 = 8'h08;

  localparam int NODE_TOP = 0;
  localparam int NODE_ALL = 7;

  localparam logic [31:0] MODE_STREAM = 32'h01;
  localparam logic [31:0] TRIG_START = 32'h02;
  localparam logic [31:0] TRIG_APPLY = 32'h04;
  localparam logic [31:0] ENABLE = 32'h08;
  localparam logic [31:0] FLUSH = 32'h10;

  localparam logic [7:0] ST_ACK = 8'h01;
  localparam logic [7:0] ST_ERR = 8'h02;
  localparam logic [7:0] ST_GO = 8'h04;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_DC = 1;

  localparam int HISTORY = 1 << 17;

  // ------------------------------------------------------------------
  // Clocks, stimulus and the two designs
  // ------------------------------------------------------------------

  real         core_period = 8.68;
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        iq_valid = 1'b0;
  logic [63:0] iq_data = '0;
  logic        trigger = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;

  logic        dut_iq_ready;
  logic [63:0] dut_dac_data;
  logic        dut_dac_frame;
  logic [7:0]  dut_ring_out_data;
  logic        dut_ring_out_frame;
  logic [9:0]  dut_scan_out;
  logic        model_iq_ready;
  logic [63:0] model_dac_data;
  logic        model_dac_frame;
  logic [7:0]  model_ring_out_data;
  logic        model_ring_out_frame;

  moira_duc dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .iq_valid(iq_valid),
    .iq_data(iq_data),
    .iq_ready(dut_iq_ready),
    .dac_data(dut_dac_data),
    .dac_frame(dut_dac_frame),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(dut_ring_out_data),
    .ring_out_frame(dut_ring_out_frame),
    .trigger(trigger),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  duc_model model (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .iq_valid(iq_valid),
    .iq_data(iq_data),
    .iq_ready(model_iq_ready),
    .dac_data(model_dac_data),
    .dac_frame(model_dac_frame),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(model_ring_out_data),
    .ring_out_frame(model_ring_out_frame),
    .trigger(trigger),
    .test_mode(test_mode)
  );

  // The ring clock starts 1.013 ns late so that no edge of one clock meets an edge of the other.
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("BENCH core_clk period %.3f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.013;
    forever begin
      #25.0;
      ring_clk = ~ring_clk;
    end
  end

  // ------------------------------------------------------------------
  // Bookkeeping
  // ------------------------------------------------------------------

  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  longint      core_cycle = 0;
  longint      ring_cycle = 0;
  bit          compare_on = 1'b0;
  int          mismatches = 0;
  int          max_reports = 10;
  int          errors = 0;
  int          checks = 0;
  longint      valid_compared = 0;
  longint      cycles_compared = 0;
  logic [63:0] dac_history [HISTORY];
  logic        frame_history [HISTORY];

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Draw the next number of the bench's own generator
  function automatic int unsigned random_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  // Hash a word index into 64 bits of sample data
  function automatic logic [63:0] hash64(input longint unsigned x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  int          signal_mismatches [string];
  longint      signal_first [string];

  function automatic void report_mismatch(input string signal, input string domain, input longint cycle,
                                          input logic [63:0] expected, input logic [63:0] got);
    mismatches++;
    if (!signal_mismatches.exists(signal)) begin
      signal_mismatches[signal] = 0;
      signal_first[signal] = cycle;
    end
    signal_mismatches[signal]++;
    if (mismatches <= max_reports)
      $display("MISMATCH %s cycle %0d (%0t) %s expected %h got %h", domain, cycle, $realtime, signal,
               expected, got);
  endfunction

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= max_reports)
        $display("CHECK FAILED cycle %0d (%0t): %s", core_cycle, $realtime, what);
    end
  endfunction

  // Compare the core outputs
  always @(negedge core_clk) begin
    dac_history[int'(core_cycle % HISTORY)] = dut_dac_data;
    frame_history[int'(core_cycle % HISTORY)] = dut_dac_frame;
    if (compare_on) begin
      if (dut_iq_ready !== model_iq_ready)
        report_mismatch("iq_ready", "core", core_cycle, 64'(model_iq_ready), 64'(dut_iq_ready));
      if (dut_dac_frame !== model_dac_frame)
        report_mismatch("dac_frame", "core", core_cycle, 64'(model_dac_frame), 64'(dut_dac_frame));
      if (dut_dac_data !== model_dac_data)
        report_mismatch("dac_data", "core", core_cycle, model_dac_data, dut_dac_data);
      if (model_dac_frame && dut_dac_frame && dut_dac_data === model_dac_data)
        valid_compared++;
      cycles_compared++;
    end
  end

  // Print the ports over a span of cycles
  longint trace_from = -1;
  longint trace_to = -1;

  always @(negedge core_clk)
    if (core_cycle >= trace_from && core_cycle <= trace_to)
      $display("TRACE core %0d rst %b valid %b ready %b/%b trigger %b frame %b/%b dac %h/%h", core_cycle, core_rst_n,
               iq_valid, dut_iq_ready, model_iq_ready, trigger, dut_dac_frame, model_dac_frame, dut_dac_data,
               model_dac_data);

  always @(negedge ring_clk)
    if (core_cycle >= trace_from && core_cycle <= trace_to)
      $display("TRACE ring %0d rst %b in %b %h out %b %h / %b %h", ring_cycle, ring_rst_n, ring_in_frame, ring_in_data,
               dut_ring_out_frame, dut_ring_out_data, model_ring_out_frame, model_ring_out_data);

  // Compare the ring outputs
  always @(negedge ring_clk) begin
    if (compare_on) begin
      if (dut_ring_out_frame !== model_ring_out_frame)
        report_mismatch("ring_out_frame", "ring", ring_cycle, 64'(model_ring_out_frame), 64'(dut_ring_out_frame));
      if (dut_ring_out_data !== model_ring_out_data)
        report_mismatch("ring_out_data", "ring", ring_cycle, 64'(model_ring_out_data), 64'(dut_ring_out_data));
    end
  end

  // End the run with a verdict
  task automatic finish_run(input int min_checks, input longint min_valid);
    repeat (30) @(negedge core_clk);
    $display("BENCH %s: %0d checks, %0d errors, %0d valid DAC cycles compared, %0d mismatches",
             test_name, checks, errors, valid_compared, mismatches);
    foreach (signal_mismatches[signal])
      $display("BENCH %s: %0d mismatches on %s, the first in %s cycle %0d", test_name, signal_mismatches[signal],
               signal, signal.substr(0, 3) == "ring" ? "ring" : "core", signal_first[signal]);
    if (checks < min_checks)
      $display("BENCH %s: too few checks (%0d, need %0d)", test_name, checks, min_checks);
    if (valid_compared < min_valid)
      $display("BENCH %s: too few valid DAC cycles compared (%0d, need %0d)", test_name, valid_compared, min_valid);
    if (mismatches == 0 && errors == 0 && checks >= min_checks && valid_compared >= min_valid)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Input host
  // ------------------------------------------------------------------

  bit          host_on = 1'b0;
  int          host_gap = 0;
  int          host_kind = DATA_RANDOM;
  longint      host_word = 0;
  longint      host_limit = -1;
  logic [31:0] host_dc = 32'h0000_0000;

  function automatic logic [63:0] word_data(input longint index);
    if (host_kind == DATA_DC)
      return {host_dc, host_dc};
    return hash64(64'(index) ^ (64'(seed) << 40));
  endfunction

  always @(negedge core_clk) begin
    if (host_on && (host_limit < 0 || host_word < host_limit) && random_range(0, 99) >= host_gap) begin
      iq_valid <= 1'b1;
      iq_data <= word_data(host_word);
    end else begin
      iq_valid <= 1'b0;
      iq_data <= {random_next(), random_next()};
    end
  end

  always @(posedge core_clk)
    if (iq_valid && dut_iq_ready)
      host_word <= host_word + 1;

  // ------------------------------------------------------------------
  // Core domain tasks
  // ------------------------------------------------------------------

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Wait until the host has delivered a number of words, at most 20,000 cycles
  task automatic wait_words(input longint target);
    int n = 0;
    while (host_word < target && n < 20000) begin
      @(negedge core_clk);
      n++;
    end
    check(host_word >= target, $sformatf("host delivers %0d words (%0d)", target, host_word));
  endtask

  // Pulse the trigger for one cycle and return the edge that samples it
  task automatic pulse_trigger(output longint edge_number);
    @(negedge core_clk);
    trigger = 1'b1;
    edge_number = core_cycle + 1;
    @(negedge core_clk);
    trigger = 1'b0;
  endtask

  // Wait for the first valid DAC cycle
  task automatic wait_frame(input int limit, output longint cycle);
    int n = 0;
    cycle = -1;
    while (n < limit) begin
      @(negedge core_clk);
      if (dut_dac_frame) begin
        cycle = core_cycle;
        return;
      end
      n++;
    end
  endtask

  // First valid DAC cycle from a given edge on, from the history
  function automatic longint first_frame_since(input longint from);
    for (longint c = from; c <= core_cycle; c++)
      if (frame_history[int'(c % HISTORY)])
        return c;
    return -1;
  endfunction

  // Print the share of valid DAC cycles as samples per cycle
  task automatic measure_figure(input int cycles, output real figure);
    longint frames = 0;
    repeat (cycles) begin
      @(negedge core_clk);
      if (dut_dac_frame)
        frames++;
    end
    figure = real'(frames) * 4.0 / real'(cycles);
    $display("FIGURE dac_samples_per_cycle %.3f", figure);
  endtask

  longint core_reset_from = 0;

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_from = core_cycle;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Register ring host
  // ------------------------------------------------------------------

  bit          ring_idle_random = 1'b0;
  logic [7:0]  return_buffer [8];
  int          return_position = 0;
  logic [55:0] return_queue [$];
  int          return_lengths [$];
  realtime     last_b6_time = 0.0;

  always @(negedge ring_clk) begin
    if (dut_ring_out_frame) begin
      if (return_position < 8)
        return_buffer[return_position] = dut_ring_out_data;
      return_position++;
    end else if (return_position > 0) begin
      return_queue.push_back({return_buffer[6], return_buffer[5], return_buffer[4], return_buffer[3],
                              return_buffer[2], return_buffer[1], return_buffer[0]});
      return_lengths.push_back(return_position);
      return_position = 0;
    end
  end

  // Note the ring edge at which each top STATUS read takes its snapshot, which is the edge that
  // samples B1, in the order in which the frames return.
  bit          record_status = 1'b0;
  realtime     status_read_times [$];
  logic [7:0]  input_header = '0;
  int          input_position = 0;

  always @(posedge ring_clk) begin
    if (ring_in_frame) begin
      if (input_position == 0)
        input_header = ring_in_data;
      else if (input_position == 1 && record_status && input_header == header(1'b0, NODE_TOP) &&
               ring_in_data == TOP_STATUS)
        status_read_times.push_back($realtime);
      input_position++;
    end else begin
      input_position = 0;
    end
  end

  function automatic logic [7:0] idle_byte();
    return ring_idle_random ? 8'(random_next()) : 8'h00;
  endfunction

  function automatic logic [7:0] header(input bit write, input int node);
    return {write, 3'(node), 4'h0};
  endfunction

  // Send one frame, with extra bytes after the seventh and idle cycles after the frame
  task automatic ring_send(input logic [7:0] b0, input logic [7:0] b1, input logic [31:0] data,
                           input int extra, input int gap, input logic [7:0] b6 = 8'h00);
    logic [7:0] bytes [7];
    bytes = '{b0, b1, data[7:0], data[15:8], data[23:16], data[31:24], b6};
    for (int i = 0; i < 7 + extra; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = (i < 7) ? bytes[i] : 8'(random_next());
      if (i == 6)
        last_b6_time = $realtime;
    end
    for (int i = 0; i < gap; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = idle_byte();
    end
  endtask

  // Take the next returned frame
  task automatic ring_receive(output logic [55:0] frame, output int length, output bit ok);
    int n = 0;
    while (return_queue.size() == 0 && n < 200) begin
      @(negedge ring_clk);
      n++;
    end
    ok = return_queue.size() > 0;
    frame = '0;
    length = 0;
    if (ok) begin
      frame = return_queue.pop_front();
      length = return_lengths.pop_front();
    end
  endtask

  task automatic ring_flush_returns();
    return_queue.delete();
    return_lengths.delete();
    return_position = 0;
  endtask

  // Access one register and check the status byte
  task automatic ring_access(input bit write, input int node, input logic [7:0] address,
                             input logic [31:0] data, input logic [7:0] expect_status,
                             output logic [31:0] value, output logic [7:0] status,
                             input logic [7:0] b6 = 8'h00);
    logic [55:0] frame;
    int length;
    bit ok;
    ring_send(header(write, node), address, data, 0, 1, b6);
    ring_receive(frame, length, ok);
    check(ok, $sformatf("frame to node %0d address %h came back", node, address));
    value = frame[47:16];
    status = frame[55:48];
    check(frame[7:0] == header(write, node) && frame[15:8] == address,
          $sformatf("frame header to node %0d address %h kept", node, address));
    check(status == expect_status,
          $sformatf("%s node %0d address %h status %h, expected %h", write ? "write" : "read", node,
                    address, status, expect_status));
    if (write)
      check(value == data, $sformatf("write data to node %0d address %h passed unchanged", node, address));
  endtask

  task automatic reg_write(input int node, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [7:0] status;
    ring_access(1'b1, node, address, data, ST_ACK, value, status);
  endtask

  task automatic reg_read(input int node, input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_access(1'b0, node, address, 32'h0, ST_ACK, value, status);
  endtask

  task automatic reg_expect(input int node, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(node, address, value);
    check(value == expected, $sformatf("node %0d address %h reads %h, expected %h", node, address, value,
                                       expected));
  endtask

  // Wait until STATUS.BUSY reads 0
  task automatic wait_commit_idle();
    logic [31:0] value;
    int n = 0;
    do begin
      reg_read(NODE_TOP, TOP_STATUS, value);
      n++;
    end while (value[0] && n < 50);
    check(!value[0], "STATUS.BUSY clears");
  endtask

  // Commit frames carry every data bit set, because a data byte with bit 2 set must not be taken for GO
  localparam logic [31:0] COMMIT_DATA = 32'hFFFF_FFFF;

  task automatic commit();
    logic [31:0] value;
    logic [7:0] status;
    ring_access(1'b1, NODE_TOP, TOP_COMMIT, COMMIT_DATA, ST_ACK | ST_GO, value, status);
    wait_commit_idle();
  endtask

  // Wait until TBL_BUSY of one lane reads 0
  task automatic wait_table_idle(input int node);
    logic [31:0] value;
    int n = 0;
    do begin
      reg_read(node, LANE_STATUS, value);
      n++;
    end while (value[0] && n < 50);
    check(!value[0], $sformatf("node %0d TBL_BUSY clears", node));
  endtask

  task automatic set_ratio(input int n, input int d);
    reg_write(NODE_TOP, TOP_RATIO_N, 32'(n));
    reg_write(NODE_TOP, TOP_RATIO_D, 32'(d));
    reg_write(NODE_TOP, TOP_RECIP, 32'(recip_of(n)));
  endtask

  task automatic set_equalizer(input int node, input int h0, input int h1, input int h2);
    reg_write(node, LANE_EQ_COEF0, 32'(h0) & 32'hFFFF);
    reg_write(node, LANE_EQ_COEF0 + 8'd1, 32'(h1) & 32'hFFFF);
    if (EQ_HALF >= 2)
      reg_write(node, LANE_EQ_COEF0 + 8'd2, 32'(h2) & 32'hFFFF);
  endtask

  task automatic set_nco(input int node, input logic [31:0] phase, input logic [31:0] increment);
    reg_write(node, LANE_NCO_PHASE, phase);
    reg_write(node, LANE_NCO_INCR, increment);
  endtask

  // ------------------------------------------------------------------
  // NCO table
  // ------------------------------------------------------------------

  logic [31:0] table_image [256];

  // Fill the table image with a quarter wave. A few entries hold -32768 to reach the saturating negation.
  task automatic make_table();
    for (int a = 0; a < 256; a++) begin
      real angle;
      int c, s;
      angle = 2.0 * 3.14159265358979 * real'(a) / 1024.0;
      c = int'($floor(32767.0 * $cos(angle) + 0.5));
      s = int'($floor(32767.0 * $sin(angle) + 0.5));
      if (a % 61 == 7)
        c = -32768;
      if (a % 67 == 11)
        s = -32768;
      table_image[a] = {16'(s), 16'(c)};
    end
  endtask

  // Load every lane's table with broadcast writes
  task automatic load_table();
    logic [55:0] frame;
    int length;
    bit ok;
    int refused = 0;
    make_table();
    reg_write(NODE_ALL, LANE_TBL_ADDR, 32'h0);
    for (int a = 0; a < 256; a++)
      ring_send(header(1'b1, NODE_ALL), LANE_TBL_DATA, table_image[a], 0, 1);
    for (int a = 0; a < 256; a++) begin
      ring_receive(frame, length, ok);
      if (!ok || frame[55:48] != ST_ACK)
        refused++;
    end
    check(refused == 0, $sformatf("table load: %0d of 256 writes not acknowledged cleanly", refused));
    for (int k = 1; k <= 4; k++)
      reg_expect(k, LANE_TBL_ADDR, 32'h0);
    $display("BENCH table loaded at cycle %0d", core_cycle);
  endtask

  // IF sample of a constant input at one NCO phase
  function automatic logic signed [15:0] dc_if(input logic [31:0] dc, input logic [31:0] phase);
    logic [31:0] cs;
    cs = nco_map(table_image[phase[29:22]], phase[31:30]);
    return mix(dc[15:0], dc[31:16], cs[15:0], cs[31:16]);
  endfunction

  // ------------------------------------------------------------------
  // Start-up
  // ------------------------------------------------------------------

  // Reset both domains twice. A reset synchronizer that starts at 0 in a two-state simulation gives no
  // falling edge at the first assertion, so registers behind clock gates would keep their start values.
  task automatic power_up();
    #2.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #450.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200.0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.5;
    compare_on = 1'b1;
    fork
      begin
        core_wait(6);
        core_rst_n = 1'b1;
      end
      begin
        ring_wait(10);
        ring_rst_n = 1'b1;
      end
    join
    ring_wait(4);
    $display("BENCH out of reset at cycle %0d", core_cycle);
  endtask

  // Configure stream playback and the lanes, then commit
  task automatic setup_stream(input int n, input int d);
    reg_write(NODE_TOP, TOP_CTRL, MODE_STREAM | TRIG_START | TRIG_APPLY | ENABLE);
    set_ratio(n, d);
    set_nco(NODE_ALL, 32'h1000_0000, 32'h0135_79BD);
    set_equalizer(NODE_ALL, 13000, 2500, -800);
    commit();
  endtask

  // Configure a loop segment, then commit
  task automatic setup_loop(input int n, input int d, input int start, input int length,
                            input logic [31:0] phase, input logic [31:0] increment);
    reg_write(NODE_TOP, TOP_CTRL, TRIG_START | TRIG_APPLY | ENABLE | FLUSH);
    set_ratio(n, d);
    reg_write(NODE_TOP, TOP_SEG_START, 32'(start));
    reg_write(NODE_TOP, TOP_SEG_LEN, 32'(length));
    set_nco(NODE_ALL, phase, increment);
    commit();
  endtask

  // Read STATUS and check PLAYING and UNDERFLOW
  task automatic expect_playing(input bit playing, input bit underflow);
    logic [31:0] value;
    reg_read(NODE_TOP, TOP_STATUS, value);
    check(value[2] == playing && value[3] == underflow,
          $sformatf("STATUS %h, expected PLAYING %0d UNDERFLOW %0d", value, playing, underflow));
  endtask

  // Count cycles in which the host offers a word that is refused
  longint refused_offers = 0;
  bit     count_refusals = 1'b0;

  always @(posedge core_clk)
    if (count_refusals && iq_valid && !dut_iq_ready)
      refused_offers <= refused_offers + 1;

  // ------------------------------------------------------------------
  // Test: stream at R = 2 with a full-rate input
  // ------------------------------------------------------------------

  task automatic test_workload();
    real figure;
    longint t0;
    longint first;
    power_up();
    setup_stream(4096, 2048);
    host_on = 1'b1;
    load_table();
    wait_words(4096);
    core_wait(40);
    check(host_word == 4096, $sformatf("prefill holds at 4096 words (%0d)", host_word));
    pulse_trigger(t0);
    wait_frame(200, first);
    check(first == t0 + 24, $sformatf("first valid output at edge %0d, trigger edge %0d", first, t0));
    core_wait(100);
    measure_figure(2400, figure);
    check(figure == 4.0, "no gap in the output at R = 2");
    expect_playing(1'b1, 1'b0);
    finish_run(20, 2400);
  endtask

  // ------------------------------------------------------------------
  // Test: sustained output with the host bursting from a short prefill
  // ------------------------------------------------------------------

  task automatic test_sustained(input int n, input int d);
    real figure;
    longint t0;
    longint first;
    longint words;
    power_up();
    setup_stream(n, d);
    load_table();
    host_on = 1'b1;
    wait_words(16);
    pulse_trigger(t0);
    count_refusals = 1'b1;
    wait_frame(200, first);
    check(first == t0 + 24, $sformatf("first valid output at edge %0d, trigger edge %0d", first, t0));
    core_wait(100);
    words = host_word;
    measure_figure(2500, figure);
    check(figure == 4.0, "no gap in the output");
    check(refused_offers > 1000, $sformatf("holding registers push back (%0d refused offers)", refused_offers));
    check(host_word > words, "input keeps flowing");
    expect_playing(1'b1, 1'b0);
    finish_run(20, 2500);
  endtask

  // ------------------------------------------------------------------
  // Test: loop segment at a fractional ratio
  // ------------------------------------------------------------------

  task automatic test_loop();
    localparam int PERIOD = 320;
    localparam int NEW_PERIOD = 64;
    longint t0;
    longint first;
    longint start;
    int repeats = 0;
    int differ = 0;
    int changed = 0;
    power_up();
    setup_loop(5120, 1536, 296, 64, 32'h1234_5678, 32'h0300_0000);
    set_equalizer(NODE_ALL, 11000, 3000, -1500);
    commit();
    load_table();
    host_on = 1'b1;
    wait_words(64);
    core_wait(40);
    check(host_word == 64, $sformatf("segment takes exactly SEG_LEN words (%0d)", host_word));
    pulse_trigger(t0);
    wait_frame(200, first);
    check(first == t0 + 24, $sformatf("first valid output at edge %0d, trigger edge %0d", first, t0));
    core_wait(40);
    start = core_cycle;
    core_wait(6 * PERIOD);

    // check that the output repeats with the loop period
    for (longint c = start; c < start + 5 * PERIOD; c++) begin
      if (!frame_history[int'(c % HISTORY)] || !frame_history[int'((c + PERIOD) % HISTORY)])
        differ++;
      else if (dac_history[int'(c % HISTORY)] != dac_history[int'((c + PERIOD) % HISTORY)])
        differ++;
      else
        repeats++;
    end
    check(differ == 0, $sformatf("output repeats every %0d cycles (%0d differ)", PERIOD, differ));
    checks += repeats;
    $display("BENCH loop output repeated in %0d cycles", repeats);

    // commit a new ratio and segment while playing, which keep the old loop until the next start
    set_ratio(6144, 1536);
    reg_write(NODE_TOP, TOP_SEG_START, 32'd312);
    reg_write(NODE_TOP, TOP_SEG_LEN, 32'd32);
    commit();
    start = core_cycle;
    core_wait(2 * PERIOD);
    differ = 0;
    for (longint c = start; c < start + 2 * PERIOD; c++)
      if (!frame_history[int'(c % HISTORY)] ||
          dac_history[int'(c % HISTORY)] != dac_history[int'((c - PERIOD) % HISTORY)])
        differ++;
    check(differ == 0, $sformatf("loop unchanged after a commit during playback (%0d differ)", differ));

    // restart with the new values, a loop of 64 samples at R = 4
    pulse_trigger(t0);
    core_wait(400);
    expect_playing(1'b1, 1'b0);
    differ = 0;
    for (longint c = t0 + 100; c < t0 + 100 + 4 * NEW_PERIOD; c++) begin
      if (!frame_history[int'(c % HISTORY)] ||
          dac_history[int'(c % HISTORY)] != dac_history[int'((c + NEW_PERIOD) % HISTORY)])
        differ++;
      if (dac_history[int'(c % HISTORY)] != dac_history[int'((c - 2 * PERIOD) % HISTORY)])
        changed++;
    end
    check(differ == 0, $sformatf("new loop repeats every %0d cycles after the restart (%0d differ)", NEW_PERIOD,
                                 differ));
    check(changed > 3 * NEW_PERIOD, $sformatf("new values act after the restart (%0d cycles changed)", changed));

    // stop
    reg_write(NODE_TOP, TOP_CTRL, TRIG_START | TRIG_APPLY);
    commit();
    core_wait(40);
    check(!dut_dac_frame, "output stops after ENABLE is committed as 0");
    expect_playing(1'b0, 1'b0);
    finish_run(1500, 2000);
  endtask

  // ------------------------------------------------------------------
  // Test: phase-coherent NCO hops
  // ------------------------------------------------------------------

  // Check every lane against the NCO phase that an apply at edge t_apply sets
  task automatic check_nco_span(input longint from, input longint to, input longint t_apply,
                                input logic [31:0] phase, input logic [31:0] increment,
                                input logic [31:0] dc, input string name);
    int bad = 0;
    for (longint c = from; c < to; c++) begin
      for (int k = 0; k < 4; k++) begin
        logic [31:0] phi;
        logic signed [15:0] expected;
        logic signed [15:0] got;
        phi = phase + 32'(k) * increment + 32'(c - t_apply - 20) * (increment << 2);
        expected = dc_if(dc, phi);
        got = dac_history[int'(c % HISTORY)][16*k +: 16];
        checks++;
        if (got != expected || !frame_history[int'(c % HISTORY)]) begin
          bad++;
          if (bad <= 4)
            $display("CHECK FAILED %s cycle %0d lane %0d got %0d expected %0d", name, c, k, got, expected);
        end
      end
    end
    if (bad > 0)
      errors++;
  endtask

  task automatic test_nco_hop();
    logic [31:0] dc;
    logic [31:0] phase [3];
    logic [31:0] increment [3];
    longint t [3];
    longint first;
    dc = {16'(-9000), 16'(20000)};
    phase = '{32'h4000_0000, 32'h9000_0000, 32'h0000_0000};
    increment = '{32'h0123_4567, 32'h0700_0000, 32'h0011_1111};
    power_up();
    setup_loop(4096, 2048, 0, 8, phase[0], increment[0]);
    load_table();
    host_kind = DATA_DC;
    host_dc = dc;
    host_on = 1'b1;
    wait_words(8);
    core_wait(20);
    pulse_trigger(t[0]);
    wait_frame(200, first);
    check(first == t[0] + 24, "first valid output 24 cycles after the trigger edge");

    // only TRIG_APPLY from now on
    reg_write(NODE_TOP, TOP_CTRL, TRIG_APPLY | ENABLE);
    set_nco(NODE_ALL, phase[1], increment[1]);
    commit();
    core_wait(10);
    pulse_trigger(t[1]);
    core_wait(300);
    set_nco(NODE_ALL, phase[2], increment[2]);
    commit();
    core_wait(10);
    pulse_trigger(t[2]);
    core_wait(300);

    check_nco_span(first, t[1] + 20, t[0], phase[0], increment[0], dc, "hop 0");
    check_nco_span(t[1] + 20, t[2] + 20, t[1], phase[1], increment[1], dc, "hop 1");
    check_nco_span(t[2] + 20, core_cycle, t[2], phase[2], increment[2], dc, "hop 2");
    $display("BENCH hops applied at edges %0d and %0d", t[1] + 3, t[2] + 3);
    expect_playing(1'b1, 1'b0);
    finish_run(2000, 600);
  endtask

  // ------------------------------------------------------------------
  // Test: equalizer and NCO values changed during playback
  // ------------------------------------------------------------------

  // Expected output of a constant input after an NCO apply, with coefficients h
  function automatic logic signed [15:0] dc_eq(input logic [31:0] dc, input longint c, input int k,
                                               input longint t_apply, input logic [31:0] phase,
                                               input logic [31:0] increment, input logic signed [15:0] z_old,
                                               input logic signed [15:0] h [EQ_HALF+1]);
    logic signed [15:0] z [EQ_TAPS];
    longint j0;
    j0 = 4 * (t_apply + 20);
    for (int d = -EQ_HALF; d <= EQ_HALF; d++) begin
      longint j;
      j = 4 * c + k + d;
      if (j < j0)
        z[d+EQ_HALF] = z_old;
      else
        z[d+EQ_HALF] = dc_if(dc, phase + 32'(j - j0) * increment);
    end
    return equalize(z, h);
  endfunction

  task automatic test_eq_commit();
    logic [31:0] dc;
    logic signed [15:0] h_old [EQ_HALF+1];
    logic signed [15:0] h_new [EQ_HALF+1];
    logic signed [15:0] z0;
    logic signed [15:0] e_old;
    logic signed [15:0] e_new;
    logic signed [15:0] z_flat [EQ_TAPS];
    logic [31:0] phase;
    logic [31:0] increment;
    longint t0;
    longint t1;
    longint t2;
    longint first;
    longint mark;
    longint switch_cycle [4];
    int bad;
    dc = {16'(7000), 16'(-23000)};
    for (int i = 0; i <= EQ_HALF; i++) begin
      h_old[i] = (i == 0) ? 16'sd16384 : 16'sd0;
      h_new[i] = (i == 0) ? 16'sd12000 : (i == 1) ? 16'sd3000 : -16'sd1000;
    end
    phase = 32'h2000_0000;
    increment = 32'h0055_5555;
    power_up();
    setup_loop(4096, 2048, 64, 8, 32'h0, 32'h0);
    load_table();
    host_kind = DATA_DC;
    host_dc = dc;
    host_on = 1'b1;
    wait_words(8);
    core_wait(20);
    pulse_trigger(t0);
    wait_frame(200, first);
    reg_write(NODE_TOP, TOP_CTRL, TRIG_APPLY | ENABLE);
    commit();

    z0 = dc_if(dc, 32'h0);
    for (int i = 0; i < EQ_TAPS; i++)
      z_flat[i] = z0;
    e_old = equalize(z_flat, h_old);
    e_new = equalize(z_flat, h_new);
    check(e_old != e_new, "coefficient change is visible");

    // stage new values, with an apply while the lanes are still being written
    mark = core_cycle;
    fork
      begin
        set_equalizer(NODE_ALL, h_new[0], h_new[1], -1000);
        set_nco(NODE_ALL, phase, increment);
      end
      begin
        core_wait(150);
        pulse_trigger(t1);
      end
    join
    commit();
    core_wait(100);

    // every lane switches coefficients on the same output cycle
    for (int k = 0; k < 4; k++) begin
      switch_cycle[k] = -1;
      for (longint c = mark; c < core_cycle; c++) begin
        logic signed [15:0] v;
        v = dac_history[int'(c % HISTORY)][16*k +: 16];
        if (switch_cycle[k] < 0 && v != e_old)
          switch_cycle[k] = c;
      end
      check(switch_cycle[k] > t1 + 20, $sformatf("lane %0d keeps its output through the early apply", k));
      check(switch_cycle[k] == switch_cycle[0], $sformatf("lane %0d switches at cycle %0d, lane 0 at %0d", k,
                                                          switch_cycle[k], switch_cycle[0]));
    end
    bad = 0;
    for (longint c = switch_cycle[0]; c < core_cycle; c++)
      for (int k = 0; k < 4; k++) begin
        checks++;
        if (dac_history[int'(c % HISTORY)][16*k +: 16] != e_new)
          bad++;
      end
    check(bad == 0, $sformatf("new coefficients hold after the switch (%0d differ)", bad));
    $display("BENCH coefficients switched at cycle %0d", switch_cycle[0]);

    // apply the new NCO values
    pulse_trigger(t2);
    core_wait(300);
    bad = 0;
    for (longint c = t2 + 15; c < t2 + 300; c++)
      for (int k = 0; k < 4; k++) begin
        logic signed [15:0] expected;
        expected = dc_eq(dc, c, k, t2, phase, increment, z0, h_new);
        checks++;
        if (dac_history[int'(c % HISTORY)][16*k +: 16] != expected) begin
          bad++;
          if (bad <= 4)
            $display("CHECK FAILED apply cycle %0d lane %0d got %0d expected %0d", c, k,
                     $signed(dac_history[int'(c % HISTORY)][16*k +: 16]), expected);
        end
      end
    check(bad == 0, $sformatf("NCO apply after the coefficient change (%0d differ)", bad));
    finish_run(1500, 600);
  endtask

  // ------------------------------------------------------------------
  // Test: register ring accesses
  // ------------------------------------------------------------------

  task automatic test_ring_access();
    logic [31:0] value;
    logic [7:0] status;
    logic [55:0] frame;
    int length;
    bit ok;
    logic [31:0] dc;
    logic [31:0] entry;
    longint t0;
    power_up();
    ring_idle_random = 1'b1;

    // reset values
    reg_expect(NODE_TOP, TOP_CTRL, 32'h0000_000E);
    reg_expect(NODE_TOP, TOP_COMMIT, 32'h0);
    reg_expect(NODE_TOP, TOP_STATUS, 32'h0000_0002);
    reg_expect(NODE_TOP, TOP_RATIO_N, 32'h0000_1000);
    reg_expect(NODE_TOP, TOP_RATIO_D, 32'h0000_0800);
    reg_expect(NODE_TOP, TOP_RECIP, 32'h0000_FFFF);
    reg_expect(NODE_TOP, TOP_SEG_START, 32'h0);
    reg_expect(NODE_TOP, TOP_SEG_LEN, 32'h0000_1000);
    for (int k = 1; k <= 4; k++) begin
      reg_expect(k, LANE_NCO_PHASE, 32'h0);
      reg_expect(k, LANE_NCO_INCR, 32'h0);
      reg_expect(k, LANE_TBL_ADDR, 32'h0);
      reg_expect(k, LANE_TBL_DATA, 32'h0);
      reg_expect(k, LANE_STATUS, 32'h0000_0002);
      reg_expect(k, LANE_EQ_COEF0, 32'h0000_4000);
      for (int i = 1; i <= EQ_HALF; i++)
        reg_expect(k, LANE_EQ_COEF0 + 8'(i), 32'h0);
    end

    // write and read back with field masks
    reg_write(NODE_TOP, TOP_CTRL, 32'hFFFF_FFF5);
    reg_expect(NODE_TOP, TOP_CTRL, 32'h0000_0015);
    reg_write(NODE_TOP, TOP_RATIO_N, 32'hABCD_9876);
    reg_expect(NODE_TOP, TOP_RATIO_N, 32'h0000_9876);
    reg_write(NODE_TOP, TOP_RATIO_D, 32'h1234_0F0F);
    reg_expect(NODE_TOP, TOP_RATIO_D, 32'h0000_0F0F);
    reg_write(NODE_TOP, TOP_RECIP, 32'h5555_1111);
    reg_expect(NODE_TOP, TOP_RECIP, 32'h0000_1111);
    reg_write(NODE_TOP, TOP_SEG_START, 32'hFFFF_FFFF);
    reg_expect(NODE_TOP, TOP_SEG_START, 32'h0000_0FF8);
    reg_write(NODE_TOP, TOP_SEG_LEN, 32'hFFFF_EFFF);
    reg_expect(NODE_TOP, TOP_SEG_LEN, 32'h0000_0FF8);
    for (int k = 1; k <= 4; k++) begin
      reg_write(k, LANE_NCO_PHASE, 32'h1111_0000 * k + 32'h0000_0101);
      reg_write(k, LANE_NCO_INCR, 32'hF0F0_0000 + 32'(k));
      reg_write(k, LANE_TBL_ADDR, 32'hFFFF_FF00 + 32'(17 * k));
      reg_write(k, LANE_EQ_COEF0 + 8'(EQ_HALF), 32'hFFFF_8000 + 32'(k));
    end
    for (int k = 1; k <= 4; k++) begin
      reg_expect(k, LANE_NCO_PHASE, 32'h1111_0000 * k + 32'h0000_0101);
      reg_expect(k, LANE_NCO_INCR, 32'hF0F0_0000 + 32'(k));
      reg_expect(k, LANE_TBL_ADDR, 32'(17 * k));
      reg_expect(k, LANE_EQ_COEF0 + 8'(EQ_HALF), 32'h0000_8000 + 32'(k));
    end

    // missing addresses and nodes, read-only registers, long frames
    ring_access(1'b0, NODE_TOP, 8'h08, 32'hCAFE_F00D, 8'h00, value, status);
    check(value == 32'hCAFE_F00D, "read of a missing top address passes unchanged");
    ring_access(1'b0, 2, 8'h05, 32'h0BAD_BEEF, 8'h00, value, status);
    check(value == 32'h0BAD_BEEF, "read of a missing lane address passes unchanged");
    ring_access(1'b1, 3, LANE_EQ_COEF0 + 8'(EQ_HALF + 1), 32'h1234_5678, 8'h00, value, status);
    reg_expect(3, LANE_EQ_COEF0 + 8'(EQ_HALF), 32'h0000_8003);
    for (int node = 5; node <= 6; node++) begin
      ring_access(1'b1, node, 8'h00, 32'h8765_4321, 8'h00, value, status);
      ring_access(1'b0, node, 8'h01, 32'h1357_9BDF, 8'h00, value, status);
      check(value == 32'h1357_9BDF, $sformatf("frame to node %0d comes back unchanged", node));
    end
    ring_access(1'b0, NODE_ALL, LANE_NCO_INCR, 32'h2468_ACE0, 8'h00, value, status);
    check(value == 32'h2468_ACE0, "a read of node 7 comes back unchanged");
    ring_access(1'b1, NODE_TOP, TOP_STATUS, 32'hFFFF_FFFF, ST_ACK, value, status);
    reg_expect(NODE_TOP, TOP_STATUS, 32'h0000_0002);
    ring_access(1'b1, 2, LANE_STATUS, 32'hFFFF_FFFF, ST_ACK, value, status);
    reg_expect(2, LANE_STATUS, 32'h0000_0002);
    ring_send(header(1'b0, 2), LANE_NCO_INCR, 32'h0, 3, 2);
    ring_receive(frame, length, ok);
    check(ok && length == 10 && frame[47:16] == 32'hF0F0_0002 && frame[55:48] == ST_ACK,
          $sformatf("a ten-byte frame is served and passed on (%0d bytes)", length));

    // broadcast writes
    reg_write(NODE_ALL, LANE_NCO_INCR, 32'h0246_8ACE);
    reg_write(NODE_ALL, LANE_NCO_PHASE, 32'h0);
    for (int k = 1; k <= 4; k++)
      reg_expect(k, LANE_NCO_INCR, 32'h0246_8ACE);

    // full table load, then TBL_ADDR has wrapped and TBL_DATA holds the last word
    load_table();
    for (int k = 1; k <= 4; k++)
      reg_expect(k, LANE_TBL_DATA, table_image[255]);

    // two commits back to back: the second is refused
    set_equalizer(NODE_ALL, 16384, 0, 0);
    setup_loop(4096, 2048, 128, 8, 32'(5) << 22, 32'h0);
    ring_send(header(1'b1, NODE_TOP), TOP_COMMIT, COMMIT_DATA, 0, 1);
    ring_send(header(1'b1, NODE_TOP), TOP_COMMIT, COMMIT_DATA, 0, 1, ST_GO);
    ring_receive(frame, length, ok);
    check(ok && frame[55:48] == (ST_ACK | ST_GO), $sformatf("first commit accepted (%h)", frame[55:48]));
    ring_receive(frame, length, ok);
    check(ok && frame[55:48] == (ST_ACK | ST_ERR), $sformatf("second commit refused, GO cleared (%h)",
                                                             frame[55:48]));
    wait_commit_idle();

    // play a constant input with every lane at table entry 5
    dc = {16'(12345), 16'(-4321)};
    host_kind = DATA_DC;
    host_dc = dc;
    host_on = 1'b1;
    wait_words(8);
    core_wait(20);
    pulse_trigger(t0);
    core_wait(60);
    check(dut_dac_data[47:32] == dc_if(dc, 32'(5) << 22), "lane 2 mixes with table entry 5");
    expect_playing(1'b1, 1'b0);

    // a table write while playing waits, and a second one is refused
    entry = {16'(-20000), 16'(15000)};
    reg_write(3, LANE_TBL_ADDR, 32'd5);
    reg_write(3, LANE_TBL_DATA, entry);
    ring_wait(40);
    reg_read(3, LANE_STATUS, value);
    check(value[0], "TBL_BUSY stays set while playing");
    ring_access(1'b1, 3, LANE_TBL_DATA, 32'h7777_7777, ST_ACK | ST_ERR, value, status);
    reg_expect(3, LANE_TBL_ADDR, 32'd6);

    // broadcast table write refused by lane 2 alone
    ring_access(1'b1, NODE_ALL, LANE_TBL_DATA, table_image[0], ST_ACK | ST_ERR, value, status);
    reg_expect(1, LANE_TBL_ADDR, 32'd1);
    reg_expect(3, LANE_TBL_ADDR, 32'd6);
    reg_expect(4, LANE_TBL_ADDR, 32'd1);
    reg_read(4, LANE_STATUS, value);
    check(value[0], "lane 3 holds the broadcast table write while playing");
    check(dut_dac_data[47:32] == dc_if(dc, 32'(5) << 22), "held table write leaves the output alone");

    // lane 3 refuses a write of its own while it holds the broadcast one
    ring_access(1'b1, 4, LANE_TBL_DATA, 32'h5A5A_A5A5, ST_ACK | ST_ERR, value, status);
    reg_expect(4, LANE_TBL_ADDR, 32'd1);
    reg_expect(4, LANE_TBL_DATA, table_image[0]);

    // stop, and the held writes go in
    reg_write(NODE_TOP, TOP_CTRL, TRIG_START | TRIG_APPLY);
    commit();
    ring_wait(20);
    for (int k = 1; k <= 4; k++) begin
      reg_read(k, LANE_STATUS, value);
      check(!value[0], $sformatf("node %0d TBL_BUSY clears after the stop", k));
    end
    expect_playing(1'b0, 1'b0);
    table_image[5] = entry;

    // play again and see the new entry in lane 2 only
    reg_write(NODE_TOP, TOP_CTRL, TRIG_START | TRIG_APPLY | ENABLE);
    commit();
    wait_words(16);
    core_wait(20);
    pulse_trigger(t0);
    core_wait(60);
    check(dut_dac_data[47:32] == dc_if(dc, 32'(5) << 22), "lane 2 mixes with the new entry 5");
    check(dut_dac_data[15:0] != dut_dac_data[47:32], "other lanes keep the old entry 5");
    core_wait(100);
    finish_run(150, 100);
  endtask

  // ------------------------------------------------------------------
  // Test: prefill past full, then a host faster than the reader
  // ------------------------------------------------------------------

  task automatic test_prefill_burst();
    longint t0;
    longint first;
    power_up();
    setup_stream(6144, 2048);
    host_on = 1'b1;
    count_refusals = 1'b1;
    load_table();
    wait_words(4096);
    core_wait(200);
    check(host_word == 4096, $sformatf("prefill stops at 4096 words (%0d)", host_word));
    check(refused_offers > 100, "host offers past full are refused");
    check(!dut_iq_ready, "iq_ready is low with a full ring");
    pulse_trigger(t0);
    wait_frame(200, first);
    check(first == t0 + 24, "first valid output 24 cycles after the trigger edge");
    core_wait(3000);
    check(host_word > 4096 + 1900, $sformatf("input follows the reader (%0d words)", host_word));
    expect_playing(1'b1, 1'b0);
    finish_run(20, 3000);
  endtask

  // ------------------------------------------------------------------
  // Test: input gaps, underflow and recovery
  // ------------------------------------------------------------------

  task automatic test_underflow();
    logic [31:0] value;
    longint t0;
    longint first;
    longint mark;
    int zeros = 0;
    int nonzero = 0;
    int gaps = 0;
    power_up();
    setup_stream(4096, 2048);
    load_table();
    host_gap = 40;
    host_on = 1'b1;
    wait_words(300);
    pulse_trigger(t0);
    mark = core_cycle;
    core_wait(2000);

    // invalid windows give zeros apart from the equalizer's reach
    for (longint c = mark + 1; c < core_cycle - 1; c++) begin
      if (!frame_history[int'((c - 1) % HISTORY)] && !frame_history[int'(c % HISTORY)] &&
          !frame_history[int'((c + 1) % HISTORY)]) begin
        zeros++;
        if (dac_history[int'(c % HISTORY)] != 64'h0)
          nonzero++;
      end
      if (!frame_history[int'(c % HISTORY)])
        gaps++;
    end
    check(gaps > 200, $sformatf("the reader runs dry (%0d gap cycles)", gaps));
    check(zeros > 50 && nonzero == 0, $sformatf("zeros during underflow (%0d checked, %0d not zero)", zeros,
                                                 nonzero));
    expect_playing(1'b1, 1'b1);

    // a table write waits while playback runs with the reader dry and the pipeline empty
    host_on = 1'b0;
    core_wait(100);
    mark = core_cycle;
    reg_write(NODE_ALL, LANE_TBL_ADDR, 32'd40);
    reg_write(NODE_ALL, LANE_TBL_DATA, {16'(-12000), 16'(25000)});
    ring_wait(40);
    for (int k = 1; k <= 4; k++) begin
      reg_read(k, LANE_STATUS, value);
      check(value[0], $sformatf("node %0d holds the table write during underflow", k));
    end
    gaps = 0;
    for (longint c = mark; c < core_cycle; c++)
      if (!frame_history[int'(c % HISTORY)])
        gaps++;
    check(gaps == core_cycle - mark, "no valid output while the table write waits");
    host_on = 1'b1;

    // full-rate input recovers a gapless output
    host_gap = 0;
    core_wait(300);
    mark = core_cycle;
    core_wait(800);
    gaps = 0;
    for (longint c = mark; c < core_cycle; c++)
      if (!frame_history[int'(c % HISTORY)])
        gaps++;
    check(gaps == 0, $sformatf("output recovers without gaps (%0d gap cycles)", gaps));

    // stop, flush, refill and start, which clears UNDERFLOW
    reg_write(NODE_TOP, TOP_CTRL, MODE_STREAM | TRIG_START | TRIG_APPLY);
    commit();
    expect_playing(1'b0, 1'b1);
    host_on = 1'b0;
    reg_write(NODE_TOP, TOP_CTRL, MODE_STREAM | TRIG_START | TRIG_APPLY | ENABLE | FLUSH);
    commit();
    host_gap = 30;
    host_on = 1'b1;
    mark = host_word;
    wait_words(mark + 4096);
    core_wait(50);
    pulse_trigger(t0);
    wait_frame(200, first);
    check(first == t0 + 24, "restart gives output 24 cycles after the trigger edge");
    host_gap = 0;
    core_wait(400);
    expect_playing(1'b1, 1'b0);
    finish_run(20, 1500);
  endtask

  // ------------------------------------------------------------------
  // Test: resets in the middle of traffic
  // ------------------------------------------------------------------

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Count cycles without a valid output over a span
  task automatic count_gaps(input int cycles, output int gaps);
    gaps = 0;
    repeat (cycles) begin
      @(negedge core_clk);
      if (!dut_dac_frame)
        gaps++;
    end
  endtask

  task automatic restart_stream(input int n, input int d);
    longint t0;
    longint first;
    longint mark;
    setup_stream(n, d);
    mark = host_word;
    wait_words(mark + 600);
    pulse_trigger(t0);
    wait_frame(200, first);
    check(first == t0 + 24, "output 24 cycles after the trigger edge");
  endtask

  // status copy renewal, 6 ring cycles
  localparam realtime STATUS_RENEWAL = 300.0;

  // Read STATUS back to back through a core reset of a number of core cycles, with a stream that has
  // underflowed before the reset
  task automatic status_through_core_reset(input int cycles);
    logic [55:0] frame;
    int length;
    bit ok;
    logic [31:0] value;
    longint t0;
    realtime asserted;
    realtime released;
    realtime taken;
    bit done = 1'b0;
    int reads = 0;
    int early = 0;
    int unready = 0;
    int ready_after = 0;

    // run a stream of 50 words dry
    host_on = 1'b0;
    reg_write(NODE_TOP, TOP_CTRL, MODE_STREAM | TRIG_START | TRIG_APPLY | ENABLE | FLUSH);
    commit();
    host_limit = host_word + 50;
    host_on = 1'b1;
    wait_words(host_limit);
    pulse_trigger(t0);
    core_wait(400);
    reg_expect(NODE_TOP, TOP_STATUS, 32'h0000_000E);

    // queue reads and reset the core under them
    ring_flush_returns();
    status_read_times.delete();
    record_status = 1'b1;
    fork
      while (!done) begin
        ring_send(header(1'b0, NODE_TOP), TOP_STATUS, 32'h0, 0, 1);
        reads++;
      end
      begin
        ring_wait(30);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        asserted = $realtime;
        core_wait(cycles);
        core_rst_n = 1'b1;
        released = $realtime;
        ring_wait(80);
        done = 1'b1;
      end
    join
    record_status = 1'b0;
    check(status_read_times.size() == reads, $sformatf("%0d STATUS reads sent, %0d seen at the top", reads,
                                                       status_read_times.size()));

    // check every read against the reset
    for (int i = 0; i < reads; i++) begin
      ring_receive(frame, length, ok);
      value = frame[47:16];
      taken = i < status_read_times.size() ? status_read_times[i] : 0.0;
      check(ok && frame[55:48] == ST_ACK, $sformatf("STATUS read %0d returns with ACK", i));
      if (taken < asserted) begin
        early++;
        check(value == 32'h0000_000E,
              $sformatf("STATUS %h at %.1f ns before the core reset, expected 0000000e", value, taken));
      end
      if (!value[1]) begin
        unready++;
        check(value[3:2] == 2'b00,
              $sformatf("STATUS %h at %.1f ns: PLAYING and UNDERFLOW read 0 while CORE_READY is 0", value, taken));
      end
      if (taken > released && value[1]) begin
        ready_after++;
        check(value[3:2] == 2'b00,
              $sformatf("STATUS %h at %.1f ns after the release shows no copy from before the reset", value, taken));
      end
      if (taken > asserted + STATUS_RENEWAL)
        check(value[3:2] == 2'b00, $sformatf("STATUS %h at %.1f ns, %.1f ns after the core reset asserts: %s", value,
                                             taken, taken - asserted, "PLAYING and UNDERFLOW read 0"));
    end
    check(early > 0 && unready > 0 && ready_after > 0,
          $sformatf("STATUS reads span the reset (%0d before, %0d with CORE_READY 0, %0d ready after)", early,
                    unready, ready_after));
    $display("BENCH %0d STATUS reads through a core reset of %0d cycles, %.1f ns to %.1f ns", reads, cycles, asserted,
             released);
    host_limit = -1;
  endtask

  task automatic test_reset_traffic();
    logic [31:0] value;
    int gaps;
    longint t0;
    longint mark;

    // random inputs while both domains are held in reset
    fork
      power_up();
      begin
        wait (compare_on);
        repeat (8) begin
          @(negedge ring_clk);
          ring_in_frame = random_next() % 3 == 0;
          ring_in_data = 8'(random_next());
        end
        ring_in_frame = 1'b0;
      end
      begin
        wait (compare_on);
        host_gap = 50;
        host_on = 1'b1;
        trigger = 1'b1;
        core_wait(4);
        trigger = 1'b0;
        host_on = 1'b0;
      end
    join
    host_gap = 10;
    ring_wait(20);
    ring_flush_returns();
    load_table();
    host_on = 1'b1;
    restart_stream(5120, 2048);
    core_wait(random_range(200, 600));

    // core reset alone, with a ring read in flight
    fork
      begin
        repeat (3)
          reg_expect(2, LANE_EQ_COEF0, 32'(13000));
      end
      begin
        core_wait(random_range(0, 300));
        core_reset(4);
        $display("BENCH core reset ends at cycle %0d", core_cycle);
        mark = cycles_compared;
        core_wait(60);
        check(cycles_compared - mark == 60, "the outputs right after the core reset are compared");
      end
    join
    core_wait(60);
    check(!dut_dac_frame, "core reset stops playback");
    for (int k = 0; k < 4; k++) begin
      int live = 0;
      for (longint c = core_reset_from - 16; c < core_reset_from; c++)
        if (frame_history[int'(c % HISTORY)] && dac_history[int'(c % HISTORY)][16*k +: 16] != 16'h0)
          live++;
      check(live >= 12, $sformatf("lane %0d carries samples up to the core reset (%0d of 16 cycles)", k, live));
    end
    expect_playing(1'b0, 1'b0);
    reg_expect(NODE_TOP, TOP_RATIO_N, 32'd5120);
    reg_expect(4, LANE_EQ_COEF0 + 8'd1, 32'd2500);
    restart_stream(5120, 2048);
    core_wait(200);

    // ring reset alone in the middle of a frame, with playback running on
    fork
      ring_send(header(1'b0, NODE_TOP), TOP_STATUS, 32'h0, 0, 1);
      begin
        ring_wait(random_range(1, 6));
        ring_reset(8);
        $display("BENCH ring reset ends at cycle %0d", core_cycle);
      end
      count_gaps(200, gaps);
    join
    check(gaps == 0, $sformatf("ring reset leaves playback alone (%0d gaps)", gaps));
    ring_wait(4);
    ring_flush_returns();
    reg_expect(NODE_TOP, TOP_RATIO_N, 32'h0000_1000);
    reg_expect(NODE_TOP, TOP_CTRL, 32'h0000_000E);
    reg_expect(1, LANE_EQ_COEF0, 32'h0000_4000);
    expect_playing(1'b1, 1'b0);
    core_wait(200);

    // both resets together at their minimum lengths
    fork
      core_reset(4);
      ring_reset(8);
    join
    ring_wait(4);
    ring_flush_returns();
    expect_playing(1'b0, 1'b0);
    restart_stream(4096, 1111);
    count_gaps(300, gaps);
    check(gaps == 0, "playback after both resets");

    // with test_mode high the pin resets pass straight through the synchronizers
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_wait(2);
    test_mode = 1'b1;
    core_wait(4);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(2);
    ring_flush_returns();
    reg_expect(NODE_TOP, TOP_STATUS, 32'h0000_0002);
    restart_stream(4096, 2048);
    count_gaps(200, gaps);
    check(gaps == 0, "playback with the reset synchronizers bypassed");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_wait(2);
    test_mode = 1'b0;
    ring_wait(8);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(4);
    ring_flush_returns();
    expect_playing(1'b0, 1'b0);

    // STATUS through a core reset and through one of about 170 ring cycles
    status_through_core_reset(100);
    status_through_core_reset(980);
    finish_run(20, 900);
  endtask

  // ------------------------------------------------------------------
  // Test: resets swept over the cycles of a commit and of a table write
  // ------------------------------------------------------------------

  task automatic test_reset_sweep();
    logic [55:0] frame;
    int length;
    bit ok;
    logic [31:0] value;
    logic [31:0] dc;
    longint t0;
    int iterations = 0;
    longint words;
    string outcome;
    dc = {16'(-15000), 16'(21000)};
    power_up();
    setup_loop(4096, 2048, 0, 16, 32'h0, 32'h0010_0000);
    load_table();
    host_kind = DATA_DC;
    host_dc = dc;
    host_on = 1'b1;

    // core reset over a commit handshake, one core cycle at a time
    outcome = "";
    for (int i = 0; i < 56; i++) begin
      reg_write(NODE_TOP, TOP_SEG_LEN, 32'(8 * (2 + i % 4)));
      fork
        ring_send(header(1'b1, NODE_TOP), TOP_COMMIT, 32'h0, 0, 1);
        begin
          // the frame comes back to the top about 12 ring cycles after it starts
          ring_wait(11);
          #10.0;
          repeat (i) @(negedge core_clk);
          core_reset(4);
        end
      join
      ring_receive(frame, length, ok);
      check(ok, "commit frame returns");
      wait_commit_idle();
      words = host_word;
      core_wait(60);
      outcome = {outcome, $sformatf(" %0d", host_word - words)};
      iterations++;
    end
    $display("BENCH core reset swept over a commit at cycle %0d, words taken after each step:%s", core_cycle,
             outcome);

    // ring reset over a commit handshake, one ring cycle at a time
    outcome = "";
    for (int i = 0; i < 20; i++) begin
      reg_write(NODE_TOP, TOP_CTRL, TRIG_START | TRIG_APPLY | ENABLE | FLUSH);
      reg_write(NODE_TOP, TOP_SEG_LEN, 32'(8 * (2 + i % 3)));
      fork
        ring_send(header(1'b1, NODE_TOP), TOP_COMMIT, 32'h0, 0, 1);
        begin
          ring_wait(i);
          ring_reset(8);
        end
      join
      ring_wait(4);
      ring_flush_returns();
      wait_commit_idle();
      words = host_word;
      core_wait(60);
      outcome = {outcome, $sformatf(" %0d", host_word - words)};
      iterations++;
    end
    $display("BENCH ring reset swept over a commit at cycle %0d, words taken after each step:%s", core_cycle,
             outcome);

    // core reset over lane 0's table write, one core cycle at a time
    for (int i = 0; i < 40; i++) begin
      reg_write(NODE_ALL, LANE_TBL_ADDR, 32'(64 + i));
      fork
        ring_send(header(1'b1, NODE_ALL), LANE_TBL_DATA, {16'(-700 * i), 16'(900 * i - 20000)}, 0, 1);
        begin
          ring_wait(7);
          #50.0;
          repeat (i) @(negedge core_clk);
          core_reset(4);
        end
      join
      ring_receive(frame, length, ok);
      check(ok, "table frame returns");
      wait_table_idle(4);
      iterations++;
    end
    $display("BENCH core reset swept over a table write at cycle %0d", core_cycle);

    // ring reset over a table write, one ring cycle at a time
    for (int i = 0; i < 18; i++) begin
      reg_write(NODE_ALL, LANE_TBL_ADDR, 32'(128 + i));
      fork
        ring_send(header(1'b1, NODE_ALL), LANE_TBL_DATA, {16'(1100 * i - 9000), 16'(-1300 * i)}, 0, 1);
        begin
          ring_wait(i);
          ring_reset(8);
        end
      join
      ring_wait(4);
      ring_flush_returns();
      wait_table_idle(4);
      iterations++;
    end
    $display("BENCH ring reset swept over a table write at cycle %0d", core_cycle);

    // play every table entry once; the comparison shows which writes were done
    setup_loop(4096, 2048, 0, 16, 32'h0, 32'h0010_0000);
    core_wait(40);
    pulse_trigger(t0);
    core_wait(24 + 300);
    expect_playing(1'b1, 1'b0);
    check(iterations == 56 + 20 + 40 + 18, "every sweep step ran");
    finish_run(300, 280);
  endtask

  // ------------------------------------------------------------------
  // Test: a trigger and an access in the first cycle after each reset
  // ------------------------------------------------------------------

  // Release the core reset with the trigger high over the first three edges
  task automatic core_reset_with_trigger(input int cycles, input int trigger_from, input int trigger_to,
                                         output longint release_edge);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = core_cycle;
    for (int e = 1; e <= 4; e++) begin
      trigger = (e >= trigger_from && e <= trigger_to);
      @(negedge core_clk);
      if (e < 3)
        check(!dut_iq_ready, $sformatf("iq_ready low at edge %0d after the core reset", e));
    end
    trigger = 1'b0;
  endtask

  task automatic test_reset_first();
    logic [55:0] frame;
    int length;
    bit ok;
    logic [31:0] value;
    logic [7:0] status;
    longint release_edge;
    longint trigger_edge;
    longint first;
    int gaps;
    power_up();
    fork
      load_table();
      begin
        host_on = 1'b1;
        wait_words(4096);
        core_wait(20);
        host_on = 1'b0;
      end
    join
    check(host_word == 4096, "the whole ring is loaded");

    // core reset with the trigger taken at the third edge and a commit in the next ring cycle
    fork
      core_reset_with_trigger(4, 1, 3, release_edge);
      begin
        @(posedge core_rst_n);
        ring_access(1'b1, NODE_TOP, TOP_COMMIT, 32'h0, ST_ACK | ST_GO, value, status);
        wait_commit_idle();
      end
    join
    first = first_frame_since(release_edge);
    check(first == release_edge + 3 + 24, $sformatf("trigger taken at the third edge (output at %0d, release %0d)",
                                                    first, release_edge));
    count_gaps(200, gaps);
    check(gaps == 0, "loop playback after the core reset");

    // a trigger at the second edge only is ignored
    core_reset_with_trigger(4, 2, 2, release_edge);
    count_gaps(100, gaps);
    check(gaps == 100, "trigger at the second edge is ignored");
    expect_playing(1'b0, 1'b0);

    // ring reset and a read in the first ring cycle
    ring_reset(8);
    @(negedge ring_clk);
    ring_access(1'b0, NODE_TOP, TOP_STATUS, 32'h0, ST_ACK, value, status);
    check(value == 32'h0000_0000, $sformatf("STATUS in the first ring cycle after the ring reset %h", value));
    ring_access(1'b0, NODE_TOP, TOP_STATUS, 32'h0, ST_ACK, value, status);
    check(value == 32'h0000_0002, $sformatf("STATUS once CORE_READY is synchronized %h", value));
    reg_expect(4, LANE_STATUS, 32'h0000_0002);

    // read lane 0 at the first chance, while its CORE_READY synchronizer still refills
    ring_reset(8);
    @(negedge ring_clk);
    ring_access(1'b0, 1, LANE_STATUS, 32'h0, ST_ACK, value, status);
    check(value == 32'h0000_0000, $sformatf("lane 0 STATUS in the first ring cycle after the ring reset %h", value));
    reg_expect(1, LANE_STATUS, 32'h0000_0002);

    // Start a frame one ring edge early. B0 is lost, and the six bytes that the ring takes look
    // like a write to lane 0 NCO_PHASE without a status byte, so no node may write or set ACK.
    ring_reset(8);
    ring_send(header(1'b0, NODE_TOP), 8'h90, 32'h5A3C_9600, 0, 1);
    ring_receive(frame, length, ok);
    check(ok && length == 6 && frame[47:0] == 48'h005A_3C96_0090,
          $sformatf("the rest of an early frame passes unchanged (%0d bytes, %h)", length, frame[47:0]));
    reg_expect(1, LANE_NCO_PHASE, 32'h0);

    // both resets together, then a trigger and a commit at the first chance
    fork
      core_reset_with_trigger(4, 1, 3, release_edge);
      begin
        ring_reset(8);
        @(negedge ring_clk);
        ring_access(1'b1, NODE_TOP, TOP_COMMIT, 32'h0, ST_ACK | ST_GO, value, status);
        wait_commit_idle();
      end
    join
    first = first_frame_since(release_edge);
    check(first == release_edge + 3 + 24, $sformatf("trigger taken at the third edge after both resets (output at %0d, release %0d)",
                                                    first, release_edge));
    count_gaps(100, gaps);
    check(gaps == 0, "loop playback after both resets");

    // accesses during a long core reset are refused, the first one after it is taken
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (1500) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        ring_wait(6);
        ring_access(1'b1, NODE_TOP, TOP_COMMIT, COMMIT_DATA, ST_ACK | ST_ERR, value, status);
        reg_write(NODE_ALL, LANE_TBL_ADDR, 32'd9);
        for (int k = 1; k <= 4; k++) begin
          reg_expect(k, LANE_STATUS, 32'h0000_0000);
          ring_access(1'b1, k, LANE_TBL_DATA, 32'h1234_5678 + 32'(k), ST_ACK | ST_ERR, value, status);
          reg_expect(k, LANE_TBL_ADDR, 32'd9);
        end
        reg_read(NODE_TOP, TOP_STATUS, value);
        check(value[1] == 1'b0, "CORE_READY reads 0 during the core reset");
        check(!core_rst_n, "every access above falls within the core reset");
      end
    join
    @(negedge ring_clk);
    ring_access(1'b1, 2, LANE_TBL_DATA, table_image[9], ST_ACK, value, status);
    wait_table_idle(2);
    reg_expect(2, LANE_TBL_ADDR, 32'd10);
    reg_read(NODE_TOP, TOP_STATUS, value);
    check(value[1] == 1'b1, "CORE_READY reads 1 after the core reset");
    for (int k = 1; k <= 4; k++)
      reg_expect(k, LANE_STATUS, 32'h0000_0002);

    // A commit taken just before a core reset is served after it with the values of its own frame.
    // A lane write with GO set in B6 passes the lanes meanwhile, and must not reload a transfer register.
    set_equalizer(NODE_ALL, 9000, 3500, -1200);
    fork
      ring_send(header(1'b1, NODE_TOP), TOP_COMMIT, COMMIT_DATA, 0, 1);
      begin
        ring_wait(8);
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    ring_receive(frame, length, ok);
    check(ok && frame[55:48] == (ST_ACK | ST_GO), $sformatf("commit accepted before the core reset (%h)", frame[55:48]));
    set_equalizer(1, 16384, 0, 0);
    ring_access(1'b1, 1, LANE_NCO_INCR, 32'h0, ST_ACK | ST_GO, value, status, ST_GO);
    reg_read(NODE_TOP, TOP_STATUS, value);
    check(value[1:0] == 2'b01, $sformatf("the commit waits for the end of the core reset (STATUS %h)", value));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_commit_idle();
    pulse_trigger(trigger_edge);
    wait_frame(200, first);
    check(first == trigger_edge + 24, $sformatf("output at %0d after the trigger at edge %0d", first, trigger_edge));
    count_gaps(300, gaps);
    check(gaps == 0, "loop playback with the coefficients committed before the core reset");
    finish_run(50, 550);
  endtask

  // ------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_reports=%d", max_reports));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng_state = seed * 32'h9E37_79B1 + 32'h7F4A_7C15;
    if (rng_state == 0)
      rng_state = 1;
    $display("BENCH test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "burst64": test_sustained(4096, 64);
      "burst_frac": test_sustained(10007, 1000);
      "loop": test_loop();
      "hop": test_nco_hop();
      "commit": test_eq_commit();
      "ring": test_ring_access();
      "prefill": test_prefill_burst();
      "gaps": test_underflow();
      "resets": test_reset_traffic();
      "reset_sweep": test_reset_sweep();
      "after_reset": test_reset_first();
      default: begin
        $display("BENCH unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // Stop a run that hangs
  initial begin
    #2_000_000.0;
    $display("BENCH %s: watchdog after 2 ms of simulated time", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
