// Farrow interpolator component
module farrow_component (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [3:0][15:0]      samples,
    input  logic [11:0]           fraction_e4,
    input  logic [11:0]           fraction_e6,
    input  logic [11:0]           fraction_e8,
    output logic signed [15:0]    result_e11
);

    logic signed [15:0] x0;
    logic signed [15:0] x1;
    logic signed [15:0] x2;
    logic signed [15:0] x3;
    logic signed [18:0] a3_sum;
    logic signed [19:0] a2_sum;
    logic signed [16:0] a1_sum;

    logic signed [18:0] a3_e4;
    logic signed [19:0] a2_e4;
    logic signed [16:0] a1_e4;
    logic signed [15:0] x1_e4;

    logic signed [6:0]  fraction_high_e4;
    logic signed [6:0]  fraction_low_e4;
    logic signed [24:0] a3_high;
    logic signed [24:0] a3_low;
    logic signed [24:0] a3_high_e5;
    logic signed [18:0] a3_low_e5;
    logic signed [19:0] a2_e5;
    logic signed [16:0] a1_e5;
    logic signed [15:0] x1_e5;

    logic signed [26:0] v2_sum;
    logic signed [20:0] v2_e6;
    logic signed [16:0] a1_e6;
    logic signed [15:0] x1_e6;

    logic signed [6:0]  fraction_high_e6;
    logic signed [6:0]  fraction_low_e6;
    logic signed [26:0] v2_high;
    logic signed [26:0] v2_low;
    logic signed [26:0] v2_high_e7;
    logic signed [20:0] v2_low_e7;
    logic signed [16:0] a1_e7;
    logic signed [15:0] x1_e7;

    logic signed [26:0] v1_sum;
    logic signed [20:0] v1_e8;
    logic signed [15:0] x1_e8;

    logic signed [6:0]  fraction_high_e8;
    logic signed [6:0]  fraction_low_e8;
    logic signed [26:0] v1_high;
    logic signed [26:0] v1_low;
    logic signed [26:0] v1_high_e9;
    logic signed [20:0] v1_low_e9;
    logic signed [15:0] x1_e9;

    logic signed [26:0] v0_sum;
    logic signed [20:0] v0_e10;

    logic signed [21:0] v0_rounded;
    logic signed [20:0] v0_half;
    logic               v0_overflow;

    assign x0 = samples[0];
    assign x1 = samples[1];
    assign x2 = samples[2];
    assign x3 = samples[3];

    // form the coefficient sums
    assign a3_sum = (19'(x3) - 19'(x0)) + 19'sd3 * (19'(x1) - 19'(x2));
    assign a2_sum = (20'(x0) <<< 1) - 20'sd5 * 20'(x1) + (20'(x2) <<< 2) - 20'(x3);
    assign a1_sum = 17'(x2) - 17'(x0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a3_e4 <= '0;
            a2_e4 <= '0;
            a1_e4 <= '0;
            x1_e4 <= '0;
        end else begin
            a3_e4 <= a3_sum;
            a2_e4 <= a2_sum;
            a1_e4 <= a1_sum;
            x1_e4 <= x1;
        end
    end

    // Each Horner step multiplies by the two 6-bit halves of mu in one cycle
    // and adds the partial products in the next. The low partial product
    // loses its six low bits early, because they cannot carry into the result.

    // form the step 1 partial products
    assign fraction_high_e4 = {1'b0, fraction_e4[11:6]};
    assign fraction_low_e4 = {1'b0, fraction_e4[5:0]};
    assign a3_high = 25'(a3_e4) * 25'(fraction_high_e4);
    assign a3_low = 25'(a3_e4) * 25'(fraction_low_e4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a3_high_e5 <= '0;
            a3_low_e5 <= '0;
            a2_e5 <= '0;
            a1_e5 <= '0;
            x1_e5 <= '0;
        end else begin
            a3_high_e5 <= a3_high;
            a3_low_e5 <= 19'(a3_low >>> 6);
            a2_e5 <= a2_e4;
            a1_e5 <= a1_e4;
            x1_e5 <= x1_e4;
        end
    end

    // add the step 1 partial products to a2
    assign v2_sum = 27'(a3_high_e5) + 27'(a3_low_e5) + (27'(a2_e5) <<< 6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v2_e6 <= '0;
            a1_e6 <= '0;
            x1_e6 <= '0;
        end else begin
            v2_e6 <= 21'(v2_sum >>> 6);
            a1_e6 <= a1_e5;
            x1_e6 <= x1_e5;
        end
    end

    // form the step 2 partial products
    assign fraction_high_e6 = {1'b0, fraction_e6[11:6]};
    assign fraction_low_e6 = {1'b0, fraction_e6[5:0]};
    assign v2_high = 27'(v2_e6) * 27'(fraction_high_e6);
    assign v2_low = 27'(v2_e6) * 27'(fraction_low_e6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v2_high_e7 <= '0;
            v2_low_e7 <= '0;
            a1_e7 <= '0;
            x1_e7 <= '0;
        end else begin
            v2_high_e7 <= v2_high;
            v2_low_e7 <= 21'(v2_low >>> 6);
            a1_e7 <= a1_e6;
            x1_e7 <= x1_e6;
        end
    end

    // add the step 2 partial products to a1
    assign v1_sum = v2_high_e7 + 27'(v2_low_e7) + (27'(a1_e7) <<< 6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1_e8 <= '0;
            x1_e8 <= '0;
        end else begin
            v1_e8 <= 21'(v1_sum >>> 6);
            x1_e8 <= x1_e7;
        end
    end

    // form the step 3 partial products
    assign fraction_high_e8 = {1'b0, fraction_e8[11:6]};
    assign fraction_low_e8 = {1'b0, fraction_e8[5:0]};
    assign v1_high = 27'(v1_e8) * 27'(fraction_high_e8);
    assign v1_low = 27'(v1_e8) * 27'(fraction_low_e8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1_high_e9 <= '0;
            v1_low_e9 <= '0;
            x1_e9 <= '0;
        end else begin
            v1_high_e9 <= v1_high;
            v1_low_e9 <= 21'(v1_low >>> 6);
            x1_e9 <= x1_e8;
        end
    end

    // add the step 3 partial products to a0 = 2*x1
    assign v0_sum = v1_high_e9 + 27'(v1_low_e9) + (27'(x1_e9) <<< 7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v0_e10 <= '0;
        end else begin
            v0_e10 <= 21'(v0_sum >>> 6);
        end
    end

    // round and saturate
    assign v0_rounded = 22'(v0_e10) + 22'sd1;
    assign v0_half = 21'(v0_rounded >>> 1);
    assign v0_overflow = (v0_half[20:15] != {6{v0_half[20]}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_e11 <= '0;
        end else if (v0_overflow) begin
            result_e11 <= v0_half[20] ? 16'sh8000 : 16'sh7fff;
        end else begin
            result_e11 <= v0_half[15:0];
        end
    end

endmodule
