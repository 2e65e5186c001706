// Scan test model of the kit's clock gate
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;
    reg enable;

    // latch the enable while the clock is low
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
