// Scan shift test of a netlist
`timescale 1ns/1ps
module scan_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 10;
`else
    localparam int CHAINS = 2;
`endif
    localparam int LIMIT = 6000;
    localparam int PATTERN = 600;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [PATTERN-1:0] pattern [CHAINS];
    int length [CHAINS];
    int errors = 0;

`ifdef SCAN_TOP
    moira_duc dut (
        .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(1'b1), .ring_rst_n(1'b1),
        .iq_valid(1'b0), .iq_data('0), .iq_ready(), .dac_data(), .dac_frame(),
        .ring_in_data(8'd0), .ring_in_frame(1'b0), .ring_out_data(), .ring_out_frame(),
        .trigger(1'b0), .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
`else
    duc_lane dut (
        .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(1'b1), .ring_rst_n(1'b1),
        .lane_id(2'd1), .lane_ctl(3'd0), .win_in('0), .win_valid(1'b0), .ifout(),
        .xchg_w_in('0), .xchg_e_in('0), .xchg_w_out(), .xchg_e_out(),
        .ring_in_data(8'd0), .ring_in_frame(1'b0), .ring_out_data(), .ring_out_frame(),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
`endif

    // shift every chain on one 50 ns clock
    task automatic shift(input logic [CHAINS-1:0] value);
        scan_in = value;
        #10 core_clk = 1'b1;
        ring_clk = 1'b1;
        #25 core_clk = 1'b0;
        ring_clk = 1'b0;
        #15;
    endtask

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            for (int i = 0; i < PATTERN; i++)
                pattern[c][i] = 1'($urandom);
            pattern[c][0] = 1'b1;
            length[c] = -1;
        end

        // flush with zeros, then send the patterns and find each chain's length
        $display("scan: flushing %0d cycles", LIMIT);
        for (int i = 0; i < LIMIT; i++)
            shift('0);
        for (int i = 0; i < LIMIT + PATTERN; i++) begin
            logic [CHAINS-1:0] value;
            for (int c = 0; c < CHAINS; c++)
                value[c] = (i < PATTERN) ? pattern[c][i] : 1'b0;
            #5;
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] < 0 && scan_out[c] === 1'b1)
                    length[c] = i;
                if (length[c] >= 0 && i - length[c] < PATTERN && scan_out[c] !== pattern[c][i-length[c]]) begin
                    if (errors < 10)
                        $display("scan: chain %0d bit %0d came out %b, sent %b", c, i - length[c], scan_out[c],
                                 pattern[c][i-length[c]]);
                    errors++;
                end
            end
            #5;
            shift(value);
        end
        for (int c = 0; c < CHAINS; c++) begin
            $display("scan: chain %0d length %0d flip-flops", c, length[c]);
            if (length[c] <= 0)
                errors++;
        end
        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
