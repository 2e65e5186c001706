// Top register ring node
module top_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  lane_out_data,
    output logic        lane_out_frame,
    input  logic [7:0]  lane_in_data,
    input  logic        lane_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,
    input  logic        playing,
    input  logic        underflow,
    output logic        commit_take,
    output logic        cfg_mode,
    output logic        cfg_trig_start,
    output logic        cfg_trig_apply,
    output logic        cfg_enable,
    output logic        cfg_flush,
    output logic [15:0] cfg_ratio_n,
    output logic [15:0] cfg_ratio_d,
    output logic [15:0] cfg_recip,
    output logic [11:0] cfg_seg_start,
    output logic [12:0] cfg_seg_len
);

    localparam logic [4:0] CTRL_RESET = 5'h0E;
    localparam logic [15:0] RATIO_N_RESET = 16'h1000;
    localparam logic [15:0] RATIO_D_RESET = 16'h0800;
    localparam logic [15:0] RECIP_RESET = 16'hFFFF;
    localparam logic [8:0] SEG_START_RESET = 9'h000;
    localparam logic [9:0] SEG_LEN_RESET = 10'h200;
    localparam logic [71:0] CONFIG_RESET = {SEG_LEN_RESET, SEG_START_RESET, RECIP_RESET,
                                            RATIO_D_RESET, RATIO_N_RESET, CTRL_RESET};

    logic        at_address;
    logic        at_data;
    logic        at_status;
    logic        write;
    logic [2:0]  node;
    logic        commit_frame;
    logic        hit;
    logic [2:0]  address;
    logic [31:0] shift_data;
    logic [31:0] read_value;
    logic [7:0]  out_next;
    logic        write_strobe;
    logic        accept;
    logic        refuse;

    logic [4:0]  ctrl_staging;
    logic [15:0] ratio_n_staging;
    logic [15:0] ratio_d_staging;
    logic [15:0] recip_staging;
    logic [8:0]  seg_start_staging;
    logic [9:0]  seg_len_staging;
    logic        ctrl_clk;
    logic        ratio_n_clk;
    logic        ratio_d_clk;
    logic        recip_clk;
    logic        seg_start_clk;
    logic        seg_len_clk;
    logic [71:0] config_transfer;
    logic        transfer_clk;
    logic [71:0] config_committed;
    logic        committed_clk;

    logic        pending;
    logic        commit_req;
    logic        commit_req_core;
    logic        commit_ack;
    logic        commit_ack_ring;
    logic        busy;
    logic        core_alive;
    logic        core_ready;

    logic [2:0]  return_count;
    logic        return_header;
    logic        return_commit;
    logic        return_go;

    logic        status_req;
    logic        status_req_core;
    logic        status_ack;
    logic        status_ack_ring;
    logic [1:0]  status_transfer;
    logic [1:0]  status_shadow;
    logic [1:0]  status_value;

    // frame position and header
    ring_frame u_frame (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .in_data     (ring_in_data),
        .in_frame    (ring_in_frame),
        .at_address  (at_address),
        .at_data     (at_data),
        .at_status   (at_status),
        .write       (write),
        .node        (node),
        .commit_frame(commit_frame)
    );

    // decode the register address at B1
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            hit <= 1'b0;
            address <= '0;
        end else if (at_address) begin
            hit <= (node == 3'd0) && (ring_in_data[7:3] == 5'd0);
            address <= ring_in_data[2:0];
        end
    end

    // select the read value
    always_comb begin
        case (ring_in_data[2:0])
            3'd0: read_value = {27'd0, ctrl_staging};
            3'd2: read_value = {28'd0, status_value, core_ready, busy};
            3'd3: read_value = {16'd0, ratio_n_staging};
            3'd4: read_value = {16'd0, ratio_d_staging};
            3'd5: read_value = {16'd0, recip_staging};
            3'd6: read_value = {20'd0, seg_start_staging, 3'd0};
            3'd7: read_value = {19'd0, seg_len_staging, 3'd0};
            default: read_value = '0;
        endcase
    end

    // Load the read snapshot at B1 in every frame and shift the bytes through
    // afterwards. A write frame has replaced the snapshot by B2 to B5 when B6 arrives.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shift_data <= '0;
        end else if (at_address) begin
            shift_data <= read_value;
        end else begin
            shift_data <= {ring_in_data, shift_data[31:8]};
        end
    end

    // write and commit decode at B6
    assign write_strobe = at_status && hit && write;
    assign accept = at_status && commit_frame && !busy && core_ready;
    assign refuse = at_status && commit_frame && !accept;

    // replace read data and mark the status byte
    always_comb begin
        out_next = ring_in_data;
        if (at_data && hit && !write) begin
            out_next = shift_data[7:0];
        end else if (at_status && hit) begin
            out_next[0] = 1'b1;
            out_next[1] = ring_in_data[1] || refuse;
            out_next[2] = commit_frame ? accept : ring_in_data[2];
        end
    end

    // node output register
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            lane_out_data <= '0;
            lane_out_frame <= 1'b0;
        end else begin
            lane_out_data <= out_next;
            lane_out_frame <= ring_in_frame;
        end
    end

    // staging clock gates
    duc_clock_gate u_ctrl_gate (
        .clk        (ring_clk),
        .enable     (write_strobe && (address == 3'd0)),
        .test_enable(scan_en),
        .gated_clk  (ctrl_clk)
    );

    duc_clock_gate u_ratio_n_gate (
        .clk        (ring_clk),
        .enable     (write_strobe && (address == 3'd3)),
        .test_enable(scan_en),
        .gated_clk  (ratio_n_clk)
    );

    duc_clock_gate u_ratio_d_gate (
        .clk        (ring_clk),
        .enable     (write_strobe && (address == 3'd4)),
        .test_enable(scan_en),
        .gated_clk  (ratio_d_clk)
    );

    duc_clock_gate u_recip_gate (
        .clk        (ring_clk),
        .enable     (write_strobe && (address == 3'd5)),
        .test_enable(scan_en),
        .gated_clk  (recip_clk)
    );

    duc_clock_gate u_seg_start_gate (
        .clk        (ring_clk),
        .enable     (write_strobe && (address == 3'd6)),
        .test_enable(scan_en),
        .gated_clk  (seg_start_clk)
    );

    duc_clock_gate u_seg_len_gate (
        .clk        (ring_clk),
        .enable     (write_strobe && (address == 3'd7)),
        .test_enable(scan_en),
        .gated_clk  (seg_len_clk)
    );

    // staging registers
    always_ff @(posedge ctrl_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ctrl_staging <= CTRL_RESET;
        end else begin
            ctrl_staging <= shift_data[4:0];
        end
    end

    always_ff @(posedge ratio_n_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ratio_n_staging <= RATIO_N_RESET;
        end else begin
            ratio_n_staging <= shift_data[15:0];
        end
    end

    always_ff @(posedge ratio_d_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ratio_d_staging <= RATIO_D_RESET;
        end else begin
            ratio_d_staging <= shift_data[15:0];
        end
    end

    always_ff @(posedge recip_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            recip_staging <= RECIP_RESET;
        end else begin
            recip_staging <= shift_data[15:0];
        end
    end

    always_ff @(posedge seg_start_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            seg_start_staging <= SEG_START_RESET;
        end else begin
            seg_start_staging <= shift_data[11:3];
        end
    end

    always_ff @(posedge seg_len_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            seg_len_staging <= SEG_LEN_RESET;
        end else begin
            seg_len_staging <= shift_data[12:3];
        end
    end

    // copy staging to transfer on an accepted commit
    duc_clock_gate u_transfer_gate (
        .clk        (ring_clk),
        .enable     (accept),
        .test_enable(scan_en),
        .gated_clk  (transfer_clk)
    );

    // The transfer register has no reset, so that a ring reset cannot change
    // the values while the core domain copies them.
    always_ff @(posedge transfer_clk) begin
        config_transfer <= {seg_len_staging, seg_start_staging, recip_staging,
                            ratio_d_staging, ratio_n_staging, ctrl_staging};
    end

    // count the returning frame bytes
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            return_count <= '0;
        end else if (!lane_in_frame) begin
            return_count <= '0;
        end else if (return_count != 3'd7) begin
            return_count <= return_count + 3'd1;
        end
    end

    // recognize a returning commit frame
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            return_header <= 1'b0;
            return_commit <= 1'b0;
        end else if (lane_in_frame && (return_count == 3'd0)) begin
            return_header <= lane_in_data[7:4] == 4'b1000;
        end else if (lane_in_frame && (return_count == 3'd1)) begin
            return_commit <= return_header && (lane_in_data == 8'h01);
        end
    end

    assign return_go = lane_in_frame && (return_count == 3'd6) && return_commit && lane_in_data[2];

    // frame return register
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_data <= '0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data <= lane_in_data;
            ring_out_frame <= lane_in_frame;
        end
    end

    // commit request, ring side
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pending <= 1'b0;
            commit_req <= 1'b0;
        end else begin
            if (accept) begin
                pending <= 1'b1;
            end else if (return_go) begin
                pending <= 1'b0;
            end
            if (return_go && pending) begin
                commit_req <= 1'b1;
            end else if (commit_ack_ring) begin
                commit_req <= 1'b0;
            end
        end
    end

    assign busy = pending || commit_req || commit_ack_ring;

    duc_sync u_commit_ack_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (commit_ack),
        .q    (commit_ack_ring)
    );

    // Synchronize a flop released by the core reset rather than the reset net
    // itself, so that the reset tree drives no data pin.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_alive <= 1'b0;
        end else begin
            core_alive <= 1'b1;
        end
    end

    duc_sync u_core_ready_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (core_alive),
        .q    (core_ready)
    );

    // commit request, core side
    duc_sync u_commit_req_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (commit_req),
        .q    (commit_req_core)
    );

    // The acknowledge follows the synchronized request one edge later, so the
    // commit edge x is the first edge at which the request is seen.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            commit_ack <= 1'b0;
        end else begin
            commit_ack <= commit_req_core;
        end
    end

    assign commit_take = commit_req_core && !commit_ack;

    // committed configuration
    duc_clock_gate u_committed_gate (
        .clk        (core_clk),
        .enable     (commit_take),
        .test_enable(scan_en),
        .gated_clk  (committed_clk)
    );

    always_ff @(posedge committed_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_committed <= CONFIG_RESET;
        end else begin
            config_committed <= config_transfer;
        end
    end

    assign cfg_mode = config_committed[0];
    assign cfg_trig_start = config_committed[1];
    assign cfg_trig_apply = config_committed[2];
    assign cfg_enable = config_committed[3];
    assign cfg_flush = config_committed[4];
    assign cfg_ratio_n = config_committed[20:5];
    assign cfg_ratio_d = config_committed[36:21];
    assign cfg_recip = config_committed[52:37];
    assign cfg_seg_start = {config_committed[61:53], 3'd0};
    assign cfg_seg_len = {config_committed[71:62], 3'd0};

    // Status loop, ring side. While CORE_READY is 0 the copy is cleared and reads 0, so that a copy
    // taken before a core reset is never read once CORE_READY has shown the reset.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_req <= 1'b0;
        end else if (!status_req && !status_ack_ring) begin
            status_req <= 1'b1;
        end else if (status_req && status_ack_ring) begin
            status_req <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_shadow <= '0;
        end else if (!core_ready) begin
            status_shadow <= '0;
        end else if (status_req && status_ack_ring) begin
            status_shadow <= status_transfer;
        end
    end

    assign status_value = status_shadow & {2{core_ready}};

    duc_sync u_status_ack_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (status_ack),
        .q    (status_ack_ring)
    );

    // Status loop, core side. It has no reset and follows the request within three core edges, so a
    // core reset neither withdraws an acknowledge that the ring may still act on nor reloads the
    // transfer register out of turn. The ring reset's length covers it as for the other loops.
    duc_sync u_status_req_sync (
        .clk  (core_clk),
        .rst_n(1'b1),
        .d    (status_req),
        .q    (status_req_core)
    );

    always_ff @(posedge core_clk) begin
        status_ack <= status_req_core;
    end

    always_ff @(posedge core_clk) begin
        if (status_req_core && !status_ack) begin
            status_transfer <= {underflow, playing};
        end
    end

endmodule
