// Traceback against a mutant

module traceback_proof #(
    parameter int LEMMAS = 0
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              smp_valid,
    input  logic [6:0]        smp_data0,
    input  logic [6:0]        smp_data1,
    input  logic              smp_sector_start,
    input  logic              smp_sector_end,
    input  logic [7:0]        smp_seed_index,
    input  logic [6:0]        ctrl,
    input  logic              access_request,
    input  logic              access_write,
    input  logic [9:0]        access_address,
    input  logic [31:0]       access_wdata,
    input  logic [79:0]       save_set,
    input  logic [64*10-1:0]  branch_metric,
    input  logic [64*2*5-1:0] branch_error
);

    logic        decision_write;
    logic        block_start;
    logic        flush_start;
    logic        load;
    logic        search;
    logic        acs_enable;
    logic        best_valid;
    logic [31:0] decision;
    logic [3:0]  best_state;
    logic [3:0]  original;
    logic [3:0]  mutant;
    logic        load_request;
    logic [7:0]  seed_index;
    logic        load_done;
    logic        save_request;
    logic        save_done;

    // Sequence, add-compare-select and seed store as written
    det_input u_input (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .smp_valid        (smp_valid),
        .smp_data0        (smp_data0),
        .smp_data1        (smp_data1),
        .smp_sector_start (smp_sector_start),
        .smp_sector_end   (smp_sector_end),
        .smp_seed_index   (smp_seed_index),
        .accept           (),
        .y0               (),
        .y1               (),
        .acs_enable       (acs_enable),
        .coef_enable      (),
        .decision_write   (decision_write),
        .load_request     (load_request),
        .seed_index       (seed_index),
        .load_done        (load_done),
        .load             (load),
        .search           (search),
        .best_valid       (best_valid),
        .save_request     (save_request),
        .save_done        (save_done),
        .flush_start      (flush_start),
        .flush_done       (original[0]),
        .block_start      (block_start),
        .ctrl             (ctrl),
        .lms_enable       (),
        .lms_shift        (),
        .status_lead      (),
        .status_gap       (),
        .status_end       (),
        .status_start     (),
        .in_sector        (),
        .busy             ()
    );

    det_acs u_acs (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .load           (load),
        .enable         (acs_enable),
        .branch_metric  (branch_metric),
        .branch_error   (branch_error),
        .search         (search),
        .decision       (decision),
        .decision_copy  (),
        .survivor_error (),
        .best_state     (best_state),
        .best_valid     (best_valid)
    );

    det_seed #(
        .TAPS (4)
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

    // Unit as written and its mutant on the same inputs
    det_traceback u_original (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .write          (decision_write),
        .decision       (decision),
        .block_start    (block_start),
        .flush_start    (flush_start),
        .best_state     (best_state),
        .flush_done     (original[0]),
        .dec_valid      (original[1]),
        .dec_bits       (original[3:2]),
        .dec_sector_end ()
    );

    det_traceback_mutant u_mutant (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .write          (decision_write),
        .decision       (decision),
        .block_start    (block_start),
        .flush_start    (flush_start),
        .best_state     (best_state),
        .flush_done     (mutant[0]),
        .dec_valid      (mutant[1]),
        .dec_bits       (mutant[3:2]),
        .dec_sector_end ()
    );

    // Compare the outputs, and the bank pins that the shared read data rests on
    always_comb begin
        assert (mutant == original);
        assert (u_mutant.bank_enable == u_original.bank_enable);
        for (int bank = 0; bank < 4; bank++) begin
            if (u_original.bank_enable[bank]) begin
                assert (u_mutant.bank_write[bank] == u_original.bank_write[bank]);
                assert (u_mutant.bank_address[bank] == u_original.bank_address[bank]);
            end
        end
    end

    // Lemmas
    // They tie the flush to the end sequence and make the other registers of the two copies
    // equal, so that the proof needs no deep search. Each is proved along with the comparison.
    localparam logic [2:0] WaitDone = 3'd5;

    logic running;

    assign running = u_original.phase != 3'd0;

    // Invariants of the channel control, proved on one copy by sequence_proof.sv
    // They are assumed here on the copy as written, which drives the end sequence.
    localparam logic [1:0] RecordTraining = 2'd1;
    localparam logic [1:0] FromTraining = 2'd0;

    logic [9:0] left;
    logic       stale;
    logic       training_read;
    logic       gap_lemmas;

    always_comb begin
        case (u_original.phase)
            3'd1: left = 10'd451 - 10'(u_original.step);
            3'd2: left = 10'd387 - 10'(u_original.step);
            3'd3: left = 10'd259 - 10'(u_original.step);
            3'd4: left = 10'd195 - 10'(u_original.step);
            3'd5: left = 10'd131 - 10'(u_original.step);
            3'd6: left = 10'd67 - 10'(u_original.step);
            3'd7: left = 10'd3;
            default: left = u_original.end_q ? 10'd2 : u_original.dec_sector_end ? 10'd1 : 10'd460;
        endcase
    end

    assign gap_lemmas = (u_original.phase == 3'd2 || !u_original.step[6])
                      && u_original.last_count <= 7'd64
                      && (u_original.last_count != 7'd0 || u_original.earlier_blocks == 3'd0)
                      && (u_input.state != WaitDone || u_input.flush_pending)
                      && (u_input.state != WaitDone || 10'(u_input.gap_count) >= left)
                      && (!(u_input.state inside {3'd1, 3'd2, 3'd3, 3'd4}) || u_input.gap_count >= 9'd470)
                      && (u_input.state == WaitDone
                          || (u_original.phase == 3'd0 && !u_original.end_q && !u_original.dec_sector_end))
                      && (u_input.state == 3'd0 || !u_input.in_sector);

    always_ff @(posedge clk) begin
        if (u_original.trace_valid_q) begin
            stale <= u_original.trace_record_q != RecordTraining;
        end
    end

    assign training_read = u_original.decode_valid_q
                         & u_original.decode_first_q
                         & (u_original.decode_source_q == FromTraining);

    if (LEMMAS == 108 || LEMMAS == 109) begin : g_control_invariants
        always_comb begin
            assume (gap_lemmas);
            if (LEMMAS == 108)
                assume (u_original.phase == 3'd0 || !decision_write);
            if (LEMMAS == 109)
                assume (!(training_read && stale));
        end
    end

    // End sequence and flush
    if (LEMMAS != 0) begin : g_sequence_lemmas
        always_comb begin
            if (running) begin
                assert (u_input.state == WaitDone);
                assert (u_input.flush_pending && !u_input.flush_start);
                assert (!u_original.end_q && !u_original.dec_sector_end);
                assert (!u_acs.search_stage);
            end
            if (u_original.end_q)
                assert (u_input.state == WaitDone && u_input.flush_pending && !u_original.dec_sector_end);
            if (u_input.state != WaitDone)
                assert (!running && !u_original.end_q && !u_original.dec_sector_end);
            if (u_input.state == WaitDone && u_input.flush_start)
                assert (!running && !u_original.end_q && !u_original.dec_sector_end && u_input.flush_pending);
            if (u_input.state == WaitDone && !u_input.flush_start && u_input.flush_pending)
                assert (running || u_original.end_q || u_original.dec_sector_end);
            if (u_input.state == WaitDone && !u_input.flush_pending)
                assert (!running && !u_original.end_q && !u_original.dec_sector_end);

            // Every register but the best state
            assert (u_mutant.write_block == u_original.write_block);
            assert (u_mutant.write_position == u_original.write_position);
            assert (u_mutant.blocks_done == u_original.blocks_done);
            assert (u_mutant.last_block == u_original.last_block);
            assert (u_mutant.last_count == u_original.last_count);
            assert (u_mutant.earlier_blocks == u_original.earlier_blocks);
            assert (u_mutant.phase == u_original.phase);
            assert (u_mutant.step == u_original.step);
            assert (u_mutant.trace_valid_q == u_original.trace_valid_q);
            assert (u_mutant.decode_valid_q == u_original.decode_valid_q);
            assert (u_mutant.output_valid_q == u_original.output_valid_q);
            assert (u_mutant.end_q == u_original.end_q);
            assert (u_mutant.trace_bank_q == u_original.trace_bank_q);
            assert (u_mutant.trace_first_q == u_original.trace_first_q);
            assert (u_mutant.trace_from_best_q == u_original.trace_from_best_q);
            assert (u_mutant.trace_record_q == u_original.trace_record_q);
            assert (u_mutant.decode_bank_q == u_original.decode_bank_q);
            assert (u_mutant.decode_first_q == u_original.decode_first_q);
            assert (u_mutant.decode_source_q == u_original.decode_source_q);
            assert (u_mutant.decode_half_q == u_original.decode_half_q);
            assert (u_mutant.decode_slot_q == u_original.decode_slot_q);
            assert (u_mutant.output_half_q == u_original.output_half_q);
            assert (u_mutant.output_slot_q == u_original.output_slot_q);
            assert (u_mutant.trace_state == u_original.trace_state);
            assert (u_mutant.decode_state == u_original.decode_state);
            assert (u_mutant.late_start == u_original.late_start);
            assert (u_mutant.early_start == u_original.early_start);
            assert (u_mutant.dec_sector_end == u_original.dec_sector_end);
            for (int slot = 0; slot < 64; slot++) begin
                assert (u_mutant.reorder_even[slot] == u_original.reorder_even[slot]);
                assert (u_mutant.reorder_odd[slot] == u_original.reorder_odd[slot]);
            end
            if (LEMMAS != 109 || !stale)
                assert (u_mutant.training_start == u_original.training_start);
        end
    end

    // Best state held through the flush
    if (LEMMAS == 92) begin : g_best_lemmas
        always_comb begin
            if (running) begin
                assert (u_original.best == best_state);
                assert (u_mutant.best == best_state);
            end
        end
    end

endmodule
