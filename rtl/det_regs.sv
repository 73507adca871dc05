// Channel-side registers

module det_regs #(
    parameter int TAPS = 6
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        request_toggle,
    input  logic        request_write,
    input  logic [10:0] request_address,
    input  logic [31:0] request_wdata,
    input  logic        reg_rst_n,
    output logic        ack_toggle,
    output logic [31:0] read_data,
    output logic        handshake_reset,
    output logic [6:0]  ctrl,
    input  logic        status_lead,
    input  logic        status_gap,
    input  logic        status_end,
    input  logic        status_start,
    input  logic        in_sector,
    input  logic        busy,
    output logic        access_request,
    output logic        access_write,
    output logic [9:0]  access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    localparam logic [23:0] ID_CODE = 24'h4C4244;
    localparam logic [4:0] RESUME_CYCLES = 5'd16;

    logic        request_toggle_sync;
    logic        port_reset_n_sync;
    logic        port_in_reset;
    logic        handshake_clear;

    logic        ack_toggle_q;
    logic [31:0] read_data_q;
    logic        handshake_reset_q;
    logic        lms_enable_q;
    logic [2:0]  lms_shift_q;
    logic [3:0]  status_q;
    logic [4:0]  resume_count_q;

    logic        pending;
    logic        serving;
    logic        seed_select;
    logic        register_access;
    logic        complete;
    logic        ctrl_write;
    logic        status_write;
    logic [3:0]  status_set;
    logic [3:0]  status_clear;
    logic [31:0] register_value;
    logic [31:0] result;

    logic        handshake_clk;
    logic        config_clk;
    logic        config_active;

    // Synchronize the request and the port reset
    det_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_toggle_sync)
    );

    det_sync #(
        .WIDTH (1)
    ) u_port_reset_sync (
        .clk (clk),
        .d   (reg_rst_n),
        .q   (port_reset_n_sync)
    );

    assign port_in_reset = ~port_reset_n_sync;
    assign handshake_clear = rst & port_in_reset;

    // Decode the request
    // The address, direction and data come straight from the port's capture registers, which
    // hold still while the request toggles differ.
    assign pending = request_toggle_sync ^ ack_toggle_q;
    assign serving = ~rst & (resume_count_q == 5'd0);
    assign seed_select = request_address[10];
    assign register_access = pending & ~seed_select & serving;
    assign ctrl_write = register_access & request_write & (request_address[9:0] == 10'd1);
    assign status_write = register_access & request_write & (request_address[9:0] == 10'd2);

    assign access_request = pending & seed_select & serving;
    assign access_write = request_write;
    assign access_address = request_address[9:0];
    assign access_wdata = request_wdata;

    assign complete = register_access | (access_request & access_done);

    // Select the read value
    always_comb begin
        case (request_address[9:0])
            10'd0:   register_value = {ID_CODE, 8'(TAPS)};
            10'd1:   register_value = {25'd0, ctrl};
            10'd2:   register_value = {22'd0, busy, in_sector, 4'd0, status_q};
            default: register_value = 32'd0;
        endcase
    end

    assign result = request_write ? 32'd0 : (seed_select ? access_rdata : register_value);

    // Register the acknowledge and read data
    // A channel reset by itself leaves these registers untouched, so a pending access survives it.
    // Only both resets together clear them.
    det_clock_gate u_gate_handshake (
        .clk         (clk),
        .enable      (complete | handshake_clear),
        .test_enable (scan_en),
        .gated_clk   (handshake_clk)
    );

    always_ff @(posedge handshake_clk) begin
        if (handshake_clear) begin
            ack_toggle_q <= 1'b0;
            read_data_q <= 32'd0;
        end else begin
            ack_toggle_q <= request_toggle_sync;
            read_data_q <= result;
        end
    end

    assign ack_toggle = ack_toggle_q;
    assign read_data = read_data_q;
    assign handshake_reset = handshake_reset_q;

    // Keep configuration and status
    assign status_set = {status_start, status_end, status_gap, status_lead};
    assign status_clear = status_write ? request_wdata[3:0] : 4'd0;
    assign config_active = rst
                           | (|resume_count_q)
                           | ctrl_write
                           | status_write
                           | (|status_set);

    det_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (config_active),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    // Tell the port that the handshake was cleared
    // Only this side judges whether the two resets came together. The flag stays up through the
    // 16-cycle hold, long enough for the port to see it and clear its own toggles to match.
    always_ff @(posedge config_clk) begin
        if (handshake_clear) begin
            handshake_reset_q <= 1'b1;
        end else if (~rst & (resume_count_q == 5'd1)) begin
            handshake_reset_q <= 1'b0;
        end
    end

    // Hold requests for 16 cycles after a channel reset
    // The port decides whether to repeat an access from the acknowledges that arrived before it
    // saw the channel reset end, up to three reg_clk cycles after rst_n rises. The hold keeps any
    // access served after the reset from being answered before then.
    always_ff @(posedge config_clk) begin
        if (rst) begin
            resume_count_q <= RESUME_CYCLES;
        end else if (resume_count_q != 5'd0) begin
            resume_count_q <= resume_count_q - 5'd1;
        end
    end

    always_ff @(posedge config_clk) begin
        if (rst) begin
            lms_enable_q <= 1'b1;
            lms_shift_q <= 3'd2;
            status_q <= 4'd0;
        end else begin
            if (ctrl_write) begin
                lms_enable_q <= request_wdata[0];
                lms_shift_q <= request_wdata[6:4];
            end
            status_q <= status_set | (status_q & ~status_clear);
        end
    end

    assign ctrl = {lms_shift_q, 3'd0, lms_enable_q};

endmodule
