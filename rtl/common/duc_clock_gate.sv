// Clock gate wrapper
module duc_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // The kit's latch-based gate is instantiated directly, so that simulation
    // and synthesis see the same latch timing.
    sg13g2_slgcp_1 u_gate (
        .GCLK(gated_clk),
        .GATE(enable),
        .CLK (clk),
        .SCE (test_enable)
    );

endmodule
