// Farrow interpolator
module farrow (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [139:0]       window_e3,
    output logic signed [15:0] in_phase_e11,
    output logic signed [15:0] quadrature_e11
);

    logic [3:0][15:0] in_phase_samples;
    logic [3:0][15:0] quadrature_samples;
    logic [11:0]      fraction_e4;
    logic [11:0]      fraction_e5;
    logic [11:0]      fraction_e6;
    logic [11:0]      fraction_e7;
    logic [11:0]      fraction_e8;

    // split the window into components
    for (genvar s = 0; s < 4; s++) begin : g_sample
        assign in_phase_samples[s] = window_e3[32*s +: 16];
        assign quadrature_samples[s] = window_e3[32*s + 16 +: 16];
    end

    // delay mu for the three Horner steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction_e4 <= '0;
            fraction_e5 <= '0;
            fraction_e6 <= '0;
            fraction_e7 <= '0;
            fraction_e8 <= '0;
        end else begin
            fraction_e4 <= window_e3[139:128];
            fraction_e5 <= fraction_e4;
            fraction_e6 <= fraction_e5;
            fraction_e7 <= fraction_e6;
            fraction_e8 <= fraction_e7;
        end
    end

    farrow_component u_in_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .samples     (in_phase_samples),
        .fraction_e4 (fraction_e4),
        .fraction_e6 (fraction_e6),
        .fraction_e8 (fraction_e8),
        .result_e11  (in_phase_e11)
    );

    farrow_component u_quadrature (
        .clk         (clk),
        .rst_n       (rst_n),
        .samples     (quadrature_samples),
        .fraction_e4 (fraction_e4),
        .fraction_e6 (fraction_e6),
        .fraction_e8 (fraction_e8),
        .result_e11  (quadrature_e11)
    );

endmodule
