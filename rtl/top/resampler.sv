// Resampler position and lane stage
module resampler (
    input  logic             core_clk,
    input  logic             rst_n,
    input  logic             cfg_mode,
    input  logic             cfg_enable,
    input  logic             cfg_flush,
    input  logic [15:0]      cfg_ratio_n,
    input  logic [15:0]      cfg_ratio_d,
    input  logic [15:0]      cfg_recip,
    input  logic [8:0]       cfg_start_row,
    input  logic [9:0]       cfg_seg_rows,
    input  logic             commit,
    input  logic             start,
    input  logic [12:0]      avail_count,
    output logic             flush,
    output logic             next_playing,
    output logic             next_stream,
    output logic             playing,
    output logic             underflow,
    output logic [12:0]      read_word,
    output logic [8:0]       start_row,
    output logic             lane_valid,
    output logic [7:0]       bank_read,
    output logic [7:0]       bank_upper,
    output logic [8:0]       row_a,
    output logic [8:0]       row_b,
    output logic [2:0]       bank_first,
    output logic [3:0][1:0]  offsets,
    output logic [3:0][15:0] remainders,
    output logic [15:0]      recip
);

    // Sums are formed at full width for their sign, and only the low 16 bits
    // of the chosen one are kept.
    /* verilator lint_off UNUSEDSIGNAL */

    // Split p_rem + k*D into whole samples (0 or 1) and a remainder
    function automatic logic [16:0] split_once(
        input logic [15:0]        remainder,
        input logic [17:0]        plus_kd,
        input logic signed [17:0] plus_kd_minus_n
    );
        logic signed [18:0] keep;
        logic signed [18:0] less_n;
        keep   = $signed({3'b000, remainder}) + $signed({1'b0, plus_kd});
        less_n = $signed({3'b000, remainder}) + 19'(plus_kd_minus_n);
        if (!less_n[18]) begin
            return {1'b1, less_n[15:0]};
        end
        return {1'b0, keep[15:0]};
    endfunction

    // Split p_rem + k*D into whole samples (0 to 2) and a remainder
    function automatic logic [17:0] split_twice(
        input logic [15:0]        remainder,
        input logic [17:0]        plus_kd,
        input logic signed [17:0] plus_kd_minus_n,
        input logic signed [17:0] plus_kd_minus_2n
    );
        logic signed [18:0] keep;
        logic signed [18:0] less_n;
        logic signed [18:0] less_2n;
        keep    = $signed({3'b000, remainder}) + $signed({1'b0, plus_kd});
        less_n  = $signed({3'b000, remainder}) + 19'(plus_kd_minus_n);
        less_2n = $signed({3'b000, remainder}) + 19'(plus_kd_minus_2n);
        if (!less_2n[18]) begin
            return {2'd2, less_2n[15:0]};
        end
        if (!less_n[18]) begin
            return {2'd1, less_n[15:0]};
        end
        return {2'd0, keep[15:0]};
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    logic                     active_mode;
    logic [15:0]              active_recip;
    logic [9:0]               last_row;
    logic [15:0]              d_times1;
    logic [17:0]              d_times3;
    logic signed [17:0]       d1_minus_n;
    logic signed [17:0]       d2_minus_n;
    logic signed [17:0]       d3_minus_n;
    logic signed [17:0]       d4_minus_n;
    logic signed [17:0]       d3_minus_2n;
    logic signed [17:0]       d4_minus_2n;
    logic signed [18:0]       ratio_n;
    logic signed [18:0]       ratio_d;
    logic                     stop_edge;
    logic                     start_taken;
    logic                     load_active;
    logic [13:0]              first_sample;
    logic [15:0]              p_rem;
    logic [12:0]              words_ahead;
    logic                     available;
    logic                     advance;
    logic                     at_last_row;
    logic [13:0]              sample_plus1;
    logic [13:0]              sample_plus2;
    logic [17:0]              step;
    logic [13:0]              step_sample;
    logic [2:0]               first_bank;
    logic [15:0]              read_span;
    logic [7:0]               read_banks;
    logic [7:0]               upper_banks;
    logic [8:0]               next_row;
    logic [16:0]              lane1;
    logic [16:0]              lane2;
    logic [17:0]              lane3;

    // Decode playback control
    assign stop_edge    = playing && !cfg_enable;
    assign flush        = stop_edge || (commit && !playing && cfg_flush);
    assign start_taken  = start && cfg_enable && (!playing || (!active_mode && !cfg_mode));
    assign load_active  = !playing || start_taken;
    assign next_playing = cfg_enable && (playing || start);
    assign next_stream  = load_active ? cfg_mode : active_mode;

    // Extend the committed ratio for signed arithmetic
    assign ratio_n = 19'(cfg_ratio_n);
    assign ratio_d = 19'(cfg_ratio_d);

    // Follow the committed configuration while stopped, freeze it while playing.
    // The active copy keeps the ratio as the multiples of D and N that the
    // position steps compare against, so no stage has to form them. It needs no
    // reset, because it is loaded at every edge while playback is stopped.
    always_ff @(posedge core_clk) begin
        if (load_active) begin
            active_mode  <= cfg_mode;
            active_recip <= cfg_recip;
            start_row    <= cfg_mode ? 9'd0 : cfg_start_row;
            last_row     <= cfg_mode ? 10'd1023 : cfg_seg_rows - 10'd1;
            d_times1     <= cfg_ratio_d;
            d_times3     <= 18'(ratio_d + (ratio_d <<< 1));
            d1_minus_n   <= 18'(ratio_d - ratio_n);
            d2_minus_n   <= 18'((ratio_d <<< 1) - ratio_n);
            d3_minus_n   <= 18'(ratio_d + (ratio_d <<< 1) - ratio_n);
            d4_minus_n   <= 18'((ratio_d <<< 2) - ratio_n);
            d3_minus_2n  <= 18'(ratio_d + (ratio_d <<< 1) - (ratio_n <<< 1));
            d4_minus_2n  <= 18'((ratio_d <<< 2) - (ratio_n <<< 1));
        end
    end

    // Check that words W0 to W0+3 are available
    assign read_word   = first_sample[13:1];
    assign words_ahead = avail_count - read_word;
    assign available   = !active_mode || words_ahead >= 13'd4;
    assign advance     = playing && available;

    // Step the position by 4/R, wrapping at L
    assign at_last_row  = first_sample[13:4] == last_row;
    assign sample_plus1 = (at_last_row && first_sample[3:0] == 4'd15) ? 14'd0 : first_sample + 14'd1;
    always_comb begin
        sample_plus2 = first_sample + 14'd2;
        if (at_last_row && first_sample[3:0] == 4'd14) begin
            sample_plus2 = 14'd0;
        end
        if (at_last_row && first_sample[3:0] == 4'd15) begin
            sample_plus2 = 14'd1;
        end
    end

    assign step = split_twice(p_rem, {d_times1, 2'b00}, d4_minus_n, d4_minus_2n);

    always_comb begin
        case (step[17:16])
            2'd2:    step_sample = sample_plus2;
            2'd1:    step_sample = sample_plus1;
            default: step_sample = first_sample;
        endcase
    end

    // Update the position register (e-3)
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            playing      <= 1'b0;
            underflow    <= 1'b0;
            first_sample <= '0;
            p_rem        <= '0;
        end else begin
            playing <= next_playing;
            if (start_taken) begin
                underflow <= 1'b0;
            end else if (playing && !available) begin
                underflow <= 1'b1;
            end
            if (flush || start_taken) begin
                first_sample <= '0;
                p_rem        <= '0;
            end else if (advance) begin
                first_sample <= step_sample;
                p_rem        <= step[15:0];
            end
        end
    end

    // Select the four banks of words W0 to W0+3
    assign first_bank  = first_sample[3:1];
    assign read_span   = 16'h000F << first_bank;
    assign read_banks  = read_span[7:0] | read_span[15:8];
    assign upper_banks = ~(8'hFF << first_bank);

    // Find the row after W0's, wrapping at the segment end
    assign next_row = at_last_row ? 9'd0 : first_sample[12:4] + 9'd1;

    // Split the lane positions
    assign lane1 = split_once(p_rem, {2'b00, d_times1}, d1_minus_n);
    assign lane2 = split_once(p_rem, {1'b0, d_times1, 1'b0}, d2_minus_n);
    assign lane3 = split_twice(p_rem, d_times3, d3_minus_n, d3_minus_2n);

    // Load the lane position stage (e-2)
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
            bank_read  <= '0;
        end else begin
            lane_valid <= advance;
            bank_read  <= advance ? read_banks : 8'd0;
        end
    end

    always_ff @(posedge core_clk) begin
        bank_upper    <= upper_banks;
        bank_first    <= first_bank;
        row_a         <= start_row + first_sample[12:4];
        row_b         <= start_row + next_row;
        remainders[0] <= p_rem;
        remainders[1] <= lane1[15:0];
        remainders[2] <= lane2[15:0];
        remainders[3] <= lane3[15:0];
        offsets[0]    <= {1'b0, first_sample[0]};
        offsets[1]    <= {1'b0, first_sample[0]} + {1'b0, lane1[16]};
        offsets[2]    <= {1'b0, first_sample[0]} + {1'b0, lane2[16]};
        offsets[3]    <= {1'b0, first_sample[0]} + lane3[17:16];
        recip         <= active_recip;
    end

endmodule
