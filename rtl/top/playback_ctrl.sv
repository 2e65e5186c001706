// Playback trigger and lane control
module playback_ctrl (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       trigger,
    input  logic       cfg_trig_start,
    input  logic       cfg_trig_apply,
    input  logic       cfg_enable,
    input  logic       commit_take,
    input  logic       segment_busy,
    input  logic       pipe_active,
    output logic       start,
    output logic [2:0] lane_ctl
);

    logic trigger_pin;

    // trigger pin register
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            trigger_pin <= 1'b0;
        end else begin
            trigger_pin <= trigger;
        end
    end

    // start acts at the edge that ends the cycle
    assign start = trigger_pin && cfg_trig_start && cfg_enable;

    // lane_ctl broadcast register
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lane_ctl <= '0;
        end else begin
            lane_ctl[0] <= commit_take;
            lane_ctl[1] <= trigger_pin && cfg_trig_apply;
            lane_ctl[2] <= segment_busy || pipe_active;
        end
    end

endmodule
