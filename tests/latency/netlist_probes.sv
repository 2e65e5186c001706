// Latency probes of the layout netlists
`timescale 1ns/1ps

// Name the bank pins as the bench probes them in the RTL
module latency_segment_probe (
    input logic [7:0] clock,
    input logic [7:0] memory_enable,
    input logic [7:0] read_enable
);
    if (1) begin : u_memory
        for (genvar b = 0; b < 8; b++) begin : g_bank
            if (1) begin : u_sram
                if (1) begin : u_macro
                    wire A_CLK = clock[b];
                    wire A_MEN = memory_enable[b];
                    wire A_REN = read_enable[b];
                end
            end
        end
    end
endmodule

// Rebuild the NCO phase from its register outputs
module latency_nco_probe (
    input logic [31:2] phase_kept
);
    // fill phi[1:0] with zeros, because synthesis removes them (the step is a multiple of four)
    logic [31:0] phi;
    assign phi = {phase_kept, 2'b00};
endmodule

// attach the probes under the RTL instance names
bind moira_duc latency_segment_probe u_segment (
    .clock({
        \u_segment.u_memory.g_bank[7].u_sram.u_macro .A_CLK,
        \u_segment.u_memory.g_bank[6].u_sram.u_macro .A_CLK,
        \u_segment.u_memory.g_bank[5].u_sram.u_macro .A_CLK,
        \u_segment.u_memory.g_bank[4].u_sram.u_macro .A_CLK,
        \u_segment.u_memory.g_bank[3].u_sram.u_macro .A_CLK,
        \u_segment.u_memory.g_bank[2].u_sram.u_macro .A_CLK,
        \u_segment.u_memory.g_bank[1].u_sram.u_macro .A_CLK,
        \u_segment.u_memory.g_bank[0].u_sram.u_macro .A_CLK}),
    .memory_enable({
        \u_segment.u_memory.g_bank[7].u_sram.u_macro .A_MEN,
        \u_segment.u_memory.g_bank[6].u_sram.u_macro .A_MEN,
        \u_segment.u_memory.g_bank[5].u_sram.u_macro .A_MEN,
        \u_segment.u_memory.g_bank[4].u_sram.u_macro .A_MEN,
        \u_segment.u_memory.g_bank[3].u_sram.u_macro .A_MEN,
        \u_segment.u_memory.g_bank[2].u_sram.u_macro .A_MEN,
        \u_segment.u_memory.g_bank[1].u_sram.u_macro .A_MEN,
        \u_segment.u_memory.g_bank[0].u_sram.u_macro .A_MEN}),
    .read_enable({
        \u_segment.u_memory.g_bank[7].u_sram.u_macro .A_REN,
        \u_segment.u_memory.g_bank[6].u_sram.u_macro .A_REN,
        \u_segment.u_memory.g_bank[5].u_sram.u_macro .A_REN,
        \u_segment.u_memory.g_bank[4].u_sram.u_macro .A_REN,
        \u_segment.u_memory.g_bank[3].u_sram.u_macro .A_REN,
        \u_segment.u_memory.g_bank[2].u_sram.u_macro .A_REN,
        \u_segment.u_memory.g_bank[1].u_sram.u_macro .A_REN,
        \u_segment.u_memory.g_bank[0].u_sram.u_macro .A_REN})
);

bind duc_lane latency_nco_probe u_nco (
    .phase_kept({
        \u_nco.phi[31] , \u_nco.phi[30] , \u_nco.phi[29] , \u_nco.phi[28] , \u_nco.phi[27] , \u_nco.phi[26] ,
        \u_nco.phi[25] , \u_nco.phi[24] , \u_nco.phi[23] , \u_nco.phi[22] , \u_nco.phi[21] , \u_nco.phi[20] ,
        \u_nco.phi[19] , \u_nco.phi[18] , \u_nco.phi[17] , \u_nco.phi[16] , \u_nco.phi[15] , \u_nco.phi[14] ,
        \u_nco.phi[13] , \u_nco.phi[12] , \u_nco.phi[11] , \u_nco.phi[10] , \u_nco.phi[9] , \u_nco.phi[8] ,
        \u_nco.phi[7] , \u_nco.phi[6] , \u_nco.phi[5] , \u_nco.phi[4] , \u_nco.phi[3] , \u_nco.phi[2] })
);
