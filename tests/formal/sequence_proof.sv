// End sequence and traceback invariants

module sequence_proof #(
    parameter int TAPS = 4,
    parameter int CHECK = 0,
    parameter bit ASSUME_LEMMAS = 1
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 smp_valid,
    input  logic [6:0]           smp_data0,
    input  logic [6:0]           smp_data1,
    input  logic                 smp_sector_start,
    input  logic                 smp_sector_end,
    input  logic [7:0]           smp_seed_index,
    input  logic [6:0]           ctrl,
    input  logic                 access_request,
    input  logic                 access_write,
    input  logic [9:0]           access_address,
    input  logic [31:0]          access_wdata,
    input  logic [2*TAPS*10-1:0] save_set,
    input  logic [64*10-1:0]     branch_metric,
    input  logic [64*2*5-1:0]    branch_error
);

    logic        decision_write;
    logic        block_start;
    logic        flush_start;
    logic        flush_done;
    logic        load;
    logic        search;
    logic        acs_enable;
    logic        best_valid;
    logic [31:0] decision;
    logic [3:0]  best_state;
    logic        load_request;
    logic [7:0]  seed_index;
    logic        load_done;
    logic        save_request;
    logic        save_done;

    // Channel control as written, one copy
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
        .flush_done       (flush_done),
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

    // Sequence states and flush phases
    localparam logic [2:0] Idle = 3'd0;
    localparam logic [2:0] WaitDone = 3'd5;
    localparam logic [1:0] RecordTraining = 2'd1;
    localparam logic [1:0] FromTraining = 2'd0;

    logic [2:0] state;
    logic [2:0] phase;
    logic [6:0] step;
    logic [9:0] left;
    logic       draining;
    logic       lemmas;

    assign state = u_input.state;
    assign phase = u_traceback.phase;
    assign step = u_traceback.step;
    assign draining = state inside {3'd1, 3'd2, 3'd3, 3'd4};

    // Bound the cycles left in the flush, taking every phase at its longest
    always_comb begin
        case (phase)
            3'd1: left = 10'd451 - 10'(step);
            3'd2: left = 10'd387 - 10'(step);
            3'd3: left = 10'd259 - 10'(step);
            3'd4: left = 10'd195 - 10'(step);
            3'd5: left = 10'd131 - 10'(step);
            3'd6: left = 10'd67 - 10'(step);
            3'd7: left = 10'd3;
            default: left = u_traceback.end_q ? 10'd2 : u_traceback.dec_sector_end ? 10'd1 : 10'd460;
        endcase
    end

    // Gap lemmas, so that the end sequence ends before the gap count
    assign lemmas = (phase == 3'd2 || !step[6])
                  && u_traceback.last_count <= 7'd64
                  && (u_traceback.last_count != 7'd0 || u_traceback.earlier_blocks == 3'd0)
                  && (state != WaitDone || u_input.flush_pending)
                  && (state != WaitDone || 10'(u_input.gap_count) >= left)
                  && (!draining || u_input.gap_count >= 9'd470)
                  && (state == WaitDone
                      || (phase == 3'd0 && !u_traceback.end_q && !u_traceback.dec_sector_end))
                  && (state == Idle || !u_input.in_sector);

    // Record whether the last trace step was a training step
    logic stale;
    logic training_read;

    always_ff @(posedge clk) begin
        if (u_traceback.trace_valid_q) begin
            stale <= u_traceback.trace_record_q != RecordTraining;
        end
    end

    assign training_read = u_traceback.decode_valid_q
                         & u_traceback.decode_first_q
                         & (u_traceback.decode_source_q == FromTraining);

    // Prove the lemmas alone, or take them as proved and check one consequence
    always_comb begin
        if (CHECK == 0 || !ASSUME_LEMMAS) begin
            assert (lemmas);
        end else begin
            assume (lemmas);
        end

        // No decision is written while a flush runs (mutant 108 of the seed 1 draw)
        if (CHECK == 108) begin
            assert (phase == 3'd0 || !decision_write);
        end

        // The training start is read only right after a training step (mutant 109)
        if (CHECK == 109) begin
            assert (!(training_read && stale));
        end
    end

endmodule
