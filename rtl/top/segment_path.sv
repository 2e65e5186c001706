// Segment path of the top
module segment_path (
    input  logic          core_clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          iq_valid,
    input  logic [63:0]   iq_data,
    output logic          iq_ready,
    input  logic          cfg_mode,
    input  logic          cfg_enable,
    input  logic          cfg_flush,
    input  logic [15:0]   cfg_ratio_n,
    input  logic [15:0]   cfg_ratio_d,
    input  logic [15:0]   cfg_recip,
    // The segment start and length are whole rows of eight words, so their
    // low bits are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]   cfg_seg_start,
    input  logic [12:0]   cfg_seg_len,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          commit,
    input  logic          start,
    output logic          playing,
    output logic          underflow,
    output logic          busy,
    output logic [559:0]  win_data,
    output logic [3:0]    win_valid
);

    logic             flush;
    logic             next_playing;
    logic             next_stream;
    logic [12:0]      avail_count;
    logic [12:0]      read_word;
    logic [8:0]       start_row;
    logic             lane_valid;
    logic [7:0]       bank_read;
    logic [7:0]       bank_upper;
    logic [8:0]       row_a;
    logic [8:0]       row_b;
    logic [2:0]       bank_first;
    logic [3:0][1:0]  offsets;
    logic [3:0][15:0] remainders;
    logic [15:0]      recip;
    logic [7:0]       hold_write;
    logic [7:0][8:0]  hold_row;
    logic [7:0][63:0] hold_data;
    logic [7:0][63:0] capture;
    logic             pipe_busy;

    resampler u_resampler (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .cfg_mode     (cfg_mode),
        .cfg_enable   (cfg_enable),
        .cfg_flush    (cfg_flush),
        .cfg_ratio_n  (cfg_ratio_n),
        .cfg_ratio_d  (cfg_ratio_d),
        .cfg_recip    (cfg_recip),
        .cfg_start_row(cfg_seg_start[11:3]),
        .cfg_seg_rows (cfg_seg_len[12:3]),
        .commit       (commit),
        .start        (start),
        .avail_count  (avail_count),
        .flush        (flush),
        .next_playing (next_playing),
        .next_stream  (next_stream),
        .playing      (playing),
        .underflow    (underflow),
        .read_word    (read_word),
        .start_row    (start_row),
        .lane_valid   (lane_valid),
        .bank_read    (bank_read),
        .bank_upper   (bank_upper),
        .row_a        (row_a),
        .row_b        (row_b),
        .bank_first   (bank_first),
        .offsets      (offsets),
        .remainders   (remainders),
        .recip        (recip)
    );

    iq_ingress u_ingress (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .iq_valid    (iq_valid),
        .iq_data     (iq_data),
        .iq_ready    (iq_ready),
        .flush       (flush),
        .next_playing(next_playing),
        .next_stream (next_stream),
        .cfg_seg_rows(cfg_seg_len[12:3]),
        .read_word   (read_word),
        .start_row   (start_row),
        .bank_read   (bank_read),
        .hold_write  (hold_write),
        .hold_row    (hold_row),
        .hold_data   (hold_data),
        .avail_count (avail_count)
    );

    seg_memory u_memory (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .bank_read (bank_read),
        .bank_upper(bank_upper),
        .row_a     (row_a),
        .row_b     (row_b),
        .hold_write(hold_write),
        .hold_row  (hold_row),
        .hold_data (hold_data),
        .capture   (capture)
    );

    gather u_gather (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .lane_valid(lane_valid),
        .bank_first(bank_first),
        .offsets   (offsets),
        .remainders(remainders),
        .recip     (recip),
        .capture   (capture),
        .pipe_busy (pipe_busy),
        .win_data  (win_data),
        .win_valid (win_valid)
    );

    assign busy = playing || lane_valid || pipe_busy;

endmodule
