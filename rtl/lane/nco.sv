// Lane NCO
module nco (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [1:0]         lane_id,
    input  logic               apply,
    input  logic [31:0]        phase,
    input  logic [31:0]        increment,
    input  logic               table_write,
    input  logic [7:0]         table_address,
    input  logic [31:0]        table_data,
    output logic signed [15:0] cosine_e11,
    output logic signed [15:0] sine_e11
);

    logic [31:0]        increment_once;
    logic [31:0]        increment_twice;
    logic [31:0]        phi;
    logic [31:0]        step;
    logic [9:0]         phase_e4;
    logic [9:0]         phase_e5;
    logic [9:0]         phase_e6;
    logic [9:0]         phase_e7;
    logic [1:0]         quadrant_e8;
    logic [1:0]         quadrant_e9;
    logic [1:0]         quadrant_e10;
    logic               memory_enable;
    logic               write_enable;
    logic               read_enable;
    logic [7:0]         address;
    logic [31:0]        write_data;
    logic [31:0]        read_data;
    logic [31:0]        table_word_e10;
    logic signed [15:0] table_cosine;
    logic signed [15:0] table_sine;
    logic signed [15:0] cosine_pick;
    logic signed [15:0] sine_pick;
    logic signed [15:0] cosine_negated;
    logic signed [15:0] sine_negated;
    logic               negate_cosine;
    logic               negate_sine;

    // scale the increment by the lane index
    assign increment_once = lane_id[0] ? increment : '0;
    assign increment_twice = lane_id[1] ? {increment[30:0], 1'b0} : '0;

    // load at apply, else advance by four samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phi <= '0;
            step <= '0;
        end else if (apply) begin
            phi <= phase + increment_once + increment_twice;
            step <= {increment[29:0], 2'b00};
        end else begin
            phi <= phi + step;
        end
    end

    // delay the address and quadrant to meet the Farrow output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_e4 <= '0;
            phase_e5 <= '0;
            phase_e6 <= '0;
            phase_e7 <= '0;
            quadrant_e8 <= '0;
            quadrant_e9 <= '0;
            quadrant_e10 <= '0;
        end else begin
            phase_e4 <= phi[31:22];
            phase_e5 <= phase_e4;
            phase_e6 <= phase_e5;
            phase_e7 <= phase_e6;
            quadrant_e8 <= phase_e7[9:8];
            quadrant_e9 <= quadrant_e8;
            quadrant_e10 <= quadrant_e9;
        end
    end

    // Reset the table controls synchronously only, so that an asynchronous
    // reset assertion cannot move an SRAM input inside the macro hold window.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
            address <= '0;
            write_data <= '0;
        end else begin
            memory_enable <= 1'b1;
            write_enable <= table_write;
            read_enable <= !table_write;
            address <= table_write ? table_address : phase_e7[7:0];
            write_data <= table_data;
        end
    end

    duc_sram_256x32 u_table (
        .clk           (clk),
        .memory_enable (memory_enable),
        .write_enable  (write_enable),
        .read_enable   (read_enable),
        .address       (address),
        .write_data    (write_data),
        .read_data     (read_data)
    );

    // capture at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_word_e10 <= '0;
        end else begin
            table_word_e10 <= read_data;
        end
    end

    // map the quadrant
    assign table_cosine = table_word_e10[15:0];
    assign table_sine = table_word_e10[31:16];
    assign cosine_pick = quadrant_e10[0] ? table_sine : table_cosine;
    assign sine_pick = quadrant_e10[0] ? table_cosine : table_sine;
    assign negate_cosine = quadrant_e10[1] ^ quadrant_e10[0];
    assign negate_sine = quadrant_e10[1];

    // negate with saturation
    assign cosine_negated = (cosine_pick == 16'sh8000) ? 16'sh7fff : -cosine_pick;
    assign sine_negated = (sine_pick == 16'sh8000) ? 16'sh7fff : -sine_pick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine_e11 <= '0;
            sine_e11 <= '0;
        end else begin
            cosine_e11 <= negate_cosine ? cosine_negated : cosine_pick;
            sine_e11 <= negate_sine ? sine_negated : sine_pick;
        end
    end

endmodule
