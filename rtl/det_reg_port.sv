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
    input  logic        handshake_reset,
    input  logic        rst_n
);

    logic        reset_n_sync;
    logic        channel_reset_n_sync;
    logic        port_reset;
    logic        channel_reset;
    logic        ack_toggle_sync;
    logic        handshake_clear;

    logic        request_toggle_q;
    logic        ack_last_q;
    logic        ack_ready_q;
    logic        drop_ack_q;
    logic        channel_reset_q;
    logic        reg_ack_q;
    logic        request_write_q;
    logic [10:0] request_address_q;
    logic [31:0] request_wdata_q;
    logic [31:0] reg_rdata_q;

    logic        port_busy;
    logic        ack_event;
    logic        accept;
    logic        deliver;
    logic        repeat_access;
    logic        consume;

    logic        control_clk;
    logic        request_clk;
    logic        rdata_clk;

    // Synchronize both resets, the acknowledge and the clear
    det_sync #(
        .WIDTH (1)
    ) u_reset_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reset_n_sync)
    );

    det_sync #(
        .WIDTH (1)
    ) u_channel_reset_sync (
        .clk (reg_clk),
        .d   (rst_n),
        .q   (channel_reset_n_sync)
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
    ) u_clear_sync (
        .clk (reg_clk),
        .d   (handshake_reset),
        .q   (handshake_clear)
    );

    assign port_reset = ~reset_n_sync;
    assign channel_reset = ~channel_reset_n_sync;

    // Track the handshake
    // A channel reset can undo an access that the channel side has already answered. The port
    // delivers an acknowledge one cycle after it arrives and holds it back while rst_n is seen low.
    // An access held back is requested again once rst_n has risen, and only the repeat is
    // answered. The channel side's 16-cycle hold keeps the acknowledge of any access served after
    // the reset from arriving before that decision.
    assign port_busy = request_toggle_q ^ ack_last_q;
    assign ack_event = ack_toggle_sync ^ ack_last_q;
    assign accept = reg_req & ~reg_ack_q & ~port_busy & ~port_reset & ~channel_reset
                    & ~handshake_clear;
    assign deliver = ack_event & ack_ready_q & ~drop_ack_q & ~port_reset & ~channel_reset
                     & ~handshake_clear;
    assign repeat_access = ack_event & port_busy & channel_reset_q & ~channel_reset & ~drop_ack_q
                           & ~port_reset & ~handshake_clear;
    assign consume = ack_event & (deliver | repeat_access | drop_ack_q | port_reset);

    det_clock_gate u_gate_control (
        .clk         (reg_clk),
        .enable      (port_reset | channel_reset | channel_reset_q | handshake_clear | reg_ack_q
                      | ack_event | accept),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        channel_reset_q <= channel_reset;
        ack_ready_q <= ack_event & ~consume & ~port_reset & ~channel_reset & ~handshake_clear;
        reg_ack_q <= deliver;

        // Clear the toggles with the channel side, or follow the handshake
        if (handshake_clear) begin
            request_toggle_q <= 1'b0;
            ack_last_q <= 1'b0;
            drop_ack_q <= 1'b0;
        end else begin
            if (accept | repeat_access) begin
                request_toggle_q <= ~request_toggle_q;
            end

            if (consume) begin
                ack_last_q <= ack_toggle_sync;
            end

            // Drop the acknowledge of a request that was outstanding at a port reset
            if (consume) begin
                drop_ack_q <= 1'b0;
            end else if (port_reset & port_busy) begin
                drop_ack_q <= 1'b1;
            end
        end
    end

    // Capture the request
    det_clock_gate u_gate_request (
        .clk         (reg_clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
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
