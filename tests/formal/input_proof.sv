// Sector sequence against a mutant

module input_proof #(
    parameter int TAPS = 4,
    parameter bit ENVIRONMENT = 1,
    parameter int LEMMAS = 0
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               smp_valid,
    input  logic [6:0]         smp_data0,
    input  logic [6:0]         smp_data1,
    input  logic               smp_sector_start,
    input  logic               smp_sector_end,
    input  logic [7:0]         smp_seed_index,
    input  logic [6:0]         ctrl,
    input  logic               free_best_valid,
    input  logic [31:0]        decision,
    input  logic [64*10-1:0]   branch_metric,
    input  logic [64*2*5-1:0]  branch_error,
    input  logic [2*TAPS*10-1:0] save_set,
    input  logic               access_request,
    input  logic               access_write,
    input  logic [9:0]         access_address,
    input  logic [31:0]        access_wdata,
    input  logic               free_load_done,
    input  logic               free_save_done,
    input  logic               free_flush_done
);

    localparam int OutputBits = 42;

    logic [OutputBits-1:0] original;
    logic [OutputBits-1:0] mutant;

    logic       load_request;
    logic [7:0] seed_index;
    logic       load_done;
    logic       save_request;
    logic       save_done;
    logic       decision_write;
    logic       block_start;
    logic       flush_start;
    logic       flush_done;
    logic       best_valid;
    logic [3:0] best_state;

    // Unit as written, driving the rest of the channel
    det_input u_original (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .smp_valid        (smp_valid),
        .smp_data0        (smp_data0),
        .smp_data1        (smp_data1),
        .smp_sector_start (smp_sector_start),
        .smp_sector_end   (smp_sector_end),
        .smp_seed_index   (smp_seed_index),
        .accept           (original[0]),
        .y0               (original[7:1]),
        .y1               (original[14:8]),
        .acs_enable       (original[15]),
        .coef_enable      (original[16]),
        .decision_write   (decision_write),
        .load_request     (load_request),
        .seed_index       (seed_index),
        .load_done        (load_done),
        .load             (original[27]),
        .search           (original[28]),
        .best_valid       (best_valid),
        .save_request     (save_request),
        .save_done        (save_done),
        .flush_start      (flush_start),
        .flush_done       (flush_done),
        .block_start      (block_start),
        .ctrl             (ctrl),
        .lms_enable       (original[29]),
        .lms_shift        (original[32:30]),
        .status_lead      (original[33]),
        .status_gap       (original[34]),
        .status_end       (original[35]),
        .status_start     (original[36]),
        .in_sector        (original[37]),
        .busy             (original[38])
    );

    assign original[17] = decision_write;
    assign original[18] = load_request;
    assign original[26:19] = seed_index;
    assign original[39] = save_request;
    assign original[40] = flush_start;
    assign original[41] = block_start;

    // Mutant on the same inputs
    det_input_mutant u_mutant (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .smp_valid        (smp_valid),
        .smp_data0        (smp_data0),
        .smp_data1        (smp_data1),
        .smp_sector_start (smp_sector_start),
        .smp_sector_end   (smp_sector_end),
        .smp_seed_index   (smp_seed_index),
        .accept           (mutant[0]),
        .y0               (mutant[7:1]),
        .y1               (mutant[14:8]),
        .acs_enable       (mutant[15]),
        .coef_enable      (mutant[16]),
        .decision_write   (mutant[17]),
        .load_request     (mutant[18]),
        .seed_index       (mutant[26:19]),
        .load_done        (load_done),
        .load             (mutant[27]),
        .search           (mutant[28]),
        .best_valid       (best_valid),
        .save_request     (mutant[39]),
        .save_done        (save_done),
        .flush_start      (mutant[40]),
        .flush_done       (flush_done),
        .block_start      (mutant[41]),
        .ctrl             (ctrl),
        .lms_enable       (mutant[29]),
        .lms_shift        (mutant[32:30]),
        .status_lead      (mutant[33]),
        .status_gap       (mutant[34]),
        .status_end       (mutant[35]),
        .status_start     (mutant[36]),
        .in_sector        (mutant[37]),
        .busy             (mutant[38])
    );

    // Add-compare-select, seed store and traceback as written, for the timing of the search,
    // the load, the save and the flush, or free answers in their place
    if (ENVIRONMENT) begin : g_environment
        det_acs u_acs (
            .clk            (clk),
            .rst            (rst),
            .scan_en        (1'b0),
            .load           (original[27]),
            .enable         (original[15]),
            .branch_metric  (branch_metric),
            .branch_error   (branch_error),
            .search         (original[28]),
            .decision       (),
            .decision_copy  (),
            .survivor_error (),
            .best_state     (best_state),
            .best_valid     (best_valid)
        );

                det_seed #(
            .TAPS (TAPS)
        ) u_seed (
            .clk            (clk),
            .rst            (rst),
            .scan_en        (1'b0),
            .load_request   (load_request),
            .seed_index     (seed_index),
            .load_done      (load_done),
            .seed_set       (),
            .save_request   (save_request),
            .save_set       (save_set),
            .save_done      (save_done),
            .access_request (access_request),
            .access_write   (access_write),
            .access_address (access_address),
            .access_wdata   (access_wdata),
            .access_done    (),
            .access_rdata   ()
        );

        det_traceback u_traceback (
            .clk            (clk),
            .rst            (rst),
            .scan_en        (1'b0),
            .write          (decision_write),
            .decision       (decision),
            .block_start    (block_start),
            .flush_start    (flush_start),
            .best_state     (best_state),
            .flush_done     (flush_done),
            .dec_valid      (),
            .dec_bits       (),
            .dec_sector_end ()
        );
    end else begin : g_free
        assign load_done = free_load_done;
        assign save_done = free_save_done;
        assign flush_done = free_flush_done;
        assign best_valid = free_best_valid;
        assign best_state = '0;
    end

    // Compare every output
    always_comb begin
        assert (mutant == original);
    end

    // Lemmas for the mutant that also drains in the end sequence's last state
    // They bound what is left of the end sequence by the gap count, so that no sector can
    // start before the sequence ends. Each is proved along with the comparison.
    if (ENVIRONMENT && LEMMAS == 31) begin : g_gap_lemmas
        logic [2:0] phase;
        logic [6:0] step;
        logic [9:0] left;
        logic       draining;

        assign phase = g_environment.u_traceback.phase;
        assign step = g_environment.u_traceback.step;
        assign draining = u_original.state inside {3'd1, 3'd2, 3'd3, 3'd4};

        // Bound the cycles left, taking every phase at its longest
        always_comb begin
            case (phase)
                3'd1: left = 10'd451 - 10'(step);
                3'd2: left = 10'd387 - 10'(step);
                3'd3: left = 10'd259 - 10'(step);
                3'd4: left = 10'd195 - 10'(step);
                3'd5: left = 10'd131 - 10'(step);
                3'd6: left = 10'd67 - 10'(step);
                3'd7: left = 10'd3;
                default: left = g_environment.u_traceback.end_q ? 10'd2
                              : g_environment.u_traceback.dec_sector_end ? 10'd1 : 10'd460;
            endcase
        end

        always_comb begin
            if (phase != 3'd2)
                assert (!step[6]);
            assert (g_environment.u_traceback.last_count <= 7'd64);
            if (g_environment.u_traceback.last_count == 7'd0)
                assert (g_environment.u_traceback.earlier_blocks == 3'd0);
            if (u_original.state == 3'd5)
                assert (u_original.flush_pending);
            if (u_original.state == 3'd5)
                assert (10'(u_original.gap_count) >= left);
            if (draining)
                assert (u_original.gap_count >= 9'd470);
            if (u_original.state != 3'd5)
                assert (phase == 3'd0 && !g_environment.u_traceback.end_q
                        && !g_environment.u_traceback.dec_sector_end);
        end
    end

endmodule
