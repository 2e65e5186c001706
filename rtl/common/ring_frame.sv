// Ring frame decoder
module ring_frame (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic [7:0] in_data,
    input  logic       in_frame,
    output logic       at_address,
    output logic       at_data,
    output logic       at_status,
    output logic       write,
    output logic [2:0] node,
    output logic       commit_frame
);

    logic [2:0] count;
    logic       at_header;

    // count frame bytes, holding at 7 past the status byte
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            count <= '0;
        end else if (!in_frame) begin
            count <= '0;
        end else if (count != 3'd7) begin
            count <= count + 3'd1;
        end
    end

    // decode the byte at the input
    assign at_header = in_frame && (count == 3'd0);
    assign at_address = in_frame && (count == 3'd1);
    assign at_data = in_frame && (count >= 3'd2) && (count <= 3'd5);
    assign at_status = in_frame && (count == 3'd6);

    // latch the header byte
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            write <= 1'b0;
            node <= '0;
        end else if (at_header) begin
            write <= in_data[7];
            node <= in_data[6:4];
        end
    end

    // flag a write to the top COMMIT register
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            commit_frame <= 1'b0;
        end else if (at_address) begin
            commit_frame <= write && (node == 3'd0) && (in_data == 8'h01);
        end
    end

endmodule
