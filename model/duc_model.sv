// Moira-DUC reference model
`timescale 1ns/1ps
module duc_model
  import duc_model_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        iq_valid,
  input  logic [63:0] iq_data,
  output logic        iq_ready,
  output logic [63:0] dac_data,
  output logic        dac_frame,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        trigger,
  input  logic        test_mode
);

  localparam logic [1:0] BANK_IDLE = 2'd0;
  localparam logic [1:0] BANK_READ = 2'd1;
  localparam logic [1:0] BANK_WRITE = 2'd2;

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
  localparam logic [7:0] LANE_EQ_COEF = 8'h08;

  // ------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------

  logic [1:0] core_sync;
  logic [1:0] ring_sync;
  logic       core_rst_top;
  logic       ring_rst_top;
  logic       core_stage;
  logic       ring_stage;
  logic       core_rst_lane;
  logic       ring_rst_lane;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_sync <= 2'b00;
    else
      core_sync <= {core_sync[0], 1'b1};

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_sync <= 2'b00;
    else
      ring_sync <= {ring_sync[0], 1'b1};

  assign core_rst_top = test_mode ? core_rst_n : core_sync[1];
  assign ring_rst_top = test_mode ? ring_rst_n : ring_sync[1];

  always_ff @(posedge core_clk or negedge core_rst_top)
    if (!core_rst_top)
      core_stage <= 1'b0;
    else
      core_stage <= 1'b1;

  always_ff @(posedge ring_clk or negedge ring_rst_top)
    if (!ring_rst_top)
      ring_stage <= 1'b0;
    else
      ring_stage <= 1'b1;

  assign core_rst_lane = test_mode ? core_rst_top : core_stage;
  assign ring_rst_lane = test_mode ? ring_rst_top : ring_stage;

  // CORE_READY sources: a core flop set at the first edge after each reset release
  logic core_alive_top;
  logic core_alive_lane;

  always_ff @(posedge core_clk or negedge core_rst_top)
    if (!core_rst_top)
      core_alive_top <= 1'b0;
    else
      core_alive_top <= 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_lane)
    if (!core_rst_lane)
      core_alive_lane <= 1'b0;
    else
      core_alive_lane <= 1'b1;

  // ------------------------------------------------------------------
  // Top core domain state
  // ------------------------------------------------------------------

  config_t     committed;
  config_t     active_config;
  logic        trigger_pin;
  logic        playing;
  logic        underflow;
  logic [13:0] p_int;
  logic [15:0] p_rem;
  logic        commit_seen;
  logic        commit_sync1;
  logic        commit_sync2;
  logic        commit_ack;
  logic        status_sync1;
  logic        status_sync2;
  logic        status_ack;
  logic [1:0]  status_data;
  logic [2:0]  lane_ctl;

  logic        pin_valid;
  logic [63:0] pin_data;
  logic [12:0] pin_word;
  logic [12:0] accepted;
  logic [12:0] available;
  logic [7:0]  hold_full;
  logic [8:0]  hold_row [8];
  logic [63:0] hold_data [8];
  logic [12:0] hold_word [8];
  logic        ready_q;

  logic        pos_valid;
  logic [2:0]  pos_bank;
  logic [8:0]  pos_row [4];
  logic [1:0]  pos_offset [4];
  logic [11:0] pos_mu [4];
  logic        ctl_valid;
  logic [2:0]  ctl_bank;
  logic [1:0]  ctl_offset [4];
  logic [11:0] ctl_mu [4];
  logic        read_valid;
  logic [2:0]  read_bank;
  logic [1:0]  read_offset [4];
  logic [11:0] read_mu [4];
  logic        cap_valid;
  logic [2:0]  cap_bank;
  logic [1:0]  cap_offset [4];
  logic [11:0] cap_mu [4];
  logic [63:0] capture [8];
  logic        window_valid;
  logic [139:0] window [4];
  logic [19:3] valid_delay;
  logic [63:0] dac_q;
  logic        frame_q;

  logic [1:0]  bank_op [8];
  logic [8:0]  bank_row [8];
  logic [63:0] bank_wdata [8];
  logic [63:0] segment [8][512];
  logic [63:0] sram_q [8];

  // ------------------------------------------------------------------
  // Lane core domain state
  // ------------------------------------------------------------------

  logic [2:0]         lane_ctl_in;
  logic [139:0]       lane_window [4];
  logic [31:0]        lane_phase [4];
  logic [31:0]        lane_incr [4];
  logic signed [15:0] lane_coef [4][EQ_HALF+1];
  logic [31:0]        phi [4];
  logic [31:0]        step [4];
  logic signed [15:0] mix_pipe [4][11];
  logic signed [15:0] exchange_rx [4];
  logic signed [15:0] exchange_wait [4];
  logic signed [15:0] exchange_prev [4];
  logic signed [15:0] eq_taps [4][EQ_TAPS];
  logic signed [15:0] eq_sum [4];
  logic signed [15:0] ifout [4];
  logic               table_sync1 [4];
  logic               table_sync2 [4];
  logic               table_ack [4];
  logic               table_we [4];
  logic [7:0]         table_waddr [4];
  logic [31:0]        table_wdata [4];
  logic [31:0]        nco_table [4][256];

  // ------------------------------------------------------------------
  // Ring domain state
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  data;
    logic        frame;
    logic [2:0]  index;
    logic [7:0]  header;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } node_t;

  // node 0 is the top, nodes 1 to 4 are the lanes, node 5 is the return register
  node_t       top_node;
  node_t       lane_node [4];
  node_t       return_node;
  node_t       node [6];

  config_t     staging;
  config_t     transfer;
  logic [1:0]  commit_phase;
  logic        commit_busy;
  logic        table_busy [4];
  logic        commit_req;
  logic        commit_ack_sync1;
  logic        commit_ack_sync2;
  logic        ready_sync1;
  logic        ready_sync2;
  logic        status_req;
  logic        status_ack_sync1;
  logic        status_ack_sync2;
  logic [1:0]  status_copy;

  logic [31:0]        stage_phase [4];
  logic [31:0]        stage_incr [4];
  logic [7:0]         stage_tbl_addr [4];
  logic [31:0]        stage_tbl_data [4];
  logic signed [15:0] stage_coef [4][EQ_HALF+1];
  logic [31:0]        xfer_phase [4];
  logic [31:0]        xfer_incr [4];
  logic signed [15:0] xfer_coef [4][EQ_HALF+1];
  logic [7:0]         xfer_tbl_addr [4];
  logic [31:0]        xfer_tbl_data [4];
  logic [1:0]         table_phase [4];
  logic               table_req [4];
  logic               table_ack_sync1 [4];
  logic               table_ack_sync2 [4];
  logic               lane_ready_sync1 [4];
  logic               lane_ready_sync2 [4];

  // ------------------------------------------------------------------
  // Top core combinational terms
  // ------------------------------------------------------------------

  int          seg_samples;
  int          read_w0;
  logic        window_ok;
  logic        advance;
  logic        trigger_start;
  logic        trigger_apply;
  logic        do_start;
  logic        commit_now;
  logic        stop_now;
  logic        flush_now;
  logic        accept_now;
  logic [12:0] next_word;
  logic [7:0]  read_req;
  logic [8:0]  read_row [8];
  logic [7:0]  drain;
  logic [7:0]  hold_after;
  logic        pin_bank_hit [8];
  logic        any_valid;

  always_comb begin
    seg_samples = segment_samples(active_config);
    read_w0 = read_word(int'(p_int), seg_samples);
    if (active_config.ctrl[CTRL_MODE])
      window_ok = 13'(available - 13'(read_w0)) >= 13'd4;
    else
      window_ok = 1'b1;
    advance = playing && window_ok;

    trigger_start = trigger_pin && committed.ctrl[CTRL_TRIG_START] && committed.ctrl[CTRL_ENABLE];
    trigger_apply = trigger_pin && committed.ctrl[CTRL_TRIG_APPLY];
    do_start = trigger_start && (!playing || (!active_config.ctrl[CTRL_MODE] && !committed.ctrl[CTRL_MODE]));

    commit_now = commit_sync2 && !commit_ack;
    stop_now = commit_seen && !committed.ctrl[CTRL_ENABLE] && playing;
    flush_now = stop_now || (commit_seen && !playing && committed.ctrl[CTRL_FLUSH]);

    accept_now = iq_valid && ready_q;
    next_word = accepted + 13'(accept_now);

    for (int b = 0; b < 8; b++) begin
      read_req[b] = 1'b0;
      read_row[b] = '0;
    end
    for (int j = 0; j < 4; j++) begin
      read_req[3'(pos_bank + 3'(j))] = pos_valid;
      read_row[3'(pos_bank + 3'(j))] = pos_row[j];
    end
    for (int b = 0; b < 8; b++) begin
      drain[b] = hold_full[b] && !read_req[b];
      pin_bank_hit[b] = pin_valid && (pin_word[2:0] == 3'(b));
      hold_after[b] = (hold_full[b] && !drain[b]) || pin_bank_hit[b];
    end

    any_valid = pos_valid || ctl_valid || read_valid || cap_valid || window_valid ||
                (|valid_delay) || frame_q;
  end

  // ------------------------------------------------------------------
  // Top core registers
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_top) begin
    if (!core_rst_top) begin
      committed <= CONFIG_RESET;
      active_config <= CONFIG_RESET;
      trigger_pin <= 1'b0;
      playing <= 1'b0;
      underflow <= 1'b0;
      p_int <= 14'd1;
      p_rem <= 16'd0;
      commit_seen <= 1'b0;
      commit_sync1 <= 1'b0;
      commit_sync2 <= 1'b0;
      commit_ack <= 1'b0;
      lane_ctl <= 3'b000;
      pin_valid <= 1'b0;
      pin_data <= '0;
      pin_word <= '0;
      accepted <= '0;
      available <= '0;
      hold_full <= '0;
      for (int b = 0; b < 8; b++) begin
        hold_row[b] <= '0;
        hold_data[b] <= '0;
        hold_word[b] <= '0;
        capture[b] <= '0;
      end
      ready_q <= 1'b0;
      pos_valid <= 1'b0;
      pos_bank <= '0;
      ctl_valid <= 1'b0;
      ctl_bank <= '0;
      read_valid <= 1'b0;
      read_bank <= '0;
      cap_valid <= 1'b0;
      cap_bank <= '0;
      for (int k = 0; k < 4; k++) begin
        pos_row[k] <= '0;
        pos_offset[k] <= '0;
        pos_mu[k] <= '0;
        ctl_offset[k] <= '0;
        ctl_mu[k] <= '0;
        read_offset[k] <= '0;
        read_mu[k] <= '0;
        cap_offset[k] <= '0;
        cap_mu[k] <= '0;
        window[k] <= '0;
      end
      window_valid <= 1'b0;
      valid_delay <= '0;
      dac_q <= '0;
      frame_q <= 1'b0;
    end else begin
      automatic int start_sample;
      automatic int offset;
      automatic int mu;
      automatic int word;
      automatic int address;
      automatic logic [12:0] a;
      automatic logic [31:0] next_position;
      automatic logic [31:0] sample [8];
      automatic logic [139:0] w;

      // sample the trigger
      trigger_pin <= trigger;

      // take a commit from the ring
      commit_sync1 <= commit_req;
      commit_sync2 <= commit_sync1;
      if (commit_now) begin
        committed <= transfer;
        commit_ack <= 1'b1;
      end else if (!commit_sync2 && commit_ack) begin
        commit_ack <= 1'b0;
      end
      commit_seen <= commit_now;

      // start and stop playback
      if (stop_now)
        playing <= 1'b0;
      else if (do_start)
        playing <= 1'b1;
      if (!playing || do_start)
        active_config <= committed;
      if (do_start)
        underflow <= 1'b0;
      else if (playing && !window_ok)
        underflow <= 1'b1;

      // advance the position and issue the lane positions
      pos_valid <= advance;
      pos_bank <= 3'(read_w0);
      for (int j = 0; j < 4; j++) begin
        word = (read_w0 + j) % (seg_samples / 2);
        if (active_config.ctrl[CTRL_MODE])
          address = word % 4096;
        else
          address = (int'(active_config.seg_start) + word) % 4096;
        pos_row[j] <= 9'(address / 8);
      end
      for (int k = 0; k < 4; k++) begin
        lane_position(int'(p_int), int'(p_rem), k, int'(active_config.ratio_n), int'(active_config.ratio_d),
                    int'(active_config.recip), seg_samples, start_sample, offset, mu);
        if (advance && offset > 3)
          $error("model: window offset %0d out of range at p_int %0d p_rem %0d", offset, p_int, p_rem);
        pos_offset[k] <= 2'(offset);
        pos_mu[k] <= 12'(mu);
      end
      if (flush_now || do_start) begin
        p_int <= 14'd1;
        p_rem <= 16'd0;
      end else if (advance) begin
        next_position = position_step(int'(p_int), int'(p_rem), int'(active_config.ratio_n),
                                      int'(active_config.ratio_d), seg_samples);
        p_int <= next_position[29:16];
        p_rem <= next_position[15:0];
      end

      // move the window through the top
      ctl_valid <= pos_valid;
      ctl_bank <= pos_bank;
      read_valid <= ctl_valid;
      read_bank <= ctl_bank;
      cap_valid <= read_valid;
      cap_bank <= read_bank;
      for (int k = 0; k < 4; k++) begin
        ctl_offset[k] <= pos_offset[k];
        ctl_mu[k] <= pos_mu[k];
        read_offset[k] <= ctl_offset[k];
        read_mu[k] <= ctl_mu[k];
        cap_offset[k] <= read_offset[k];
        cap_mu[k] <= read_mu[k];
      end
      for (int b = 0; b < 8; b++)
        capture[b] <= sram_q[b];
      for (int j = 0; j < 4; j++) begin
        sample[2*j] = capture[3'(cap_bank + 3'(j))][31:0];
        sample[2*j+1] = capture[3'(cap_bank + 3'(j))][63:32];
      end
      for (int k = 0; k < 4; k++) begin
        w = '0;
        if (cap_valid) begin
          for (int s = 0; s < 4; s++)
            w[32*s +: 32] = sample[int'(cap_offset[k]) + s];
          w[139:128] = cap_mu[k];
        end
        window[k] <= w;
      end
      window_valid <= cap_valid;
      valid_delay <= {valid_delay[18:3], window_valid};
      frame_q <= valid_delay[19];
      dac_q <= {ifout[3], ifout[2], ifout[1], ifout[0]};

      // drain holding registers and take the pin word
      for (int b = 0; b < 8; b++)
        if (drain[b])
          hold_full[b] <= 1'b0;
      if (pin_valid) begin
        if (hold_full[pin_word[2:0]] && !drain[pin_word[2:0]])
          $error("model: holding register %0d overwritten by word %0d", pin_word[2:0], pin_word);
        if (active_config.ctrl[CTRL_MODE])
          address = int'(pin_word) % 4096;
        else
          address = (int'(active_config.seg_start) + int'(pin_word)) % 4096;
        hold_full[pin_word[2:0]] <= 1'b1;
        hold_row[pin_word[2:0]] <= 9'(address / 8);
        hold_data[pin_word[2:0]] <= pin_data;
        hold_word[pin_word[2:0]] <= pin_word;
      end

      // accept an input word
      pin_valid <= accept_now;
      pin_data <= iq_data;
      pin_word <= accepted;
      accepted <= next_word;

      // count available words
      a = available;
      for (int i = 0; i < 8; i++) begin
        automatic logic waiting = 1'b0;
        if (a == accepted)
          break;
        if (pin_valid && pin_word == a)
          waiting = 1'b1;
        for (int b = 0; b < 8; b++)
          if (hold_full[b] && !drain[b] && hold_word[b] == a)
            waiting = 1'b1;
        if (waiting)
          break;
        a = a + 13'd1;
      end
      available <= a;

      // decide iq_ready for the next cycle
      if (active_config.ctrl[CTRL_MODE])
        ready_q <= !flush_now && !hold_after[next_word[2:0]] && (13'(next_word - 13'(read_w0)) <= 13'd4095);
      else
        ready_q <= !flush_now && !hold_after[next_word[2:0]] && !playing && !do_start &&
                   (next_word < committed.seg_len);

      // flush the ingress
      if (flush_now) begin
        pin_valid <= 1'b0;
        accepted <= '0;
        available <= '0;
        hold_full <= '0;
      end

      // broadcast lane control
      lane_ctl <= {playing || any_valid, trigger_apply, commit_now};
    end
  end

  // Serve the status loop without a reset, so that a core reset neither withdraws an acknowledge
  // that the ring may still act on nor reloads the transfer data while the ring copies it.
  always_ff @(posedge core_clk) begin
    status_sync1 <= status_req;
    status_sync2 <= status_sync1;
    if (status_sync2 && !status_ack)
      status_ack <= 1'b1;
    else if (!status_sync2 && status_ack)
      status_ack <= 1'b0;
    if (status_sync2 && !status_ack)
      status_data <= {underflow, playing};
  end

  // ------------------------------------------------------------------
  // Segment banks
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!core_rst_top) begin
        bank_op[b] <= BANK_IDLE;
        bank_row[b] <= '0;
        bank_wdata[b] <= '0;
      end else if (read_req[b]) begin
        bank_op[b] <= BANK_READ;
        bank_row[b] <= read_row[b];
        bank_wdata[b] <= '0;
      end else if (hold_full[b]) begin
        bank_op[b] <= BANK_WRITE;
        bank_row[b] <= hold_row[b];
        bank_wdata[b] <= hold_data[b];
      end else begin
        bank_op[b] <= BANK_IDLE;
        bank_row[b] <= '0;
        bank_wdata[b] <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (bank_op[b] == BANK_WRITE)
        segment[b][bank_row[b]] <= bank_wdata[b];
      else if (bank_op[b] == BANK_READ)
        sram_q[b] <= segment[b][bank_row[b]];
    end
  end

  // ------------------------------------------------------------------
  // Lanes, core domain
  // ------------------------------------------------------------------

  logic signed [15:0] mixed [4];
  logic               table_write_now [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      automatic logic [139:0] w = lane_window[k];
      automatic logic signed [15:0] yi;
      automatic logic signed [15:0] yq;
      automatic logic [31:0] cs;
      yi = farrow(w[15:0], w[47:32], w[79:64], w[111:96], w[139:128]);
      yq = farrow(w[31:16], w[63:48], w[95:80], w[127:112], w[139:128]);
      cs = nco_map(nco_table[k][phi[k][29:22]], phi[k][31:30]);
      mixed[k] = mix(yi, yq, cs[15:0], cs[31:16]);
      table_write_now[k] = table_sync2[k] && !table_ack[k] && !lane_ctl_in[2];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_lane) begin
    if (!core_rst_lane) begin
      lane_ctl_in <= 3'b000;
      for (int k = 0; k < 4; k++) begin
        lane_window[k] <= '0;
        lane_phase[k] <= '0;
        lane_incr[k] <= '0;
        lane_coef[k][0] <= 16'sh4000;
        for (int i = 1; i <= EQ_HALF; i++)
          lane_coef[k][i] <= '0;
        phi[k] <= '0;
        step[k] <= '0;
        for (int s = 0; s < 11; s++)
          mix_pipe[k][s] <= '0;
        exchange_rx[k] <= '0;
        exchange_wait[k] <= '0;
        exchange_prev[k] <= '0;
        for (int t = 0; t < EQ_TAPS; t++)
          eq_taps[k][t] <= '0;
        eq_sum[k] <= '0;
        ifout[k] <= '0;
        table_sync1[k] <= 1'b0;
        table_sync2[k] <= 1'b0;
        table_ack[k] <= 1'b0;
      end
    end else begin
      lane_ctl_in <= lane_ctl;
      for (int k = 0; k < 4; k++) begin
        // take the window
        lane_window[k] <= window[k];

        // copy committed values
        if (lane_ctl_in[0]) begin
          lane_phase[k] <= xfer_phase[k];
          lane_incr[k] <= xfer_incr[k];
          for (int i = 0; i <= EQ_HALF; i++)
            lane_coef[k][i] <= xfer_coef[k][i];
        end

        // step or apply the NCO
        if (lane_ctl_in[1]) begin
          phi[k] <= lane_phase[k] + 32'(k) * lane_incr[k];
          step[k] <= lane_incr[k] << 2;
        end else begin
          phi[k] <= phi[k] + step[k];
        end

        // interpolate and mix
        mix_pipe[k][0] <= mixed[k];
        for (int s = 1; s < 11; s++)
          mix_pipe[k][s] <= mix_pipe[k][s-1];

        // exchange with the other lanes
        exchange_rx[k] <= mix_pipe[k][10];
        exchange_wait[k] <= exchange_rx[k];
        exchange_prev[k] <= exchange_wait[k];

        // equalize
        for (int d = -EQ_HALF; d <= EQ_HALF; d++) begin
          automatic int j = k + d;
          if (j < 0)
            eq_taps[k][d+EQ_HALF] <= exchange_prev[j+4];
          else if (j > 3)
            eq_taps[k][d+EQ_HALF] <= exchange_rx[j-4];
          else
            eq_taps[k][d+EQ_HALF] <= exchange_wait[j];
        end
        eq_sum[k] <= equalize(eq_taps[k], lane_coef[k]);
        ifout[k] <= eq_sum[k];

        // serve table writes
        table_sync1[k] <= table_req[k];
        table_sync2[k] <= table_sync1[k];
        if (table_write_now[k])
          table_ack[k] <= 1'b1;
        else if (!table_sync2[k] && table_ack[k])
          table_ack[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!core_rst_lane) begin
        table_we[k] <= 1'b0;
        table_waddr[k] <= '0;
        table_wdata[k] <= '0;
      end else begin
        table_we[k] <= table_write_now[k];
        table_waddr[k] <= xfer_tbl_addr[k];
        table_wdata[k] <= xfer_tbl_data[k];
      end
    end
  end

  always_ff @(posedge core_clk)
    for (int k = 0; k < 4; k++)
      if (table_we[k])
        nco_table[k][table_waddr[k]] <= table_wdata[k];

  // ------------------------------------------------------------------
  // Ring nodes, combinational part
  // ------------------------------------------------------------------

  logic [7:0]  in_data [6];
  logic        in_frame [6];
  logic [7:0]  out_byte [6];
  logic        last_byte [6];
  logic        node_hit [6];
  logic        node_write [6];
  logic [31:0] read_value [6];
  logic [31:0] read_snapshot [6];
  logic [7:0]  read_address [6];

  always_ff @(posedge ring_clk)
    for (int n = 0; n < 6; n++)
      if (in_frame[n] && node[n].index == 3'd1)
        read_snapshot[n] <= read_value[n];
  logic        commit_frame [6];
  logic        commit_accept;
  logic        table_accept [4];
  logic        table_refuse [4];

  // Pass one byte through a node
  function automatic node_t node_step(input node_t current, input logic [7:0] data, input logic frame,
                                      input logic [7:0] out);
    node_t next = current;
    next.data = out;
    next.frame = frame;
    if (frame) begin
      if (current.index != 3'd7)
        next.index = current.index + 3'd1;
      if (current.index == 3'd0)
        next.header = data;
      if (current.index == 3'd1)
        next.addr = data;
      if (current.index >= 3'd2 && current.index <= 3'd5)
        next.wdata[8*(current.index-3'd2) +: 8] = data;
    end else begin
      next.index = 3'd0;
    end
    return next;
  endfunction

  function automatic logic top_address(input logic [7:0] address);
    return address <= TOP_SEG_LEN;
  endfunction

  function automatic logic lane_address(input logic [7:0] address);
    return address <= LANE_STATUS || (address >= LANE_EQ_COEF && address <= LANE_EQ_COEF + 8'(EQ_HALF));
  endfunction

  always_comb begin
    node[0] = top_node;
    for (int k = 0; k < 4; k++)
      node[k+1] = lane_node[k];
    node[5] = return_node;
    in_data[0] = ring_in_data;
    in_frame[0] = ring_in_frame;
    for (int n = 1; n < 6; n++) begin
      in_data[n] = node[n-1].data;
      in_frame[n] = node[n-1].frame;
    end

    // busy ends in the cycle in which the synchronized acknowledge shows 0
    commit_busy = commit_phase == 2'd1 || commit_phase == 2'd2 || (commit_phase == 2'd3 && commit_ack_sync2);
    for (int k = 0; k < 4; k++)
      table_busy[k] = table_phase[k] == 2'd1 || (table_phase[k] == 2'd2 && table_ack_sync2[k]);

    // register values, at the address of B1 while it passes, so that a read answers with the value
    // that the register held when B1 passed the node
    for (int n = 0; n < 6; n++)
      read_address[n] = (in_frame[n] && node[n].index == 3'd1) ? in_data[n] : node[n].addr;
    case (read_address[0])
      TOP_CTRL: read_value[0] = 32'(staging.ctrl);
      TOP_STATUS: read_value[0] = {28'd0, status_copy & {2{ready_sync2}}, ready_sync2, commit_busy};
      TOP_RATIO_N: read_value[0] = 32'(staging.ratio_n);
      TOP_RATIO_D: read_value[0] = 32'(staging.ratio_d);
      TOP_RECIP: read_value[0] = 32'(staging.recip);
      TOP_SEG_START: read_value[0] = 32'(staging.seg_start);
      TOP_SEG_LEN: read_value[0] = 32'(staging.seg_len);
      default: read_value[0] = '0;
    endcase
    for (int k = 0; k < 4; k++) begin
      case (read_address[k+1])
        LANE_NCO_PHASE: read_value[k+1] = stage_phase[k];
        LANE_NCO_INCR: read_value[k+1] = stage_incr[k];
        LANE_TBL_ADDR: read_value[k+1] = 32'(stage_tbl_addr[k]);
        LANE_TBL_DATA: read_value[k+1] = stage_tbl_data[k];
        LANE_STATUS: read_value[k+1] = {30'd0, lane_ready_sync2[k], table_busy[k]};
        default: read_value[k+1] = '0;
      endcase
      for (int i = 0; i <= EQ_HALF; i++)
        if (read_address[k+1] == LANE_EQ_COEF + 8'(i))
          read_value[k+1] = 32'(unsigned'(stage_coef[k][i]));
    end
    read_value[5] = '0;

    // addressing
    node_hit[0] = node[0].header[6:4] == 3'd0 && top_address(node[0].addr);
    for (int k = 0; k < 4; k++)
      node_hit[k+1] = (node[k+1].header[6:4] == 3'(k + 1) ||
                       (node[k+1].header[6:4] == 3'd7 && node[k+1].header[7])) &&
                      lane_address(node[k+1].addr);
    node_hit[5] = 1'b0;

    for (int n = 0; n < 6; n++) begin
      last_byte[n] = in_frame[n] && node[n].index == 3'd6;
      node_write[n] = last_byte[n] && node_hit[n] && node[n].header[7];
      commit_frame[n] = node[n].header[7] && node[n].header[6:4] == 3'd0 && node[n].addr == TOP_COMMIT;
    end

    commit_accept = node_write[0] && node[0].addr == TOP_COMMIT && !commit_busy && ready_sync2;
    for (int k = 0; k < 4; k++) begin
      table_accept[k] = node_write[k+1] && node[k+1].addr == LANE_TBL_DATA &&
                        !table_busy[k] && lane_ready_sync2[k];
      table_refuse[k] = node_write[k+1] && node[k+1].addr == LANE_TBL_DATA && !table_accept[k];
    end

    // outgoing bytes
    for (int n = 0; n < 6; n++) begin
      out_byte[n] = in_data[n];
      if (in_frame[n] && node[n].index >= 3'd2 && node[n].index <= 3'd5 && node_hit[n] && !node[n].header[7])
        out_byte[n] = read_snapshot[n][8*(node[n].index-3'd2) +: 8];
      if (last_byte[n] && node_hit[n])
        out_byte[n][0] = 1'b1;
    end
    if (node_write[0] && node[0].addr == TOP_COMMIT) begin
      out_byte[0][2] = commit_accept;
      if (!commit_accept)
        out_byte[0][1] = 1'b1;
    end
    for (int k = 0; k < 4; k++)
      if (table_refuse[k])
        out_byte[k+1][1] = 1'b1;
  end

  // ------------------------------------------------------------------
  // Ring, top registers
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_top) begin
    if (!ring_rst_top) begin
      top_node <= '0;
      return_node <= '0;
      staging <= CONFIG_RESET;
      commit_phase <= 2'd0;
      commit_req <= 1'b0;
      commit_ack_sync1 <= 1'b0;
      commit_ack_sync2 <= 1'b0;
      ready_sync1 <= 1'b0;
      ready_sync2 <= 1'b0;
      status_req <= 1'b0;
      status_ack_sync1 <= 1'b0;
      status_ack_sync2 <= 1'b0;
      status_copy <= 2'b00;
    end else begin
      // pass the bytes of node 0 and the return register
      top_node <= node_step(top_node, in_data[0], in_frame[0], out_byte[0]);
      return_node <= node_step(return_node, in_data[5], in_frame[5], out_byte[5]);

      // write top registers
      if (node_write[0]) begin
        case (node[0].addr)
          TOP_CTRL: staging.ctrl <= top_node.wdata[4:0];
          TOP_RATIO_N: staging.ratio_n <= top_node.wdata[15:0];
          TOP_RATIO_D: staging.ratio_d <= top_node.wdata[15:0];
          TOP_RECIP: staging.recip <= top_node.wdata[15:0];
          TOP_SEG_START: staging.seg_start <= {top_node.wdata[11:3], 3'b000};
          TOP_SEG_LEN: staging.seg_len <= {top_node.wdata[12:3], 3'b000};
          default: ;
        endcase
      end

      // commit handshake, ring side
      commit_ack_sync1 <= commit_ack;
      commit_ack_sync2 <= commit_ack_sync1;
      case (commit_phase)
        2'd0:
          if (commit_accept)
            commit_phase <= 2'd1;
        2'd1:
          if (last_byte[5] && commit_frame[5] && in_data[5][2]) begin
            commit_req <= 1'b1;
            commit_phase <= 2'd2;
          end
        2'd2:
          if (commit_ack_sync2) begin
            commit_req <= 1'b0;
            commit_phase <= 2'd3;
          end
        default:
          if (!commit_ack_sync2)
            commit_phase <= commit_accept ? 2'd1 : 2'd0;
      endcase

      // core readiness
      ready_sync1 <= core_alive_top;
      ready_sync2 <= ready_sync1;

      // status loop, ring side
      status_ack_sync1 <= status_ack;
      status_ack_sync2 <= status_ack_sync1;
      if (status_req && status_ack_sync2)
        status_req <= 1'b0;
      else if (!status_req && !status_ack_sync2)
        status_req <= 1'b1;

      // Clear the status copy and take none while CORE_READY is 0, so that a copy from before a core
      // reset is never read once CORE_READY has shown the reset.
      if (!ready_sync2)
        status_copy <= 2'b00;
      else if (status_req && status_ack_sync2)
        status_copy <= status_data;
    end
  end

  always_ff @(posedge ring_clk)
    if (ring_rst_top && commit_accept)
      transfer <= staging;

  // ------------------------------------------------------------------
  // Ring, lane registers
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_lane) begin
    if (!ring_rst_lane) begin
      for (int k = 0; k < 4; k++) begin
        lane_node[k] <= '0;
        stage_phase[k] <= '0;
        stage_incr[k] <= '0;
        stage_tbl_addr[k] <= '0;
        stage_tbl_data[k] <= '0;
        stage_coef[k][0] <= 16'sh4000;
        for (int i = 1; i <= EQ_HALF; i++)
          stage_coef[k][i] <= '0;
        table_phase[k] <= 2'd0;
        table_req[k] <= 1'b0;
        table_ack_sync1[k] <= 1'b0;
        table_ack_sync2[k] <= 1'b0;
        lane_ready_sync1[k] <= 1'b0;
        lane_ready_sync2[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        automatic int n = k + 1;

        // pass the bytes
        lane_node[k] <= node_step(lane_node[k], in_data[n], in_frame[n], out_byte[n]);

        // write lane registers
        if (node_write[n]) begin
          case (node[n].addr)
            LANE_NCO_PHASE: stage_phase[k] <= lane_node[k].wdata;
            LANE_NCO_INCR: stage_incr[k] <= lane_node[k].wdata;
            LANE_TBL_ADDR: stage_tbl_addr[k] <= lane_node[k].wdata[7:0];
            default: ;
          endcase
          for (int i = 0; i <= EQ_HALF; i++)
            if (node[n].addr == LANE_EQ_COEF + 8'(i))
              stage_coef[k][i] <= lane_node[k].wdata[15:0];
        end
        if (table_accept[k]) begin
          stage_tbl_data[k] <= lane_node[k].wdata;
          stage_tbl_addr[k] <= stage_tbl_addr[k] + 8'd1;
        end

        // table handshake, ring side
        table_ack_sync1[k] <= table_ack[k];
        table_ack_sync2[k] <= table_ack_sync1[k];
        case (table_phase[k])
          2'd0:
            if (table_accept[k]) begin
              table_req[k] <= 1'b1;
              table_phase[k] <= 2'd1;
            end
          2'd1:
            if (table_ack_sync2[k]) begin
              table_req[k] <= 1'b0;
              table_phase[k] <= 2'd2;
            end
          default:
            if (!table_ack_sync2[k]) begin
              table_req[k] <= table_accept[k];
              table_phase[k] <= table_accept[k] ? 2'd1 : 2'd0;
            end
        endcase

        // core readiness
        lane_ready_sync1[k] <= core_alive_lane;
        lane_ready_sync2[k] <= lane_ready_sync1[k];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (ring_rst_lane && last_byte[k+1] && commit_frame[k+1] && in_data[k+1][2]) begin
        xfer_phase[k] <= stage_phase[k];
        xfer_incr[k] <= stage_incr[k];
        for (int i = 0; i <= EQ_HALF; i++)
          xfer_coef[k][i] <= stage_coef[k][i];
      end
      if (ring_rst_lane && table_accept[k]) begin
        xfer_tbl_addr[k] <= stage_tbl_addr[k];
        xfer_tbl_data[k] <= lane_node[k].wdata;
      end
    end
  end

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  assign iq_ready = ready_q;
  assign dac_data = dac_q;
  assign dac_frame = frame_q;
  assign ring_out_data = return_node.data;
  assign ring_out_frame = return_node.frame;

endmodule
