// Branch metric unit

module det_bmu #(
    /* verilator lint_off UNUSEDPARAM */
    parameter int TAPS = 6
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic                  accept,
    input  logic [6:0]            y0,
    input  logic [6:0]            y1,
    input  logic [16*2*13-1:0]    part_sum,
    input  logic [16*2*10-1:0]    tap_main0,
    input  logic [16*2*10-1:0]    tap_inter0,
    output logic [64*10-1:0]      branch_metric,
    output logic [64*2*5-1:0]     branch_error
);

    // Square by table, which is shallower than a multiplier
    function automatic logic [8:0] square_of(input logic [4:0] error);
        case (error)
            5'd0: square_of = 9'd0;
            5'd1, 5'd31: square_of = 9'd1;
            5'd2, 5'd30: square_of = 9'd4;
            5'd3, 5'd29: square_of = 9'd9;
            5'd4, 5'd28: square_of = 9'd16;
            5'd5, 5'd27: square_of = 9'd25;
            5'd6, 5'd26: square_of = 9'd36;
            5'd7, 5'd25: square_of = 9'd49;
            5'd8, 5'd24: square_of = 9'd64;
            5'd9, 5'd23: square_of = 9'd81;
            5'd10, 5'd22: square_of = 9'd100;
            5'd11, 5'd21: square_of = 9'd121;
            5'd12, 5'd20: square_of = 9'd144;
            5'd13, 5'd19: square_of = 9'd169;
            5'd14, 5'd18: square_of = 9'd196;
            5'd15, 5'd17: square_of = 9'd225;
            default: square_of = 9'd256;
        endcase
    endfunction

    logic [64*2*5-1:0] error_next;
    logic [64*2*9-1:0] square;
    logic [64*10-1:0]  metric_next;

    logic bmu_clk;

    det_clock_gate u_bmu_gate (
        .clk         (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .gated_clk   (bmu_clk)
    );

    // Errors of the four branches leaving each source state
    for (genvar source = 0; source < 16; source++) begin : g_source
        for (genvar reader = 0; reader < 2; reader++) begin : g_reader
            logic [6:0]  sample;
            logic [12:0] partial;
            logic [9:0]  main_tap;
            logic [9:0]  inter_tap;
            logic [13:0] base;
            logic [13:0] tap_sum;
            logic [13:0] tap_difference;

            assign sample = reader == 0 ? y0 : y1;
            assign partial = part_sum[(2*source + reader)*13 +: 13];
            assign main_tap = tap_main0[(2*source + reader)*10 +: 10];
            assign inter_tap = tap_inter0[(2*source + reader)*10 +: 10];

            // Share the lag-0 sums between the four symbols
            assign base = {{3{sample[6]}}, sample, 4'b0000} - {partial[12], partial};
            assign tap_sum = {{4{main_tap[9]}}, main_tap} + {{4{inter_tap[9]}}, inter_tap};
            assign tap_difference = {{4{main_tap[9]}}, main_tap} - {{4{inter_tap[9]}}, inter_tap};

            for (genvar symbol = 0; symbol < 4; symbol++) begin : g_symbol
                localparam int Branch = 4 * source + symbol;
                localparam int Index = 2 * Branch + reader;
                localparam bit MainRaised = ((symbol >> reader) & 1) == 1;
                localparam bit InterRaised = ((symbol >> (1 - reader)) & 1) == 1;

                logic [13:4]       difference;
                logic [4:0]        error;

                // Subtract the expected sample from 16 y and drop the fraction
                if (MainRaised && InterRaised) begin : g_plus_plus
                    assign difference = 10'((base - tap_sum) >> 4);
                end else if (MainRaised) begin : g_plus_minus
                    assign difference = 10'((base - tap_difference) >> 4);
                end else if (InterRaised) begin : g_minus_plus
                    assign difference = 10'((base + tap_difference) >> 4);
                end else begin : g_minus_minus
                    assign difference = 10'((base + tap_sum) >> 4);
                end

                // Saturate to 5 bits
                assign error = difference[13:8] == {6{difference[8]}} ? difference[8:4]
                             : difference[13] ? 5'b10000
                             : 5'b01111;

                assign square[Index*9 +: 9] = square_of(error);
                assign error_next[Index*5 +: 5] = error;
            end
        end
    end

    // Sum the squares of both readers
    for (genvar branch = 0; branch < 64; branch++) begin : g_branch
        assign metric_next[branch*10 +: 10] = {1'b0, square[(2*branch + 0)*9 +: 9]} + {1'b0, square[(2*branch + 1)*9 +: 9]};
    end

    always_ff @(posedge bmu_clk) begin
        branch_metric <= metric_next;
        branch_error <= error_next;
    end

endmodule
