// IF mixer
module mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] in_phase_e11,
    input  logic signed [15:0] quadrature_e11,
    input  logic signed [15:0] cosine_e11,
    input  logic signed [15:0] sine_e11,
    output logic signed [15:0] sample_e14
);

    logic signed [7:0]  cosine_high;
    logic signed [8:0]  cosine_low;
    logic signed [7:0]  sine_high;
    logic signed [8:0]  sine_low;
    logic signed [23:0] cosine_high_e12;
    logic signed [23:0] cosine_low_e12;
    logic signed [23:0] sine_high_e12;
    logic signed [23:0] sine_low_e12;
    logic signed [31:0] cosine_product_e13;
    logic signed [31:0] sine_product_e13;
    logic signed [32:0] difference;
    logic signed [17:0] scaled;
    logic               overflow;

    // split cos and sin into signed high and unsigned low bytes
    assign cosine_high = cosine_e11[15:8];
    assign cosine_low = {1'b0, cosine_e11[7:0]};
    assign sine_high = sine_e11[15:8];
    assign sine_low = {1'b0, sine_e11[7:0]};

    // multiply by the bytes of cos and sin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine_high_e12 <= '0;
            cosine_low_e12 <= '0;
            sine_high_e12 <= '0;
            sine_low_e12 <= '0;
        end else begin
            cosine_high_e12 <= 24'(in_phase_e11) * 24'(cosine_high);
            cosine_low_e12 <= 24'(in_phase_e11) * 24'(cosine_low);
            sine_high_e12 <= 24'(quadrature_e11) * 24'(sine_high);
            sine_low_e12 <= 24'(quadrature_e11) * 24'(sine_low);
        end
    end

    // combine the partial products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine_product_e13 <= '0;
            sine_product_e13 <= '0;
        end else begin
            cosine_product_e13 <= (32'(cosine_high_e12) <<< 8) + 32'(cosine_low_e12);
            sine_product_e13 <= (32'(sine_high_e12) <<< 8) + 32'(sine_low_e12);
        end
    end

    // subtract, round and saturate
    assign difference = 33'(cosine_product_e13) - 33'(sine_product_e13) + 33'sd16384;
    assign scaled = 18'(difference >>> 15);
    assign overflow = (scaled[17:15] != {3{scaled[17]}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_e14 <= '0;
        end else if (overflow) begin
            sample_e14 <= scaled[17] ? 16'sh8000 : 16'sh7fff;
        end else begin
            sample_e14 <= scaled[15:0];
        end
    end

endmodule
