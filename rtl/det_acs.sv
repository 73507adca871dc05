// Add-compare-select

module det_acs (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic               load,
    input  logic               enable,
    input  logic [64*10-1:0]   branch_metric,
    input  logic [64*2*5-1:0]  branch_error,
    input  logic               search,
    output logic [31:0]        decision,
    output logic [31:0]        decision_copy,
    output logic [16*2*5-1:0]  survivor_error,
    output logic [3:0]         best_state,
    output logic               best_valid
);

    // True when a is below b in the modulo-4096 order
    function automatic logic smaller(input logic [11:0] a, input logic [11:0] b);
        smaller = 1'((a - b) >> 11);
    endfunction

    logic [16*12-1:0] path_metric;
    logic             metric_clk;
    logic             decision_clk;
    logic             copy_clk;
    logic             search_clk;
    logic             search_stage;
    logic             search_active;

    // Clock gates
    det_clock_gate u_metric_gate (
        .clk         (clk),
        .enable      (enable | load | rst),
        .test_enable (scan_en),
        .gated_clk   (metric_clk)
    );

    det_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (enable | rst),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    // The copy for det_coef sits behind its own gate. Synthesis merges flops
    // with identical inputs, and the separate gated clock keeps the copy.
    det_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (enable | rst),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    assign search_active = search | search_stage | (best_valid & (load | enable));

    det_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (search_active | rst),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    // Radix-4 cells
    for (genvar state = 0; state < 16; state++) begin : g_state
        localparam int Symbol = state / 4;
        localparam int Previous = state % 4;

        logic [4*12-1:0] candidate;
        logic [4*10-1:0] candidate_error;
        logic        less_10;
        logic        less_20;
        logic        less_21;
        logic        less_30;
        logic        less_31;
        logic        less_32;
        logic [3:0]  winner;
        logic [11:0] selected_metric;
        logic [9:0]  selected_error;
        logic [1:0]  selected_decision;

        // Add the branch metrics
        for (genvar w = 0; w < 4; w++) begin : g_candidate
            localparam int Source = 4 * Previous + w;
            localparam int Branch = 4 * Source + Symbol;

            assign candidate[w*12 +: 12] = path_metric[Source*12 +: 12] + {2'b00, branch_metric[Branch*10 +: 10]};
            assign candidate_error[w*10 +: 10] = branch_error[Branch*10 +: 10];
        end

        // Compare every later candidate with every earlier one
        assign less_10 = smaller(candidate[1*12 +: 12], candidate[0*12 +: 12]);
        assign less_20 = smaller(candidate[2*12 +: 12], candidate[0*12 +: 12]);
        assign less_21 = smaller(candidate[2*12 +: 12], candidate[1*12 +: 12]);
        assign less_30 = smaller(candidate[3*12 +: 12], candidate[0*12 +: 12]);
        assign less_31 = smaller(candidate[3*12 +: 12], candidate[1*12 +: 12]);
        assign less_32 = smaller(candidate[3*12 +: 12], candidate[2*12 +: 12]);

        // Pick the winner, ties to the smaller w. Exactly one winner is set
        // because candidates never differ by 2048 or more.
        assign winner[0] = !less_10 && !less_20 && !less_30;
        assign winner[1] = less_10 && !less_21 && !less_31;
        assign winner[2] = less_20 && less_21 && !less_32;
        assign winner[3] = less_30 && less_31 && less_32;

        assign selected_metric = ({12{winner[0]}} & candidate[0*12 +: 12])
                               | ({12{winner[1]}} & candidate[1*12 +: 12])
                               | ({12{winner[2]}} & candidate[2*12 +: 12])
                               | ({12{winner[3]}} & candidate[3*12 +: 12]);

        assign selected_error = ({10{winner[0]}} & candidate_error[0*10 +: 10])
                              | ({10{winner[1]}} & candidate_error[1*10 +: 10])
                              | ({10{winner[2]}} & candidate_error[2*10 +: 10])
                              | ({10{winner[3]}} & candidate_error[3*10 +: 10]);

        assign selected_decision = {winner[2] | winner[3], winner[1] | winner[3]};

        // Path metric
        always_ff @(posedge metric_clk) begin
            if (load)
                path_metric[state*12 +: 12] <= '0;
            else
                path_metric[state*12 +: 12] <= selected_metric;
        end

        // Decisions and survivor errors
        always_ff @(posedge decision_clk) begin
            decision[2*state +: 2] <= selected_decision;
        end

        always_ff @(posedge copy_clk) begin
            decision_copy[2*state +: 2] <= selected_decision;
            survivor_error[state*10 +: 10] <= selected_error;
        end
    end

    // Best state, first stage: the best of each group of four
    logic [4*12-1:0] group_metric;
    logic [4*2-1:0]  group_index;
    logic [4*12-1:0] group_metric_q;
    logic [4*2-1:0]  group_index_q;

    for (genvar group = 0; group < 4; group++) begin : g_group
        logic [11:0] metric_0;
        logic [11:0] metric_1;
        logic [11:0] metric_2;
        logic [11:0] metric_3;
        logic        take_1;
        logic        take_3;
        logic [11:0] low_metric;
        logic [11:0] high_metric;
        logic        take_high;

        assign metric_0 = path_metric[(4*group + 0)*12 +: 12];
        assign metric_1 = path_metric[(4*group + 1)*12 +: 12];
        assign metric_2 = path_metric[(4*group + 2)*12 +: 12];
        assign metric_3 = path_metric[(4*group + 3)*12 +: 12];

        assign take_1 = smaller(metric_1, metric_0);
        assign take_3 = smaller(metric_3, metric_2);
        assign low_metric = take_1 ? metric_1 : metric_0;
        assign high_metric = take_3 ? metric_3 : metric_2;
        assign take_high = smaller(high_metric, low_metric);

        assign group_metric[group*12 +: 12] = take_high ? high_metric : low_metric;
        assign group_index[group*2 +: 2] = take_high ? {1'b1, take_3} : {1'b0, take_1};
    end

    always_ff @(posedge search_clk) begin
        if (search) begin
            group_metric_q <= group_metric;
            group_index_q <= group_index;
        end
    end

    // Best state, second stage: the best group
    logic        take_group_1;
    logic        take_group_3;
    logic [11:0] low_group_metric;
    logic [11:0] high_group_metric;
    logic        take_high_group;
    logic [1:0]  best_group;

    assign take_group_1 = smaller(group_metric_q[1*12 +: 12], group_metric_q[0*12 +: 12]);
    assign take_group_3 = smaller(group_metric_q[3*12 +: 12], group_metric_q[2*12 +: 12]);
    assign low_group_metric = take_group_1 ? group_metric_q[1*12 +: 12] : group_metric_q[0*12 +: 12];
    assign high_group_metric = take_group_3 ? group_metric_q[3*12 +: 12] : group_metric_q[2*12 +: 12];
    assign take_high_group = smaller(high_group_metric, low_group_metric);
    assign best_group = take_high_group ? {1'b1, take_group_3} : {1'b0, take_group_1};

    always_ff @(posedge search_clk) begin
        if (search_stage)
            best_state <= {best_group, group_index_q[best_group*2 +: 2]};
    end

    // Search control
    always_ff @(posedge search_clk) begin
        if (rst) begin
            search_stage <= 1'b0;
            best_valid <= 1'b0;
        end else begin
            search_stage <= search;
            if (load || enable)
                best_valid <= 1'b0;
            else if (search_stage)
                best_valid <= 1'b1;
        end
    end

endmodule
