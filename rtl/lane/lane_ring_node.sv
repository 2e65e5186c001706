// Lane register ring node
module lane_ring_node #(
    parameter int EQ_TAPS = 3
) (
    input  logic                              ring_clk,
    input  logic                              ring_rst_n,
    input  logic                              core_clk,
    input  logic                              core_rst_n,
    input  logic                              scan_en,
    input  logic [1:0]                        lane_id,
    input  logic [7:0]                        ring_in_data,
    input  logic                              ring_in_frame,
    output logic [7:0]                        ring_out_data,
    output logic                              ring_out_frame,
    input  logic                              commit,
    input  logic                              active,
    output logic [31:0]                       nco_phase,
    output logic [31:0]                       nco_incr,
    output logic [16*((EQ_TAPS+1)/2)-1:0]     eq_coef,
    output logic                              tbl_write,
    output logic [7:0]                        tbl_addr,
    output logic [31:0]                       tbl_data
);

    localparam int COEFS = (EQ_TAPS + 1) / 2;
    localparam int COEF_BITS = 16 * COEFS;
    localparam int NCO_BITS = 64 + COEF_BITS;
    localparam logic [COEF_BITS-1:0] COEF_RESET = COEF_BITS'(16'h4000);

    logic                 at_address;
    logic                 at_data;
    logic                 at_status;
    logic                 write;
    logic [2:0]           node;
    logic                 commit_frame;
    logic                 node_match;
    logic                 address_valid;
    logic                 hit;
    logic [3:0]           address;
    logic [31:0]          shift_data;
    logic [31:0]          read_value;
    logic [7:0]           out_next;
    logic                 write_strobe;
    logic                 commit_copy;
    logic                 table_strobe;
    logic                 table_accept;
    logic                 table_refuse;

    logic [31:0]          phase_staging;
    logic [31:0]          incr_staging;
    logic [7:0]           addr_staging;
    logic [31:0]          data_staging;
    logic [COEF_BITS-1:0] coef_staging;
    logic                 phase_clk;
    logic                 incr_clk;
    logic                 addr_clk;
    logic                 data_clk;
    logic [NCO_BITS-1:0]  nco_transfer;
    logic                 transfer_clk;
    logic [NCO_BITS-1:0]  nco_committed;
    logic                 committed_clk;
    logic [39:0]          table_transfer;
    logic                 table_clk;

    logic                 table_req;
    logic                 table_req_core;
    logic                 table_ack;
    logic                 table_ack_ring;
    logic                 table_busy;
    logic                 core_alive;
    logic                 core_ready;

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

    // match this lane or a write to all lanes
    assign node_match = (node == ({1'b0, lane_id} + 3'd1)) || (write && (node == 3'd7));

    // check the register address at B1
    always_comb begin
        address_valid = 1'b0;
        if (ring_in_data[7:3] == 5'd0) begin
            address_valid = ring_in_data[2:0] <= 3'd4;
        end else if (ring_in_data[7:3] == 5'd1) begin
            address_valid = 32'(ring_in_data[2:0]) < COEFS;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            hit <= 1'b0;
            address <= '0;
        end else if (at_address) begin
            hit <= node_match && address_valid;
            address <= ring_in_data[3:0];
        end
    end

    // select the read value
    always_comb begin
        read_value = '0;
        case (ring_in_data[3:0])
            4'h0: read_value = phase_staging;
            4'h1: read_value = incr_staging;
            4'h2: read_value = {24'd0, addr_staging};
            4'h3: read_value = data_staging;
            4'h4: read_value = {30'd0, core_ready, table_busy};
            default: read_value = '0;
        endcase
        for (int i = 0; i < COEFS; i++) begin
            if (ring_in_data[3:0] == 4'(8 + i)) begin
                read_value = {16'd0, coef_staging[16*i +: 16]};
            end
        end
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

    // write decode at B6
    assign write_strobe = at_status && hit && write;
    assign table_strobe = write_strobe && (address == 4'h3);
    assign table_accept = table_strobe && !table_busy && core_ready;
    assign table_refuse = table_strobe && !table_accept;
    assign commit_copy = at_status && commit_frame && ring_in_data[2];

    // replace read data and mark the status byte
    always_comb begin
        out_next = ring_in_data;
        if (at_data && hit && !write) begin
            out_next = shift_data[7:0];
        end else if (at_status && hit) begin
            out_next[0] = 1'b1;
            out_next[1] = ring_in_data[1] || table_refuse;
        end
    end

    // node output register
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_data <= '0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data <= out_next;
            ring_out_frame <= ring_in_frame;
        end
    end

    // staging registers
    duc_clock_gate u_phase_gate (
        .clk        (ring_clk),
        .enable     (write_strobe && (address == 4'h0)),
        .test_enable(scan_en),
        .gated_clk  (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            phase_staging <= '0;
        end else begin
            phase_staging <= shift_data;
        end
    end

    duc_clock_gate u_incr_gate (
        .clk        (ring_clk),
        .enable     (write_strobe && (address == 4'h1)),
        .test_enable(scan_en),
        .gated_clk  (incr_clk)
    );

    always_ff @(posedge incr_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            incr_staging <= '0;
        end else begin
            incr_staging <= shift_data;
        end
    end

    // table address, written or advanced by a table write
    duc_clock_gate u_addr_gate (
        .clk        (ring_clk),
        .enable     ((write_strobe && (address == 4'h2)) || table_accept),
        .test_enable(scan_en),
        .gated_clk  (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            addr_staging <= '0;
        end else if (table_accept) begin
            addr_staging <= addr_staging + 8'd1;
        end else begin
            addr_staging <= shift_data[7:0];
        end
    end

    // table data, changed only by an accepted write
    duc_clock_gate u_data_gate (
        .clk        (ring_clk),
        .enable     (table_accept),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_staging <= '0;
        end else begin
            data_staging <= shift_data;
        end
    end

    // equalizer coefficients
    for (genvar i = 0; i < COEFS; i++) begin : g_coef
        logic        coef_clk;
        logic [15:0] coef_value;

        duc_clock_gate u_coef_gate (
            .clk        (ring_clk),
            .enable     (write_strobe && (address == 4'(8 + i))),
            .test_enable(scan_en),
            .gated_clk  (coef_clk)
        );

        always_ff @(posedge coef_clk or negedge ring_rst_n) begin
            if (!ring_rst_n) begin
                coef_value <= COEF_RESET[16*i +: 16];
            end else begin
                coef_value <= shift_data[15:0];
            end
        end

        assign coef_staging[16*i +: 16] = coef_value;
    end

    // copy staging to transfer as the accepted commit frame passes
    duc_clock_gate u_transfer_gate (
        .clk        (ring_clk),
        .enable     (commit_copy),
        .test_enable(scan_en),
        .gated_clk  (transfer_clk)
    );

    // Transfer registers have no reset, so that a ring reset cannot change
    // the values while the core domain copies them.
    always_ff @(posedge transfer_clk) begin
        nco_transfer <= {coef_staging, incr_staging, phase_staging};
    end

    // committed set, loaded by lane_ctl.commit
    duc_clock_gate u_committed_gate (
        .clk        (core_clk),
        .enable     (commit),
        .test_enable(scan_en),
        .gated_clk  (committed_clk)
    );

    always_ff @(posedge committed_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            nco_committed <= {COEF_RESET, 64'd0};
        end else begin
            nco_committed <= nco_transfer;
        end
    end

    assign nco_phase = nco_committed[31:0];
    assign nco_incr = nco_committed[63:32];
    assign eq_coef = nco_committed[NCO_BITS-1:64];

    // table transfer register
    duc_clock_gate u_table_gate (
        .clk        (ring_clk),
        .enable     (table_accept),
        .test_enable(scan_en),
        .gated_clk  (table_clk)
    );

    always_ff @(posedge table_clk) begin
        table_transfer <= {addr_staging, shift_data};
    end

    assign tbl_addr = table_transfer[39:32];
    assign tbl_data = table_transfer[31:0];

    // table request, ring side
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            table_req <= 1'b0;
        end else if (table_accept) begin
            table_req <= 1'b1;
        end else if (table_ack_ring) begin
            table_req <= 1'b0;
        end
    end

    assign table_busy = table_req || table_ack_ring;

    duc_sync u_table_ack_sync (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .d    (table_ack),
        .q    (table_ack_ring)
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

    // table request, core side
    duc_sync u_table_req_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (table_req),
        .q    (table_req_core)
    );

    // hold the write while lane_ctl.active is set
    assign tbl_write = table_req_core && !table_ack && !active;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            table_ack <= 1'b0;
        end else if (!table_req_core) begin
            table_ack <= 1'b0;
        end else if (tbl_write) begin
            table_ack <= 1'b1;
        end
    end

endmodule
