// Register port front end

module det_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [10:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        scan_en,
    output logic        request_toggle,
    output logic        request_write,
    output logic [10:0] request_address,
    output logic [31:0] request_wdata,
    input  logic        ack_toggle,
    input  logic [31:0] read_data,
    input  logic        channel_in_reset
);

    logic        reset_n_sync;
    logic        port_reset;
    logic        ack_toggle_sync;
    logic        channel_reset_sync;
    logic        handshake_clear;

    logic        request_toggle_q;
    logic        ack_last_q;
    logic        drop_ack_q;
    logic        reg_ack_q;
    logic        request_write_q;
    logic [10:0] request_address_q;
    logic [31:0] request_wdata_q;
    logic [31:0] reg_rdata_q;

    logic        port_busy;
    logic        ack_event;
    logic        accept;
    logic        deliver;

    logic        control_clk;
    logic        request_clk;
    logic        rdata_clk;

    // Synchronize the reset and the channel-side flags
    det_sync #(
        .WIDTH (1)
    ) u_reset_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reset_n_sync)
    );

    det_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (reg_clk),
        .d   (ack_toggle),
        .q   (ack_toggle_sync)
    );

    det_sync #(
        .WIDTH (1)
    ) u_channel_reset_sync (
        .clk (reg_clk),
        .d   (channel_in_reset),
        .q   (channel_reset_sync)
    );

    assign port_reset = ~reset_n_sync;
    assign handshake_clear = port_reset & channel_reset_sync;

    // Track the handshake
    assign port_busy = request_toggle_q ^ ack_last_q;
    assign ack_event = ack_toggle_sync ^ ack_last_q;
    assign accept = reg_req & ~reg_ack_q & ~port_busy & ~port_reset & ~channel_reset_sync;
    assign deliver = ack_event & ~drop_ack_q & ~port_reset;

    det_clock_gate u_gate_control (
        .clk         (reg_clk),
        .enable      (port_reset | reg_ack_q | ack_event),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Drop the acknowledge of a request that was outstanding at a port reset
    always_ff @(posedge control_clk) begin
        ack_last_q <= ack_toggle_sync;

        if (handshake_clear) begin
            drop_ack_q <= 1'b0;
        end else if (ack_event) begin
            drop_ack_q <= 1'b0;
        end else if (port_reset & port_busy) begin
            drop_ack_q <= 1'b1;
        end

        reg_ack_q <= deliver;
    end

    // Capture the request
    // Both resets together idle the port by copying the channel's toggle, which the channel side
    // clears at the same time. The address and data registers load as well then, which is harmless
    // because nothing reads them before the next accepted request.
    det_clock_gate u_gate_request (
        .clk         (reg_clk),
        .enable      (accept | handshake_clear),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        if (handshake_clear) begin
            request_toggle_q <= ack_toggle_sync;
        end else begin
            request_toggle_q <= ~request_toggle_q;
        end

        request_write_q <= reg_write;
        request_address_q <= reg_addr;
        request_wdata_q <= reg_wdata;
    end

    // Return the read data
    det_clock_gate u_gate_rdata (
        .clk         (reg_clk),
        .enable      (port_reset | deliver),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (port_reset) begin
            reg_rdata_q <= 32'd0;
        end else begin
            reg_rdata_q <= read_data;
        end
    end

    assign request_toggle = request_toggle_q;
    assign request_write = request_write_q;
    assign request_address = request_address_q;
    assign request_wdata = request_wdata_q;
    assign reg_ack = reg_ack_q;
    assign reg_rdata = reg_rdata_q;

endmodule
