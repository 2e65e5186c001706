// Four-state reset check
`timescale 1ns/1ps
module xcheck_tb;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg iq_valid = 1'b0;
    reg [63:0] iq_data = 64'd0;
    reg [7:0] ring_in_data = 8'd0;
    reg ring_in_frame = 1'b0;
    reg trigger = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg [9:0] scan_in = 10'd0;
    wire iq_ready;
    wire [63:0] dac_data;
    wire dac_frame;
    wire [7:0] ring_out_data;
    wire ring_out_frame;
    wire [9:0] scan_out;
    integer cycle;
    integer unknown;
    integer data_unknown;

    moira_duc dut (
        .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
        .iq_valid(iq_valid), .iq_data(iq_data), .iq_ready(iq_ready),
        .dac_data(dac_data), .dac_frame(dac_frame),
        .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
        .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
        .trigger(trigger), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    always #4.34 core_clk = ~core_clk;
    always #25.0 ring_clk = ~ring_clk;

    initial begin
        unknown = 0;
        data_unknown = 0;

        // assert both resets from an unknown start
        #3 core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #500 core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("xcheck: resets released at %0t", $time);

        // sample the outputs on every core edge after the release
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (^{iq_ready, dac_frame, ring_out_frame} === 1'bx) begin
                if (unknown < 5)
                    $display("xcheck: unknown control output at cycle %0d: iq_ready %b dac_frame %b ring_out_frame %b",
                             cycle, iq_ready, dac_frame, ring_out_frame);
                unknown = unknown + 1;
            end
            if (^{dac_data, ring_out_data} === 1'bx)
                data_unknown = data_unknown + 1;
        end
        $display("xcheck: %0d cycles with an unknown control output, %0d with unknown data", unknown, data_unknown);
        if (unknown == 0 && cycle == 200)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
