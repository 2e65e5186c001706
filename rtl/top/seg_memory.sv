// Segment memory banks
module seg_memory (
    input  logic             core_clk,
    input  logic             rst_n,
    input  logic [7:0]       bank_read,
    input  logic [7:0]       bank_upper,
    input  logic [8:0]       row_a,
    input  logic [8:0]       row_b,
    input  logic [7:0]       hold_write,
    input  logic [7:0][8:0]  hold_row,
    input  logic [7:0][63:0] hold_data,
    output logic [7:0][63:0] capture
);

    for (genvar b = 0; b < 8; b++) begin : g_bank

        logic        men;
        logic        wen;
        logic        ren;
        logic [8:0]  addr;
        logic [63:0] din;
        logic [63:0] dout;

        // Load the bank control with a read, else with a pending write. The
        // reset is synchronous so that an asynchronous reset assertion cannot
        // move an SRAM input inside the macro's hold window.
        /* verilator lint_off SYNCASYNCNET */
        always_ff @(posedge core_clk) begin
            if (!rst_n) begin
                men  <= 1'b0;
                wen  <= 1'b0;
                ren  <= 1'b0;
                addr <= '0;
            end else begin
                men  <= bank_read[b] || hold_write[b];
                wen  <= hold_write[b];
                ren  <= bank_read[b];
                if (bank_read[b]) begin
                    addr <= bank_upper[b] ? row_b : row_a;
                end else begin
                    addr <= hold_row[b];
                end
            end
        end
        /* verilator lint_on SYNCASYNCNET */

        // Copy the holding word in every cycle. It is sampled only with WEN,
        // which the reset clears, so it needs no reset of its own.
        always_ff @(posedge core_clk) begin
            din <= hold_data[b];
        end

        duc_sram_512x64 u_sram (
            .clk (core_clk),
            .men (men),
            .wen (wen),
            .ren (ren),
            .addr(addr),
            .din (din),
            .dout(dout)
        );

        // Capture the read data straight from the macro pins
        always_ff @(posedge core_clk) begin
            capture[b] <= dout;
        end

    end

endmodule
