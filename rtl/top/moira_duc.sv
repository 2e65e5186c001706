// Moira-DUC top level
module moira_duc (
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
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]  scan_out
);

    logic         core_rst_sync_n;
    logic         ring_rst_sync_n;

    logic         cfg_mode;
    logic         cfg_trig_start;
    logic         cfg_trig_apply;
    logic         cfg_enable;
    logic         cfg_flush;
    logic [15:0]  cfg_ratio_n;
    logic [15:0]  cfg_ratio_d;
    logic [15:0]  cfg_recip;
    logic [11:0]  cfg_seg_start;
    logic [12:0]  cfg_seg_len;
    logic         commit_take;
    logic         start;
    logic [2:0]   lane_ctl;
    logic         playing;
    logic         underflow;
    logic         segment_busy;
    logic         pipe_active;
    logic [559:0] win_data;
    logic [3:0]   win_valid;
    logic [63:0]  lane_ifout;

    logic [7:0]   chain_data [5];
    logic [4:0]   chain_frame;
    logic [47:0]  lane_xchg_e_in [4];
    logic [47:0]  lane_xchg_w_in [4];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0]  lane0_xchg_w_out;
    logic [47:0]  lane3_xchg_e_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // reset synchronizers
    duc_reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_sync_n)
    );

    duc_reset_sync u_ring_reset (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ring_rst_sync_n)
    );

    // register ring node and return register
    top_ring_node u_ring (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_sync_n),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_sync_n),
        .scan_en       (scan_en),
        .ring_in_data  (ring_in_data),
        .ring_in_frame (ring_in_frame),
        .lane_out_data (chain_data[0]),
        .lane_out_frame(chain_frame[0]),
        .lane_in_data  (chain_data[4]),
        .lane_in_frame (chain_frame[4]),
        .ring_out_data (ring_out_data),
        .ring_out_frame(ring_out_frame),
        .playing       (playing),
        .underflow     (underflow),
        .commit_take   (commit_take),
        .cfg_mode      (cfg_mode),
        .cfg_trig_start(cfg_trig_start),
        .cfg_trig_apply(cfg_trig_apply),
        .cfg_enable    (cfg_enable),
        .cfg_flush     (cfg_flush),
        .cfg_ratio_n   (cfg_ratio_n),
        .cfg_ratio_d   (cfg_ratio_d),
        .cfg_recip     (cfg_recip),
        .cfg_seg_start (cfg_seg_start),
        .cfg_seg_len   (cfg_seg_len)
    );

    // trigger and lane_ctl
    playback_ctrl u_control (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_sync_n),
        .trigger       (trigger),
        .cfg_trig_start(cfg_trig_start),
        .cfg_trig_apply(cfg_trig_apply),
        .cfg_enable    (cfg_enable),
        .commit_take   (commit_take),
        .segment_busy  (segment_busy),
        .pipe_active   (pipe_active),
        .start         (start),
        .lane_ctl      (lane_ctl)
    );

    // ingress, segment memory and resampler
    segment_path u_segment (
        .core_clk     (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .iq_valid     (iq_valid),
        .iq_data      (iq_data),
        .iq_ready     (iq_ready),
        .cfg_mode     (cfg_mode),
        .cfg_enable   (cfg_enable),
        .cfg_flush    (cfg_flush),
        .cfg_ratio_n  (cfg_ratio_n),
        .cfg_ratio_d  (cfg_ratio_d),
        .cfg_recip    (cfg_recip),
        .cfg_seg_start(cfg_seg_start),
        .cfg_seg_len  (cfg_seg_len),
        .commit       (lane_ctl[0]),
        .start        (start),
        .playing      (playing),
        .underflow    (underflow),
        .busy         (segment_busy),
        .win_data     (win_data),
        .win_valid    (win_valid)
    );

    // Exchange ports that no lane drives are tied to zero. The outer lanes'
    // outward exchange outputs end here.
    assign lane_xchg_w_in[0] = '0;
    assign lane_xchg_e_in[3] = '0;

    // lane 0
    duc_lane u_lane0 (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (core_rst_sync_n),
        .ring_rst_n    (ring_rst_sync_n),
        .lane_id       (2'd0),
        .lane_ctl      (lane_ctl),
        .win_in        (win_data[139:0]),
        .win_valid     (win_valid[0]),
        .ifout         (lane_ifout[15:0]),
        .xchg_w_in     (lane_xchg_w_in[0]),
        .xchg_e_in     (lane_xchg_e_in[0]),
        .xchg_w_out    (lane0_xchg_w_out),
        .xchg_e_out    (lane_xchg_w_in[1]),
        .ring_in_data  (chain_data[0]),
        .ring_in_frame (chain_frame[0]),
        .ring_out_data (chain_data[1]),
        .ring_out_frame(chain_frame[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0])
    );

    // lane 1
    duc_lane u_lane1 (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (core_rst_sync_n),
        .ring_rst_n    (ring_rst_sync_n),
        .lane_id       (2'd1),
        .lane_ctl      (lane_ctl),
        .win_in        (win_data[279:140]),
        .win_valid     (win_valid[1]),
        .ifout         (lane_ifout[31:16]),
        .xchg_w_in     (lane_xchg_w_in[1]),
        .xchg_e_in     (lane_xchg_e_in[1]),
        .xchg_w_out    (lane_xchg_e_in[0]),
        .xchg_e_out    (lane_xchg_w_in[2]),
        .ring_in_data  (chain_data[1]),
        .ring_in_frame (chain_frame[1]),
        .ring_out_data (chain_data[2]),
        .ring_out_frame(chain_frame[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2])
    );

    // lane 2
    duc_lane u_lane2 (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (core_rst_sync_n),
        .ring_rst_n    (ring_rst_sync_n),
        .lane_id       (2'd2),
        .lane_ctl      (lane_ctl),
        .win_in        (win_data[419:280]),
        .win_valid     (win_valid[2]),
        .ifout         (lane_ifout[47:32]),
        .xchg_w_in     (lane_xchg_w_in[2]),
        .xchg_e_in     (lane_xchg_e_in[2]),
        .xchg_w_out    (lane_xchg_e_in[1]),
        .xchg_e_out    (lane_xchg_w_in[3]),
        .ring_in_data  (chain_data[2]),
        .ring_in_frame (chain_frame[2]),
        .ring_out_data (chain_data[3]),
        .ring_out_frame(chain_frame[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4])
    );

    // lane 3
    duc_lane u_lane3 (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (core_rst_sync_n),
        .ring_rst_n    (ring_rst_sync_n),
        .lane_id       (2'd3),
        .lane_ctl      (lane_ctl),
        .win_in        (win_data[559:420]),
        .win_valid     (win_valid[3]),
        .ifout         (lane_ifout[63:48]),
        .xchg_w_in     (lane_xchg_w_in[3]),
        .xchg_e_in     (lane_xchg_e_in[3]),
        .xchg_w_out    (lane_xchg_e_in[2]),
        .xchg_e_out    (lane3_xchg_e_out),
        .ring_in_data  (chain_data[3]),
        .ring_in_frame (chain_frame[3]),
        .ring_out_data (chain_data[4]),
        .ring_out_frame(chain_frame[4]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6])
    );

    // DAC retiming register and valid line
    dac_retime u_dac (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_sync_n),
        .win_valid  (win_valid),
        .lane_ifout (lane_ifout),
        .dac_data   (dac_data),
        .dac_frame  (dac_frame),
        .pipe_active(pipe_active)
    );

    // The top chains are stitched by the flow.
    assign scan_out[9:8] = '0;

endmodule
