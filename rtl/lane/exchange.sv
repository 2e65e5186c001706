// IF sample exchange
module exchange #(
    parameter int EQ_TAPS = 3
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [1:0]                    lane_id,
    input  logic [15:0]                   sample_e14,
    input  logic [47:0]                   xchg_w_in,
    input  logic [47:0]                   xchg_e_in,
    output logic [47:0]                   xchg_w_out,
    output logic [47:0]                   xchg_e_out,
    output logic [2*((EQ_TAPS-1)/2):0][15:0] taps_e16
);

    localparam int HALF = (EQ_TAPS - 1) / 2;

    logic [15:0]          own_e15;
    logic [HALF-1:0][15:0] west_e15;
    logic [2:0][15:0]     east_e15;
    logic [HALF-1:0][15:0] east_previous;
    logic [2:0][15:0]     west_slots;

    // pass the neighbours' slots through
    assign xchg_w_out = {xchg_e_in[31:0], sample_e14};
    assign xchg_e_out = {xchg_w_in[31:0], sample_e14};

    assign west_slots = xchg_w_in;

    // Capture every slot on arrival. East slots 3-HALF to 2 are kept for one
    // more cycle, because lanes near the west end take them from the previous
    // output cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_e15 <= '0;
            west_e15 <= '0;
            east_e15 <= '0;
            east_previous <= '0;
        end else begin
            own_e15 <= sample_e14;
            west_e15 <= xchg_w_in[16*HALF-1:0];
            east_e15 <= xchg_e_in;
            east_previous <= east_e15[2:3-HALF];
        end
    end

    // Select the taps by lane. Tap i holds z[j-HALF+i]. A tap that reaches
    // past lane 0 comes from the previous cycle's east slots, and one that
    // reaches past lane 3 is taken straight from the west port in the next
    // cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taps_e16 <= '0;
        end else begin
            taps_e16[HALF] <= own_e15;
            for (int i = 1; i <= HALF; i++) begin
                if (int'(lane_id) < i) begin
                    taps_e16[HALF-i] <= east_previous[HALF-i];
                end else begin
                    taps_e16[HALF-i] <= west_e15[i-1];
                end
                if (int'(lane_id) + i > 3) begin
                    taps_e16[HALF+i] <= west_slots[3-i];
                end else begin
                    taps_e16[HALF+i] <= east_e15[i-1];
                end
            end
        end
    end

endmodule
