// Status loop unit bench
`timescale 1ns/1ps
module status_tb;

  localparam realtime CORE_HALF = 4.34;
  localparam realtime RING_PHASE = 3.14;
  localparam realtime RING_HALF = 25.0;
  localparam realtime SHORT_RESET = 34.72;
  localparam realtime LONG_RESET = 2000.0;
  localparam realtime RENEWAL = 300.0;
  localparam realtime DELAY_STEP = 0.5;
  localparam int DELAY_STEPS = 101;

  logic       ring_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [7:0] ring_in_data = 8'h02;
  logic       ring_in_frame = 1'b0;
  logic [7:0] lane_data;
  logic       lane_frame;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;
  logic       playing = 1'b0;
  logic       underflow = 1'b0;

  top_ring_node dut (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .lane_out_data (lane_data),
    .lane_out_frame(lane_frame),
    .lane_in_data  (lane_data),
    .lane_in_frame (lane_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .playing       (playing),
    .underflow     (underflow),
    .commit_take   (),
    .cfg_mode      (),
    .cfg_trig_start(),
    .cfg_trig_apply(),
    .cfg_enable    (),
    .cfg_flush     (),
    .cfg_ratio_n   (),
    .cfg_ratio_d   (),
    .cfg_recip     (),
    .cfg_seg_start (),
    .cfg_seg_len   ()
  );

  // Rising core edges fall on multiples of 8.68 ns and rising ring edges on 3.14 ns + k x 50 ns, so
  // the two never meet, and over 217 ring cycles the ring edge falls at every 40 ps step of the core
  // cycle.
  initial
    forever begin
      core_clk = 1'b1;
      #CORE_HALF;
      core_clk = 1'b0;
      #CORE_HALF;
    end

  initial begin
    #RING_PHASE;
    forever begin
      ring_clk = 1'b1;
      #RING_HALF;
      ring_clk = 1'b0;
      #RING_HALF;
    end
  end

  // ------------------------------------------------------------------
  // Bookkeeping
  // ------------------------------------------------------------------

  localparam int COPY_EDGE = 0;
  localparam int NOT_READY = 1;
  localparam int AFTER_RESET = 2;
  localparam int RENEWAL_DONE = 3;
  localparam int COVERAGE = 4;

  int    checks = 0;
  int    failures = 0;
  int    failures_of [5] = '{0, 0, 0, 0, 0};
  int    copies = 0;
  int    reads = 0;
  string step = "start-up";

  function automatic string kind_name(input int kind);
    case (kind)
      COPY_EDGE: return "copy edge";
      NOT_READY: return "read while not ready";
      AFTER_RESET: return "read after the reset showed";
      RENEWAL_DONE: return "renewal";
      default: return "coverage";
    endcase
  endfunction

  // Count a failed check under its kind and print the first few of each kind
  function automatic void check(input bit ok, input int kind, input string what);
    checks++;
    if (!ok) begin
      failures++;
      failures_of[kind]++;
      if (failures_of[kind] <= 4)
        $display("STATUS CHECK FAILED at %.3f ns, %s, %s: %s", $realtime, step, kind_name(kind), what);
    end
  endfunction

  // ------------------------------------------------------------------
  // Transfer register against the ring copy
  // ------------------------------------------------------------------

  bit      watch_on = 1'b0;
  int      transfer_changes = 0;
  realtime transfer_changed = 0.0;
  int      changes_at_edge = 0;
  bit      copy_next = 1'b0;

  always @(dut.status_transfer) begin
    transfer_changes++;
    transfer_changed = $realtime;
  end

  // Sample the copy condition in the middle of the ring cycle, where the ring flops are settled.
  always @(negedge ring_clk)
    copy_next = dut.status_req && dut.status_ack_ring;

  // Check each copy edge 1 ps after it, which takes in a change at the edge itself. No rising core
  // edge falls within 20 ps of a rising ring edge.
  always @(posedge ring_clk) begin
    #0.001;
    if (watch_on && copy_next) begin
      copies++;
      check(transfer_changes == changes_at_edge, COPY_EDGE,
            $sformatf("status_transfer changed at %.3f ns, in the ring cycle of the copy edge", transfer_changed));
    end
    changes_at_edge = transfer_changes;
  end

  // ------------------------------------------------------------------
  // STATUS read path
  // ------------------------------------------------------------------

  logic [3:0] status;
  event       status_taken;
  bit         after_reset = 1'b0;
  bit         reset_shown = 1'b0;
  int         unready_reads = 0;
  int         ready_reads_after = 0;

  // Read the STATUS value that a frame would take at the next ring edge. The ring input rests on
  // address 2, which selects STATUS.
  always @(negedge ring_clk) begin
    status = dut.read_value[3:0];
    if (watch_on) begin
      reads++;
      check(status[1] || status[3:2] == 2'b00, NOT_READY,
            $sformatf("STATUS %h: PLAYING and UNDERFLOW read 0 while CORE_READY is 0", status));
      if (!status[1] && after_reset)
        reset_shown = 1'b1;
      if (!status[1])
        unready_reads++;
      if (reset_shown && status[1]) begin
        ready_reads_after++;
        check(status[3:2] == 2'b00, AFTER_RESET,
              $sformatf("STATUS %h: a copy from before the core reset after CORE_READY showed the reset", status));
      end
    end
    -> status_taken;
  end

  // ------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------

  // Set PLAYING and UNDERFLOW and wait until STATUS shows them
  task automatic raise_status();
    int n = 0;
    after_reset = 1'b0;
    reset_shown = 1'b0;
    playing = 1'b1;
    underflow = 1'b1;
    while (status != 4'b1110 && n < 18) begin
      @(status_taken);
      n++;
    end
    check(status == 4'b1110, RENEWAL_DONE,
          $sformatf("STATUS %h within three renewals of PLAYING and UNDERFLOW set", status));
  endtask

  // Pull the core reset for a time and clear PLAYING and UNDERFLOW with it, as the core does
  task automatic core_reset(input realtime length);
    core_rst_n = 1'b0;
    after_reset = 1'b1;
    playing = 1'b0;
    underflow = 1'b0;
    #length;
    core_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    int copies_before;
    int hazards_before;
    string hazard_delays;
    realtime delay;
    realtime caught;

    // reset both sides and let the loop run
    #500.0;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(4 * RENEWAL);
    watch_on = 1'b1;
    $display("STATUS loop running at %.3f ns", $realtime);

    // long core reset with PLAYING and UNDERFLOW set
    step = "long core reset";
    raise_status();
    core_reset(LONG_RESET);
    #(2 * RENEWAL);
    check(status[3:2] == 2'b00, RENEWAL_DONE, $sformatf("STATUS %h two renewals after a long core reset", status));
    check(unready_reads > 20 && ready_reads_after > 0, COVERAGE,
          $sformatf("CORE_READY seen at 0 in %0d reads and at 1 after the release in %0d", unready_reads,
                    ready_reads_after));
    $display("STATUS long core reset: %0d reads with CORE_READY 0, %0d after the release, %0d failures",
             unready_reads, ready_reads_after, failures);

    // short core resets swept over the ring cycle after the acknowledge is caught
    copies_before = copies;
    hazard_delays = "";
    for (int i = 0; i < DELAY_STEPS; i++) begin
      hazards_before = failures_of[COPY_EDGE];
      delay = DELAY_STEP * i;
      step = $sformatf("core reset %.1f ns after the catching edge", delay);
      raise_status();
      @(posedge dut.u_status_ack_sync.stage1);
      caught = $realtime;
      #delay;
      core_reset(SHORT_RESET);
      #(2 * RENEWAL);
      check(status[3:2] == 2'b00, RENEWAL_DONE, $sformatf("STATUS %h two renewals after the core reset", status));
      if (failures_of[COPY_EDGE] > hazards_before)
        hazard_delays = {hazard_delays, $sformatf(" %.1f", delay)};
      if (i % 10 == 0)
        $display("STATUS sweep: reset %.1f ns after the edge at %.3f ns, %0d copies, %0d failures", delay, caught,
                 copies - copies_before, failures);
    end
    check(copies - copies_before >= 2 * DELAY_STEPS, COVERAGE,
          $sformatf("%0d copy edges checked over the sweep", copies - copies_before));

    if (hazard_delays != "")
      $display("STATUS sweep: status_transfer changed before a copy edge for the delays (ns)%s", hazard_delays);
    for (int kind = 0; kind < 5; kind++)
      $display("STATUS %0d failures of kind %s", failures_of[kind], kind_name(kind));

    // verdict
    if (failures == 0)
      $display("STATUS PASS: %0d checks, %0d copy edges, %0d reads", checks, copies, reads);
    else
      $display("STATUS FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2_000_000.0;
    $display("STATUS FAIL: watchdog after 2 ms, %0d checks, %0d failures", checks, failures);
    $finish;
  end

endmodule
