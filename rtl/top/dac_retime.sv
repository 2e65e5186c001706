// DAC retiming register
module dac_retime (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [3:0]  win_valid,
    input  logic [63:0] lane_ifout,
    output logic [63:0] dac_data,
    output logic        dac_frame,
    output logic        pipe_active
);

    // window valid at e3 to e19
    logic [16:0] valid_line;

    // follow the launch valid down to the DAC register
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            valid_line <= '0;
            dac_frame <= 1'b0;
        end else begin
            valid_line <= {valid_line[15:0], |win_valid};
            dac_frame <= valid_line[16];
        end
    end

    // Register the OR of the next line contents, so that pipe_active matches
    // the line in the same cycle and covers the DAC register itself.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pipe_active <= 1'b0;
        end else begin
            pipe_active <= (|win_valid) || (|valid_line);
        end
    end

    // DAC retiming register at e20
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dac_data <= '0;
        end else begin
            dac_data <= lane_ifout;
        end
    end

endmodule
