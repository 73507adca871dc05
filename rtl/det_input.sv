// Sample input and sector sequence

module det_input (
    input  logic       clk,
    input  logic       rst,
    input  logic       scan_en,
    input  logic       smp_valid,
    input  logic [6:0] smp_data0,
    input  logic [6:0] smp_data1,
    input  logic       smp_sector_start,
    input  logic       smp_sector_end,
    input  logic [7:0] smp_seed_index,
    output logic       accept,
    output logic [6:0] y0,
    output logic [6:0] y1,
    output logic       acs_enable,
    output logic       coef_enable,
    output logic       decision_write,
    output logic       load_request,
    output logic [7:0] seed_index,
    input  logic       load_done,
    output logic       load,
    output logic       search,
    input  logic       best_valid,
    output logic       save_request,
    input  logic       save_done,
    output logic       flush_start,
    input  logic       flush_done,
    output logic       block_start,
    // CTRL bits 3:1 are reserved and unused here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [6:0] ctrl,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic       lms_enable,
    output logic [2:0] lms_shift,
    output logic       status_lead,
    output logic       status_gap,
    output logic       status_end,
    output logic       status_start,
    output logic       in_sector,
    output logic       busy
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN_FIRST,
        DRAIN_SECOND,
        SEARCH,
        WAIT_BEST,
        WAIT_DONE
    } sequence_t;

    logic       valid_q;
    logic       start_q;
    logic       end_q;
    logic [7:0] index_q;
    logic       sample_clk;
    logic       index_clk;
    logic       control_clk;
    logic       control_enable;
    sequence_t  state;
    logic [2:0] lead_count;
    logic [8:0] gap_count;
    logic       bmu_full;
    logic       decision_full;
    logic       flush_pending;
    logic       start_accept;
    logic       end_accept;
    logic       lead_drop;
    logic       drain_step;
    logic       advance;

    // Register the port strobes
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            start_q <= 1'b0;
            end_q <= 1'b0;
        end else begin
            valid_q <= smp_valid;
            start_q <= smp_sector_start;
            end_q <= smp_sector_end;
        end
    end

    // Hold the sample between valid cycles
    det_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (smp_valid),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        y0 <= smp_data0;
        y1 <= smp_data1;
    end

    // Capture the seed index with a start
    det_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (smp_sector_start),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        index_q <= smp_seed_index;
    end

    // Apply the sector rules
    assign start_accept = start_q & ~in_sector & (gap_count == 9'd0);
    assign end_accept = end_q & in_sector;
    assign accept = valid_q & in_sector & (lead_count == 3'd0);
    assign lead_drop = valid_q & ((in_sector & (lead_count != 3'd0)) | start_accept);

    // Advance only the loop stages that hold a symbol
    assign drain_step = ((state == DRAIN_FIRST) & ~load_request) | (state == DRAIN_SECOND);
    assign advance = accept | drain_step;
    assign acs_enable = advance & bmu_full;
    assign coef_enable = advance & decision_full;

    // Hand over to the seed store and the ACS
    assign load = load_request & load_done;
    assign search = (state == SEARCH);
    assign busy = (state != IDLE);

    // Clock the control registers only while something can change
    assign control_enable = rst
                          | valid_q
                          | start_q
                          | end_q
                          | (lead_count != 3'd0)
                          | (gap_count != 9'd0)
                          | busy
                          | load_request
                          | decision_write
                          | block_start
                          | flush_start
                          | status_lead
                          | status_gap
                          | status_end
                          | status_start;

    det_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Track the sector and its counters
    always_ff @(posedge control_clk) begin
        if (rst) begin
            in_sector <= 1'b0;
            lead_count <= 3'd0;
            gap_count <= 9'd0;
            load_request <= 1'b0;
            block_start <= 1'b0;
        end else begin
            if (start_accept) begin
                in_sector <= 1'b1;
            end else if (end_accept) begin
                in_sector <= 1'b0;
            end

            if (start_accept) begin
                lead_count <= 3'd7;
            end else if (lead_count != 3'd0) begin
                lead_count <= lead_count - 3'd1;
            end

            if (end_accept) begin
                gap_count <= 9'd511;
            end else if (gap_count != 9'd0) begin
                gap_count <= gap_count - 9'd1;
            end

            if (start_accept) begin
                load_request <= 1'b1;
            end else if (load_done) begin
                load_request <= 1'b0;
            end

            block_start <= start_accept;
        end
    end

    // Copy the seed index and CTRL for the sector
    always_ff @(posedge control_clk) begin
        if (start_accept) begin
            seed_index <= index_q;
            lms_enable <= ctrl[0];
            lms_shift <= ctrl[6:4];
        end
    end

    // Update the stage valid flags
    always_ff @(posedge control_clk) begin
        if (rst) begin
            bmu_full <= 1'b0;
            decision_full <= 1'b0;
            decision_write <= 1'b0;
        end else begin
            if (advance) begin
                bmu_full <= accept;
                decision_full <= bmu_full;
            end
            decision_write <= acs_enable;
        end
    end

    // Run the sector end sequence
    always_ff @(posedge control_clk) begin
        if (rst) begin
            state <= IDLE;
            save_request <= 1'b0;
            flush_start <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            flush_start <= 1'b0;

            case (state)
                IDLE: begin
                    if (end_accept) begin
                        state <= DRAIN_FIRST;
                    end
                end
                // Wait here for a pending seed load, because a sector can end inside its lead.
                DRAIN_FIRST: begin
                    if (~load_request) begin
                        state <= DRAIN_SECOND;
                    end
                end
                DRAIN_SECOND: begin
                    state <= SEARCH;
                end
                SEARCH: begin
                    state <= WAIT_BEST;
                end
                WAIT_BEST: begin
                    if (best_valid) begin
                        state <= WAIT_DONE;
                        save_request <= 1'b1;
                        flush_start <= 1'b1;
                        flush_pending <= 1'b1;
                    end
                end
                WAIT_DONE: begin
                    if (save_done) begin
                        save_request <= 1'b0;
                    end
                    if (flush_done) begin
                        flush_pending <= 1'b0;
                    end
                    if ((~save_request | save_done) & (~flush_pending | flush_done)) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Raise the status pulses
    always_ff @(posedge control_clk) begin
        if (rst) begin
            status_lead <= 1'b0;
            status_gap <= 1'b0;
            status_end <= 1'b0;
            status_start <= 1'b0;
        end else begin
            status_lead <= lead_drop;
            status_gap <= start_q & ~in_sector & (gap_count != 9'd0);
            status_end <= end_q & ~in_sector;
            status_start <= start_q & in_sector;
        end
    end

endmodule
