// Moira-DUC model arithmetic
`timescale 1ns/1ps
package duc_model_pkg;

  localparam int EQ_TAPS = 3;
  localparam int EQ_HALF = (EQ_TAPS - 1) / 2;

  localparam logic [31:0] CTRL_RESET = 32'h0000_000E;
  localparam logic [15:0] RATIO_N_RESET = 16'h1000;
  localparam logic [15:0] RATIO_D_RESET = 16'h0800;
  localparam logic [15:0] RECIP_RESET = 16'hFFFF;
  localparam logic [11:0] SEG_START_RESET = 12'h000;
  localparam logic [12:0] SEG_LEN_RESET = 13'h1000;

  // Configuration of the resampler
  typedef struct packed {
    logic [4:0]  ctrl;
    logic [15:0] ratio_n;
    logic [15:0] ratio_d;
    logic [15:0] recip;
    logic [11:0] seg_start;
    logic [12:0] seg_len;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    ctrl: CTRL_RESET[4:0],
    ratio_n: RATIO_N_RESET,
    ratio_d: RATIO_D_RESET,
    recip: RECIP_RESET,
    seg_start: SEG_START_RESET,
    seg_len: SEG_LEN_RESET
  };

  localparam int CTRL_MODE = 0;
  localparam int CTRL_TRIG_START = 1;
  localparam int CTRL_TRIG_APPLY = 2;
  localparam int CTRL_ENABLE = 3;
  localparam int CTRL_FLUSH = 4;

  // Saturate to 16 bits
  function automatic logic signed [15:0] sat16(input longint x);
    if (x > 32767)
      return 16'sd32767;
    if (x < -32768)
      return -16'sd32768;
    return 16'(x);
  endfunction

  // Negate with saturation
  function automatic logic signed [15:0] neg_sat16(input logic signed [15:0] x);
    return sat16(-longint'(x));
  endfunction

  // Catmull-Rom interpolation of one component
  function automatic logic signed [15:0] farrow(input logic signed [15:0] x0,
                                                input logic signed [15:0] x1,
                                                input logic signed [15:0] x2,
                                                input logic signed [15:0] x3,
                                                input logic [11:0] mu);
    longint a3, a2, a1, a0, v2, v1, v0, m;
    m = longint'(mu);
    a3 = (longint'(x3) - longint'(x0)) + 3 * (longint'(x1) - longint'(x2));
    a2 = 2 * longint'(x0) - 5 * longint'(x1) + 4 * longint'(x2) - longint'(x3);
    a1 = longint'(x2) - longint'(x0);
    a0 = 2 * longint'(x1);
    v2 = a2 + ((a3 * m) >>> 12);
    v1 = a1 + ((v2 * m) >>> 12);
    v0 = a0 + ((v1 * m) >>> 12);
    return sat16((v0 + 1) >>> 1);
  endfunction

  // Map a quarter-wave table word to cosine and sine, {sin, cos}
  function automatic logic [31:0] nco_map(input logic [31:0] word, input logic [1:0] quadrant);
    logic signed [15:0] c, s, co, so;
    c = word[15:0];
    s = word[31:16];
    case (quadrant)
      2'd0: begin co = c; so = s; end
      2'd1: begin co = neg_sat16(s); so = c; end
      2'd2: begin co = neg_sat16(c); so = neg_sat16(s); end
      default: begin co = s; so = neg_sat16(c); end
    endcase
    return {so, co};
  endfunction

  // Mix one complex sample to a real IF sample
  function automatic logic signed [15:0] mix(input logic signed [15:0] yi,
                                             input logic signed [15:0] yq,
                                             input logic signed [15:0] co,
                                             input logic signed [15:0] si);
    longint p;
    p = longint'(yi) * longint'(co) - longint'(yq) * longint'(si);
    return sat16((p + (64'sd1 <<< 14)) >>> 15);
  endfunction

  // Symmetric equalizer around the centre sample z[EQ_HALF]
  function automatic logic signed [15:0] equalize(input logic signed [15:0] z [EQ_TAPS],
                                                  input logic signed [15:0] h [EQ_HALF+1]);
    longint acc;
    acc = longint'(h[0]) * longint'(z[EQ_HALF]);
    for (int i = 1; i <= EQ_HALF; i++)
      acc += longint'(h[i]) * (longint'(z[EQ_HALF-i]) + longint'(z[EQ_HALF+i]));
    return sat16((acc + (64'sd1 <<< 13)) >>> 14);
  endfunction

  // Reciprocal programmed by the host
  function automatic logic [15:0] recip_of(input int unsigned n);
    return 16'(((64'd1 << 28) - 1) / n);
  endfunction

  // Segment length in samples
  function automatic int segment_samples(input config_t config_value);
    if (config_value.ctrl[CTRL_MODE])
      return 16384;
    if (config_value.seg_len == '0)
      return 2;
    return 2 * int'(config_value.seg_len);
  endfunction

  // Read word of a position
  function automatic int read_word(input int p_int, input int len);
    return ((p_int - 1 + len) % len) / 2;
  endfunction

  // Advance the position by 4/R, giving {p_int, p_rem}
  function automatic logic [31:0] position_step(input int p_int, input int p_rem,
                                                input int n, input int d, input int len);
    int t, c;
    t = p_rem + 4 * d;
    c = (t >= 2 * n) ? 2 : (t >= n) ? 1 : 0;
    return {16'((p_int + c) % len), 16'(t - c * n)};
  endfunction

  // Lane position: start sample, offset in the four read words, and mu
  function automatic void lane_position(input int p_int, input int p_rem, input int k,
                                      input int n, input int d, input int recip, input int len,
                                      output int start, output int offset, output int mu);
    longint u, c, rem, w0;
    u = longint'(p_rem) + longint'(k) * longint'(d);
    c = (u >= 2 * longint'(n)) ? 2 : (u >= longint'(n)) ? 1 : 0;
    rem = u - c * longint'(n);
    start = int'((longint'(p_int) - 1 + c + longint'(len)) % longint'(len));
    w0 = longint'(read_word(p_int, len));
    offset = int'(((longint'(start) - 2 * w0) % longint'(len) + longint'(len)) % longint'(len));
    mu = int'(((rem * longint'(recip)) >> 16) & 64'hFFF);
  endfunction

endpackage
