// IQ ingress and holding registers
module iq_ingress (
    input  logic             core_clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             iq_valid,
    input  logic [63:0]      iq_data,
    output logic             iq_ready,
    input  logic             flush,
    input  logic             next_playing,
    input  logic             next_stream,
    input  logic [9:0]       cfg_seg_rows,
    input  logic [12:0]      read_word,
    input  logic [8:0]       start_row,
    input  logic [7:0]       bank_read,
    output logic [7:0]       hold_write,
    output logic [7:0][8:0]  hold_row,
    output logic [7:0][63:0] hold_data,
    output logic [12:0]      avail_count
);

    logic        accept;
    logic        pin_valid;
    logic [63:0] pin_data;
    logic [12:0] accepted_count;
    logic [12:0] accepted_plus1;
    logic [12:0] moved_count;
    logic [12:0] moved_next;
    logic [8:0]  pin_row;
    logic [7:0]  hold_full;
    logic [7:0]  hold_full_next;
    logic [7:0]  move_in;
    logic        pending_found;
    logic [2:0]  pending_offset;
    logic [12:0] avail_next;
    logic [12:0] segment_words;
    logic [12:0] lead_now;
    logic [12:0] lead_plus1;
    logic        ready_now;
    logic        ready_plus1;

    assign accept = iq_valid && iq_ready;

    // Capture the pin register
    always_ff @(posedge core_clk) begin
        pin_data <= iq_data;
    end

    // Count accepted words and words moved to the holding registers
    assign accepted_plus1 = accepted_count + 13'd1;
    assign moved_next     = flush ? 13'd0 : moved_count + 13'(pin_valid);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid      <= 1'b0;
            accepted_count <= '0;
            moved_count    <= '0;
        end else begin
            pin_valid      <= accept && !flush;
            moved_count    <= moved_next;
            if (flush) begin
                accepted_count <= '0;
            end else if (accept) begin
                accepted_count <= accepted_plus1;
            end
        end
    end

    // Track the holding registers and load a write when its bank is not read
    assign pin_row = start_row + moved_count[11:3];

    for (genvar b = 0; b < 8; b++) begin : g_hold
        logic gated_clk;

        assign move_in[b]        = pin_valid && moved_count[2:0] == 3'(b);
        assign hold_write[b]     = hold_full[b] && !bank_read[b];
        assign hold_full_next[b] = !flush && ((hold_full[b] && !hold_write[b]) || move_in[b]);

        duc_clock_gate u_gate (
            .clk        (core_clk),
            .enable     (move_in[b]),
            .test_enable(scan_en),
            .gated_clk  (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            hold_data[b] <= pin_data;
            hold_row[b]  <= pin_row;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_full <= '0;
        end else begin
            hold_full <= hold_full_next;
        end
    end

    // Find the oldest word that still waits after this edge
    always_comb begin
        pending_found  = 1'b0;
        pending_offset = 3'd0;
        for (int j = 7; j >= 0; j--) begin
            if (hold_full_next[3'(avail_count[2:0] + 3'(j))]) begin
                pending_found  = 1'b1;
                pending_offset = 3'(j);
            end
        end
    end

    // Advance the available count up to that word
    assign avail_next = pending_found ? avail_count + 13'(pending_offset) : moved_next;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            avail_count <= '0;
        end else begin
            avail_count <= avail_next;
        end
    end

    // Decide iq_ready for either count of the next word
    assign segment_words = {cfg_seg_rows, 3'b000};
    assign lead_now      = accepted_count - read_word;
    assign lead_plus1    = accepted_plus1 - read_word;

    always_comb begin
        if (next_stream) begin
            ready_now   = lead_now <= 13'd4095;
            ready_plus1 = lead_plus1 <= 13'd4095;
        end else begin
            ready_now   = !next_playing && accepted_count < segment_words;
            ready_plus1 = !next_playing && accepted_plus1 < segment_words;
        end
        ready_now   = ready_now && !hold_full_next[accepted_count[2:0]];
        ready_plus1 = ready_plus1 && !hold_full_next[accepted_plus1[2:0]];
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            iq_ready <= 1'b0;
        end else begin
            iq_ready <= !flush && (accept ? ready_plus1 : ready_now);
        end
    end

endmodule
