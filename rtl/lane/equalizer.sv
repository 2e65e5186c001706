// Symmetric FIR equalizer
module equalizer #(
    parameter int EQ_TAPS = 3
) (
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic [2*((EQ_TAPS-1)/2):0][15:0]   taps_e16,
    input  logic [(EQ_TAPS-1)/2:0][15:0]       coefficients,
    output logic signed [15:0]                 result_e19
);

    localparam int HALF = (EQ_TAPS - 1) / 2;

    logic signed [15:0] center_e17;
    logic signed [16:0] pair_e17 [1:HALF];
    logic signed [31:0] center_product_e18;
    logic signed [32:0] pair_product_e18 [1:HALF];
    logic signed [34:0] accumulator;
    logic signed [20:0] scaled;
    logic               overflow;

    // pre-add the symmetric pairs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            center_e17 <= '0;
            for (int i = 1; i <= HALF; i++) begin
                pair_e17[i] <= '0;
            end
        end else begin
            center_e17 <= taps_e16[HALF];
            for (int i = 1; i <= HALF; i++) begin
                pair_e17[i] <= 17'(signed'(taps_e16[HALF-i])) + 17'(signed'(taps_e16[HALF+i]));
            end
        end
    end

    // multiply by the committed coefficients
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            center_product_e18 <= '0;
            for (int i = 1; i <= HALF; i++) begin
                pair_product_e18[i] <= '0;
            end
        end else begin
            center_product_e18 <= 32'(center_e17) * 32'(signed'(coefficients[0]));
            for (int i = 1; i <= HALF; i++) begin
                pair_product_e18[i] <= 33'(pair_e17[i]) * 33'(signed'(coefficients[i]));
            end
        end
    end

    // sum, round and saturate
    always_comb begin
        accumulator = 35'(center_product_e18) + 35'sd8192;
        for (int i = 1; i <= HALF; i++) begin
            accumulator = accumulator + 35'(pair_product_e18[i]);
        end
    end

    assign scaled = 21'(accumulator >>> 14);
    assign overflow = (scaled[20:15] != {6{scaled[20]}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_e19 <= '0;
        end else if (overflow) begin
            result_e19 <= scaled[20] ? 16'sh8000 : 16'sh7fff;
        end else begin
            result_e19 <= scaled[15:0];
        end
    end

endmodule
