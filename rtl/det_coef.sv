// Coefficient unit

module det_coef #(
    parameter int TAPS = 6
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic                   load,
    input  logic [2*TAPS*10-1:0]   seed_set,
    input  logic                   enable,
    input  logic [31:0]            decision,
    input  logic [16*2*5-1:0]      survivor_error,
    input  logic                   lms_enable,
    input  logic [2:0]             lms_shift,
    input  logic [3:0]             save_state,
    output logic [16*2*13-1:0]     part_sum,
    output logic [16*2*10-1:0]     tap_main0,
    output logic [16*2*10-1:0]     tap_inter0,
    output logic [2*TAPS*10-1:0]   save_set
);

    localparam int SetWidth = 2 * TAPS * 10;

    // Tap order: main lags 0 to 2, then intertrack lags 0 upwards
    function automatic int tap_lag(input int tap);
        tap_lag = tap < 3 ? tap : tap - 3;
    endfunction

    function automatic int tap_track(input int tap, input int reader);
        tap_track = tap < 3 ? reader : 1 - reader;
    endfunction

    // True when the tap enters the sum of a branch from the state with a plus sign
    function automatic logic tap_raises(input int tap, input int state, input int reader);
        int symbol;
        symbol = tap_lag(tap) == 1 ? state / 4 : state % 4;
        tap_raises = ((symbol >> tap_track(tap, reader)) & 1) == 1;
    endfunction

    // Per-state registers. The older error is held as its two LMS steps, already
    // shifted, so that the shift and negation stay off the coefficient path. This
    // relies on lms_enable and lms_shift holding still from the load to the end
    // of the sector.
    logic [16*SetWidth-1:0] coefficient_set;
    logic [16*2-1:0]        newer_symbol;
    logic [16*2-1:0]        older_symbol;
    logic [16*10-1:0]       newer_error;
    logic [16*12-1:0]       older_raise;
    logic [16*12-1:0]       older_lower;

    logic [16*12-1:0]       shifted_raise;
    logic [16*12-1:0]       shifted_lower;
    logic [16*SetWidth-1:0] updated_set;
    logic                   coef_clk;

    // Clock gate
    det_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (enable | load | rst),
        .test_enable (scan_en),
        .gated_clk   (coef_clk)
    );

    // Step every slot's set on its error of two symbols back
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        logic [5:0] symbol;

        // Symbols at lags 0 to 2 of the error's branch
        assign symbol[0 +: 2] = 2'(slot % 4);
        assign symbol[2 +: 2] = newer_symbol[slot*2 +: 2];
        assign symbol[4 +: 2] = older_symbol[slot*2 +: 2];

        for (genvar reader = 0; reader < 2; reader++) begin : g_reader
            localparam int Step = slot * 12 + reader * 6;

            logic signed [5:0] error;

            // Shift both signs of the newer error, since the floor differs
            assign error = {newer_error[slot*10 + reader*5 + 4], newer_error[slot*10 + reader*5 +: 5]};
            assign shifted_raise[Step +: 6] = lms_enable ? error >>> lms_shift : 6'sd0;
            assign shifted_lower[Step +: 6] = lms_enable ? (-error) >>> lms_shift : 6'sd0;

            for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
                localparam int Lag = tap_lag(tap);
                localparam int Track = tap_track(tap, reader);
                localparam int Offset = slot * SetWidth + (reader * TAPS + tap) * 10;

                logic [9:0] old_tap;
                logic [5:0] step;
                logic [6:0] low_sum;
                logic [4:0] high_up;
                logic [4:0] high_down;
                logic       carry_up;
                logic       carry_down;

                assign old_tap = coefficient_set[Offset +: 10];

                assign step = symbol[2*Lag + Track] ? older_raise[Step +: 6] : older_lower[Step +: 6];

                // Add the step as a carry select at bit 5. A step of at most 16 moves
                // the upper five bits by one, so they are prepared from the register.
                assign low_sum = {2'b00, old_tap[4:0]} + {step[5], step};
                assign high_up = old_tap[9:5] + 5'd1;
                assign high_down = old_tap[9:5] - 5'd1;
                assign carry_up = low_sum[6:5] == 2'b01;
                assign carry_down = low_sum[6:5] == 2'b11;

                // Saturate to 10 bits
                assign updated_set[Offset +: 10] = carry_up && old_tap[9:5] == 5'b01111 ? 10'h1FF
                                                 : carry_down && old_tap[9:5] == 5'b10000 ? 10'h200
                                                 : carry_up ? {high_up, low_sum[4:0]}
                                                 : carry_down ? {high_down, low_sum[4:0]}
                                                 : {old_tap[9:5], low_sum[4:0]};
            end
        end

        // Lag-0 taps for the BMU
        for (genvar reader = 0; reader < 2; reader++) begin : g_lag0
            assign tap_main0[(2*slot + reader)*10 +: 10] = coefficient_set[slot*SetWidth + (reader*TAPS + 0)*10 +: 10];
            assign tap_inter0[(2*slot + reader)*10 +: 10] = coefficient_set[slot*SetWidth + (reader*TAPS + 3)*10 +: 10];
        end
    end

    // Inherit from the winning predecessor
    for (genvar state = 0; state < 16; state++) begin : g_state
        localparam int First = 4 * (state % 4);

        logic [1:0]          w;
        logic [SetWidth-1:0] next_set;
        logic [1:0]          next_older_symbol;
        logic [11:0]         next_older_raise;
        logic [11:0]         next_older_lower;

        assign w = decision[2*state +: 2];

        // Select by the decision, or take the seed at sector start
        assign next_set = load ? seed_set
                        : w == 2'd0 ? updated_set[(First + 0)*SetWidth +: SetWidth]
                        : w == 2'd1 ? updated_set[(First + 1)*SetWidth +: SetWidth]
                        : w == 2'd2 ? updated_set[(First + 2)*SetWidth +: SetWidth]
                        : updated_set[(First + 3)*SetWidth +: SetWidth];

        assign next_older_symbol = w == 2'd0 ? newer_symbol[(First + 0)*2 +: 2]
                                 : w == 2'd1 ? newer_symbol[(First + 1)*2 +: 2]
                                 : w == 2'd2 ? newer_symbol[(First + 2)*2 +: 2]
                                 : newer_symbol[(First + 3)*2 +: 2];

        assign next_older_raise = w == 2'd0 ? shifted_raise[(First + 0)*12 +: 12]
                                : w == 2'd1 ? shifted_raise[(First + 1)*12 +: 12]
                                : w == 2'd2 ? shifted_raise[(First + 2)*12 +: 12]
                                : shifted_raise[(First + 3)*12 +: 12];

        assign next_older_lower = w == 2'd0 ? shifted_lower[(First + 0)*12 +: 12]
                                : w == 2'd1 ? shifted_lower[(First + 1)*12 +: 12]
                                : w == 2'd2 ? shifted_lower[(First + 2)*12 +: 12]
                                : shifted_lower[(First + 3)*12 +: 12];

        // Partial sum of the lag-1 and lag-2 taps with this state's symbols
        for (genvar reader = 0; reader < 2; reader++) begin : g_reader
            logic [TAPS*13-1:0] extended;
            logic [12:0]        total;

            for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
                localparam int Offset = (reader * TAPS + tap) * 10;

                assign extended[tap*13 +: 13] = {{3{next_set[Offset + 9]}}, next_set[Offset +: 10]};
            end

            always_comb begin
                total = '0;
                for (int tap = 0; tap < TAPS; tap++) begin
                    if (tap_lag(tap) != 0) begin
                        if (tap_raises(tap, state, reader))
                            total = total + extended[tap*13 +: 13];
                        else
                            total = total - extended[tap*13 +: 13];
                    end
                end
            end

            always_ff @(posedge coef_clk) begin
                part_sum[(2*state + reader)*13 +: 13] <= total;
            end
        end

        // Set, history and errors
        always_ff @(posedge coef_clk) begin
            coefficient_set[state*SetWidth +: SetWidth] <= next_set;
            if (load) begin
                newer_symbol[state*2 +: 2] <= '0;
                older_symbol[state*2 +: 2] <= '0;
                newer_error[state*10 +: 10] <= '0;
                older_raise[state*12 +: 12] <= '0;
                older_lower[state*12 +: 12] <= '0;
            end else begin
                newer_symbol[state*2 +: 2] <= w;
                older_symbol[state*2 +: 2] <= next_older_symbol;
                newer_error[state*10 +: 10] <= survivor_error[state*10 +: 10];
                older_raise[state*12 +: 12] <= next_older_raise;
                older_lower[state*12 +: 12] <= next_older_lower;
            end
        end
    end

    // Set of the best state for the save
    assign save_set = coefficient_set[save_state*SetWidth +: SetWidth];

endmodule
