// Lane partition
module duc_lane #(
    parameter int EQ_TAPS = 3
) (
    input  logic         core_clk,
    input  logic         ring_clk,
    input  logic         core_rst_n,
    input  logic         ring_rst_n,
    input  logic [1:0]   lane_id,
    input  logic [2:0]   lane_ctl,
    input  logic [139:0] win_in,
    input  logic         win_valid,
    output logic [15:0]  ifout,
    input  logic [47:0]  xchg_w_in,
    input  logic [47:0]  xchg_e_in,
    output logic [47:0]  xchg_w_out,
    output logic [47:0]  xchg_e_out,
    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_frame,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_frame,
    input  logic         test_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   scan_out
);

    localparam int HALF = (EQ_TAPS - 1) / 2;

    // The NCO table controls take the core reset synchronously.
    /* verilator lint_off SYNCASYNCNET */
    logic                        lane_core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic                        lane_ring_rst_n;
    logic                        commit;
    logic                        apply;
    logic                        active;
    logic [139:0]                window_e3;
    logic [31:0]                 nco_phase;
    logic [31:0]                 nco_incr;
    logic [16*(HALF+1)-1:0]      eq_coef;
    logic                        tbl_write;
    logic [7:0]                  tbl_addr;
    logic [31:0]                 tbl_data;
    logic signed [15:0]          in_phase_e11;
    logic signed [15:0]          quadrature_e11;
    logic signed [15:0]          cosine_e11;
    logic signed [15:0]          sine_e11;
    logic signed [15:0]          sample_e14;
    logic [2*HALF:0][15:0]       taps_e16;
    logic signed [15:0]          result_e19;

    // Tie off the scan outputs, because the chains are stitched in the physical flow.
    assign scan_out = '0;

    // stage the lane resets
    duc_reset_stage u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (lane_core_rst_n)
    );

    duc_reset_stage u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (lane_ring_rst_n)
    );

    // Capture the control and window inputs. The samples of an invalid window
    // are cleared here, so that the lane output does not rely on the bus
    // clearing them.
    always_ff @(posedge core_clk or negedge lane_core_rst_n) begin
        if (!lane_core_rst_n) begin
            commit <= 1'b0;
            apply <= 1'b0;
            active <= 1'b0;
            window_e3 <= '0;
        end else begin
            commit <= lane_ctl[0];
            apply <= lane_ctl[1];
            active <= lane_ctl[2];
            window_e3[139:128] <= win_in[139:128];
            window_e3[127:0] <= win_valid ? win_in[127:0] : '0;
        end
    end

    // decode ring frames and hold the committed values
    lane_ring_node #(
        .EQ_TAPS (EQ_TAPS)
    ) u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (lane_ring_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (lane_core_rst_n),
        .scan_en        (scan_en),
        .lane_id        (lane_id),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .commit         (commit),
        .active         (active),
        .nco_phase      (nco_phase),
        .nco_incr       (nco_incr),
        .eq_coef        (eq_coef),
        .tbl_write      (tbl_write),
        .tbl_addr       (tbl_addr),
        .tbl_data       (tbl_data)
    );

    // interpolate the window
    farrow u_farrow (
        .clk            (core_clk),
        .rst_n          (lane_core_rst_n),
        .window_e3      (window_e3),
        .in_phase_e11   (in_phase_e11),
        .quadrature_e11 (quadrature_e11)
    );

    // look up cos and sin for the window's phase
    nco u_nco (
        .clk           (core_clk),
        .rst_n         (lane_core_rst_n),
        .lane_id       (lane_id),
        .apply         (apply),
        .phase         (nco_phase),
        .increment     (nco_incr),
        .table_write   (tbl_write),
        .table_address (tbl_addr),
        .table_data    (tbl_data),
        .cosine_e11    (cosine_e11),
        .sine_e11      (sine_e11)
    );

    // mix to the real IF
    mixer u_mixer (
        .clk            (core_clk),
        .rst_n          (lane_core_rst_n),
        .in_phase_e11   (in_phase_e11),
        .quadrature_e11 (quadrature_e11),
        .cosine_e11     (cosine_e11),
        .sine_e11       (sine_e11),
        .sample_e14     (sample_e14)
    );

    // trade IF samples with the other lanes
    exchange #(
        .EQ_TAPS (EQ_TAPS)
    ) u_exchange (
        .clk        (core_clk),
        .rst_n      (lane_core_rst_n),
        .lane_id    (lane_id),
        .sample_e14 (sample_e14),
        .xchg_w_in  (xchg_w_in),
        .xchg_e_in  (xchg_e_in),
        .xchg_w_out (xchg_w_out),
        .xchg_e_out (xchg_e_out),
        .taps_e16   (taps_e16)
    );

    // equalize the full-rate stream
    equalizer #(
        .EQ_TAPS (EQ_TAPS)
    ) u_equalizer (
        .clk          (core_clk),
        .rst_n        (lane_core_rst_n),
        .taps_e16     (taps_e16),
        .coefficients (eq_coef),
        .result_e19   (result_e19)
    );

    assign ifout = result_e19;

endmodule
