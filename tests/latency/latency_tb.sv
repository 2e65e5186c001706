// Moira-DUC latency measurement
`timescale 1ns/1ps

// Probe points inside the design
`define BANK(b) dut.u_segment.u_memory.g_bank[b].u_sram.u_macro
`define PHI(k) dut.u_lane``k.u_nco.phi

module latency_tb;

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
  logic        iq_ready;
  logic [63:0] dac_data;
  logic        dac_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [9:0]  scan_out;

  moira_duc dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .iq_valid(iq_valid),
    .iq_data(iq_data),
    .iq_ready(iq_ready),
    .dac_data(dac_data),
    .dac_frame(dac_frame),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .trigger(trigger),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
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

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ------------------------------------------------------------------
  // Probes
  // ------------------------------------------------------------------

  // edge of the first read strobe of each bank; the counter still holds the previous edge here
  longint read_edge [8];
  logic [7:0] bank_clk;
  logic [7:0] bank_read;

  assign bank_clk = {`BANK(7).A_CLK, `BANK(6).A_CLK, `BANK(5).A_CLK, `BANK(4).A_CLK,
                     `BANK(3).A_CLK, `BANK(2).A_CLK, `BANK(1).A_CLK, `BANK(0).A_CLK};
  assign bank_read = {`BANK(7).A_MEN & `BANK(7).A_REN, `BANK(6).A_MEN & `BANK(6).A_REN,
                      `BANK(5).A_MEN & `BANK(5).A_REN, `BANK(4).A_MEN & `BANK(4).A_REN,
                      `BANK(3).A_MEN & `BANK(3).A_REN, `BANK(2).A_MEN & `BANK(2).A_REN,
                      `BANK(1).A_MEN & `BANK(1).A_REN, `BANK(0).A_MEN & `BANK(0).A_REN};

  for (genvar b = 0; b < 8; b++) begin : g_probe
    always @(posedge bank_clk[b])
      if (bank_read[b] && read_edge[b] < 0)
        read_edge[b] = core_cycle + 1;
  end

  logic [31:0] phi [4];
  assign phi[0] = `PHI(0);
  assign phi[1] = `PHI(1);
  assign phi[2] = `PHI(2);
  assign phi[3] = `PHI(3);

  longint dac_edge [4];
  longint apply_edge [4];
  logic [31:0] apply_phase = 32'h1357_2468;
  bit watch_dac = 1'b0;
  bit watch_apply = 1'b0;

  always @(negedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (watch_dac && dac_edge[k] < 0 && dac_data[16*k +: 16] != 16'h0)
        dac_edge[k] = core_cycle;
      if (watch_apply && apply_edge[k] < 0 && phi[k] == apply_phase)
        apply_edge[k] = core_cycle;
    end
  end

  // ------------------------------------------------------------------
  // Ring access
  // ------------------------------------------------------------------

  logic [7:0] returned [7];
  int returned_count = 0;
  int returned_frames = 0;

  always @(negedge ring_clk) begin
    if (ring_out_frame) begin
      if (returned_count < 7)
        returned[returned_count] = ring_out_data;
      returned_count++;
    end else if (returned_count > 0) begin
      returned_frames++;
      returned_count = 0;
    end
  end

  // Write one register and wait for the frame to come back
  task automatic ring_write(input int node, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [7];
    int frames;
    bytes = '{{1'b1, 3'(node), 4'h0}, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    frames = returned_frames;
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    wait (returned_frames > frames);
  endtask

  // Commit and give the handshake time to finish
  task automatic commit();
    ring_write(0, 8'h01, 32'h0);
    repeat (30) @(negedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // Measurement
  // ------------------------------------------------------------------

  initial begin
    int read_bound = 30;
    int apply_bound = 5;
    int read_latency [4];
    int apply_latency [4];
    longint t0;
    bit ok = 1'b1;
    void'($value$plusargs("read_bound=%d", read_bound));
    void'($value$plusargs("apply_bound=%d", apply_bound));
    for (int k = 0; k < 4; k++) begin
      dac_edge[k] = -1;
      apply_edge[k] = -1;
    end
    for (int b = 0; b < 8; b++)
      read_edge[b] = -1;

    // reset both domains twice, so that the reset synchronizers see a falling edge
    #2.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #450.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // stream at R = 2 with the NCO at a fixed phase and entry 0 of the table at full scale
    $display("LATENCY configuring");
    ring_write(0, 8'h00, 32'h0F);
    ring_write(0, 8'h03, 32'd4096);
    ring_write(0, 8'h04, 32'd2048);
    ring_write(0, 8'h05, 32'd65535);
    ring_write(7, 8'h00, 32'h0);
    ring_write(7, 8'h01, 32'h0);
    ring_write(7, 8'h02, 32'h0);
    ring_write(7, 8'h03, {16'h0000, 16'h7FFF});
    ring_write(7, 8'h08, 32'h4000);
    ring_write(7, 8'h09, 32'h0);
    ring_write(7, 8'h0A, 32'h0);
    commit();

    // exactly four words, so a single window is available
    for (int i = 0; i < 4; i++) begin
      @(negedge core_clk);
      iq_valid = 1'b1;
      iq_data = {2{16'h0000, 16'(10000 + 1000 * i)}};
      do
        @(posedge core_clk);
      while (!iq_ready);
      #1.0;
      iq_valid = 1'b0;
    end
    repeat (20) @(negedge core_clk);

    // one window from the SRAM read strobe to the DAC port
    for (int b = 0; b < 8; b++)
      read_edge[b] = -1;
    watch_dac = 1'b1;
    @(negedge core_clk);
    trigger = 1'b1;
    t0 = core_cycle + 1;
    @(negedge core_clk);
    trigger = 1'b0;
    repeat (60) @(negedge core_clk);
    $display("LATENCY first window: trigger at edge %0d, output at edges %0d %0d %0d %0d", t0, dac_edge[0],
             dac_edge[1], dac_edge[2], dac_edge[3]);
    for (int k = 0; k < 4; k++) begin
      // lane k's window starts at sample k/2 of word 0 at R = 2, so it covers words 0 to 2 at most
      longint last_read = -1;

      for (int b = 0; b < 3; b++)
        if (read_edge[b] > last_read)
          last_read = read_edge[b];
      read_latency[k] = (dac_edge[k] < 0 || last_read < 0) ? -1 : int'(dac_edge[k] - last_read);
    end

    // trigger to NCO apply
    ring_write(0, 8'h00, 32'h0D);
    ring_write(7, 8'h00, apply_phase);
    commit();
    watch_apply = 1'b1;
    @(negedge core_clk);
    trigger = 1'b1;
    t0 = core_cycle + 1;
    @(negedge core_clk);
    trigger = 1'b0;
    repeat (20) @(negedge core_clk);
    for (int k = 0; k < 4; k++)
      apply_latency[k] = apply_edge[k] < 0 ? -1 : int'(apply_edge[k] - t0);

    // report
    for (int b = 0; b < 8; b++)
      if (read_edge[b] >= 0)
        $display("LATENCY bank %0d read at edge %0d, trigger at edge %0d", b, read_edge[b], t0);
    for (int k = 0; k < 4; k++) begin
      $display("LATENCY lane %0d: SRAM read to DAC %0d cycles (bound %0d), trigger to NCO apply %0d cycles (bound %0d)",
               k, read_latency[k], read_bound, apply_latency[k], apply_bound);
      if (read_latency[k] < 0 || read_latency[k] > read_bound || read_latency[k] != read_latency[0]) begin
        $display("LATENCY lane %0d: read to DAC latency missing, above the bound or unlike lane 0", k);
        ok = 1'b0;
      end
      if (apply_latency[k] < 0 || apply_latency[k] > apply_bound || apply_latency[k] != apply_latency[0]) begin
        $display("LATENCY lane %0d: trigger to apply latency missing, above the bound or unlike lane 0", k);
        ok = 1'b0;
      end
    end
    if (ok)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #200_000.0;
    $display("LATENCY watchdog");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
