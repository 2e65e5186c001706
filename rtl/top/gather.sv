// Window gather and launch
module gather (
    input  logic             core_clk,
    input  logic             rst_n,
    input  logic             lane_valid,
    input  logic [2:0]       bank_first,
    input  logic [3:0][1:0]  offsets,
    input  logic [3:0][15:0] remainders,
    input  logic [15:0]      recip,
    input  logic [7:0][63:0] capture,
    output logic             pipe_busy,
    output logic [559:0]     win_data,
    output logic [3:0]       win_valid
);

    logic             valid_read;
    logic             valid_sram;
    logic             valid_capture;
    logic [2:0]       first_read;
    logic [2:0]       first_sram;
    logic [3:0][7:0]  rotate_select;
    logic [3:0][1:0]  offsets_read;
    logic [3:0][1:0]  offsets_sram;
    logic [3:0][3:0]  offset_select;
    logic [3:0][3:0][19:0] products;
    logic [3:0][11:0] mu_sram;
    logic [3:0][11:0] mu_capture;
    logic [6:0][31:0] samples;
    logic [559:0]     windows;

    // Carry the window valid along the bank pipeline
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_read    <= 1'b0;
            valid_sram    <= 1'b0;
            valid_capture <= 1'b0;
        end else begin
            valid_read    <= lane_valid;
            valid_sram    <= valid_read;
            valid_capture <= valid_sram;
        end
    end

    assign pipe_busy = valid_read || valid_sram || valid_capture || win_valid[0];

    // Carry the bank rotation and the lane offsets. They are decoded to one-hot
    // selects at e1 because each select bit fans out to a whole word or lane.
    always_ff @(posedge core_clk) begin
        first_read   <= bank_first;
        first_sram   <= first_read;
        offsets_read <= offsets;
        offsets_sram <= offsets_read;
    end

    for (genvar j = 0; j < 4; j++) begin : g_rotate_select
        always_ff @(posedge core_clk) begin
            rotate_select[j] <= 8'd1 << 3'(first_sram + 3'(j));
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_offset_select
        always_ff @(posedge core_clk) begin
            offset_select[k] <= 4'd1 << offsets_sram[k];
        end
    end

    // Form mu = (rem * RECIP) >> 16 from four 16x4 products over two edges, then
    // delay it to the launch
    for (genvar k = 0; k < 4; k++) begin : g_mu
        for (genvar s = 0; s < 4; s++) begin : g_slice
            always_ff @(posedge core_clk) begin
                products[k][s] <= {4'd0, remainders[k]} * {16'd0, recip[4*s +: 4]};
            end
        end

        always_ff @(posedge core_clk) begin
            mu_sram[k] <= 12'(({8'd0, products[k][0]}
                             + {4'd0, products[k][1], 4'd0}
                             + {products[k][2], 8'd0}
                             + {products[k][3][15:0], 12'd0}) >> 16);
            mu_capture[k] <= mu_sram[k];
        end
    end

    // Rotate the captured banks so that word j is W0+j. A lane offset is at most
    // 3, so the later sample of word W0+3 is never used.
    for (genvar j = 0; j < 4; j++) begin : g_word
        localparam int Width = (j == 3) ? 32 : 64;

        logic [7:0][Width-1:0] terms;
        logic [Width-1:0]      word;

        for (genvar b = 0; b < 8; b++) begin : g_term
            assign terms[b] = {Width{rotate_select[j][b]}} & capture[b][Width-1:0];
        end

        assign word = terms[0] | terms[1] | terms[2] | terms[3]
                    | terms[4] | terms[5] | terms[6] | terms[7];
        assign samples[2*j] = word[31:0];
        if (j < 3) begin : g_later
            assign samples[2*j+1] = word[63:32];
        end
    end

    // Select four consecutive samples for each lane
    for (genvar k = 0; k < 4; k++) begin : g_lane
        for (genvar i = 0; i < 4; i++) begin : g_sample
            assign windows[140*k+32*i +: 32] = ({32{offset_select[k][0]}} & samples[i])
                                             | ({32{offset_select[k][1]}} & samples[i+1])
                                             | ({32{offset_select[k][2]}} & samples[i+2])
                                             | ({32{offset_select[k][3]}} & samples[i+3]);
        end

        assign windows[140*k+128 +: 12] = mu_capture[k];
    end

    // Launch the windows (e2), zero when not valid
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid <= '0;
            win_data  <= '0;
        end else begin
            win_valid <= {4{valid_capture}};
            win_data  <= valid_capture ? windows : '0;
        end
    end

endmodule
