// Block traceback and decision output

module det_traceback (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        write,
    input  logic [31:0] decision,
    input  logic        block_start,
    input  logic        flush_start,
    input  logic [3:0]  best_state,
    output logic        flush_done,
    output logic        dec_valid,
    output logic [1:0]  dec_bits,
    output logic        dec_sector_end
);

    typedef enum logic [2:0] {
        FLUSH_IDLE,
        FLUSH_FINISH,
        FLUSH_PASS,
        FLUSH_DECODE_EARLY,
        FLUSH_DECODE_MIDDLE,
        FLUSH_DECODE_LAST,
        FLUSH_OUTPUT_LAST,
        FLUSH_END
    } flush_t;

    typedef enum logic [1:0] {
        FROM_TRAINING,
        FROM_EARLY,
        FROM_LATE,
        FROM_BEST
    } source_t;

    typedef enum logic [1:0] {
        RECORD_NONE,
        RECORD_TRAINING,
        RECORD_LATE,
        RECORD_EARLY
    } record_t;

    logic        control_clk;
    logic        control_enable;
    logic        even_clk;
    logic        odd_clk;

    // Write position and sector blocks
    logic [3:0]  write_block;
    logic [5:0]  write_position;
    logic [2:0]  blocks_done;

    // Last block of the sector, its symbol count and the blocks before it
    logic [3:0]  last_block;
    logic [6:0]  last_count;
    logic [2:0]  earlier_blocks;
    logic [3:0]  best;
    flush_t      phase;
    logic [6:0]  step;
    logic        phase_active;
    logic [6:0]  phase_last;

    // Issue side
    logic        trace_read;
    logic [3:0]  trace_block;
    logic [5:0]  trace_slot;
    logic        trace_first;
    logic        trace_from_best;
    record_t     trace_record;
    logic        decode_read;
    logic [3:0]  decode_block;
    logic [5:0]  decode_slot;
    logic        decode_first;
    source_t     decode_source;
    logic        output_step;
    logic        output_half;
    logic [5:0]  output_slot;
    logic        end_step;

    // Data side, one cycle after the read
    logic        trace_valid_q;
    logic [1:0]  trace_bank_q;
    logic        trace_first_q;
    logic        trace_from_best_q;
    record_t     trace_record_q;
    logic        decode_valid_q;
    logic [1:0]  decode_bank_q;
    logic        decode_first_q;
    source_t     decode_source_q;
    logic        decode_half_q;
    logic [5:0]  decode_slot_q;
    logic        output_valid_q;
    logic        output_half_q;
    logic [5:0]  output_slot_q;
    logic        end_q;

    // Traceback states
    logic [3:0]  trace_state;
    logic [3:0]  decode_state;
    logic [3:0]  training_start;
    logic [3:0]  late_start;
    logic [3:0]  early_start;
    logic [31:0] trace_word;
    logic [31:0] decode_word;
    logic [3:0]  trace_current;
    logic [3:0]  trace_next;
    logic [3:0]  decode_current;
    logic [3:0]  decode_next;

    // Reorder buffer, one half per block parity
    logic [1:0] reorder_even [64];
    logic [1:0] reorder_odd [64];

    // Banks
    logic [3:0]  bank_enable;
    logic [3:0]  bank_write;
    logic [7:0]  bank_address [4];
    logic [31:0] bank_data [4];
    logic [7:0]  write_address;
    logic [7:0]  trace_address;
    logic [7:0]  decode_address;

    // Issue the reads and the output of a step
    always_comb begin
        trace_read = 1'b0;
        trace_block = write_block - 4'd1;
        trace_slot = ~write_position;
        trace_first = (write_position == 6'd0);
        trace_from_best = 1'b0;
        trace_record = RECORD_NONE;
        decode_read = 1'b0;
        decode_block = write_block - 4'd3;
        decode_slot = ~write_position;
        decode_first = (write_position == 6'd0);
        decode_source = FROM_TRAINING;
        output_step = 1'b0;
        output_half = write_block[0];
        output_slot = write_position;
        end_step = 1'b0;
        phase_active = 1'b0;
        phase_last = 7'd63;

        case (phase)
            // Write b, train b-1, hold b-2, decode b-3 and output b-4
            FLUSH_IDLE: begin
                trace_read = write & (blocks_done != 3'd0);
                if (write_position == 6'd63) begin
                    trace_record = RECORD_TRAINING;
                end
                decode_read = write & (blocks_done >= 3'd3);
                output_step = write & (blocks_done >= 3'd4);
            end

            // Finish the decode of block c-3 and the output of c-4
            FLUSH_FINISH: begin
                phase_active = (earlier_blocks >= 3'd3) & ~last_count[6];
                decode_read = phase_active;
                decode_block = last_block - 4'd3;
                decode_slot = ~step[5:0];
                decode_first = 1'b0;
                output_step = phase_active & (earlier_blocks >= 3'd4);
                output_half = last_block[0];
                output_slot = step[5:0];
            end

            // Trace back from the best state over blocks c and c-1
            FLUSH_PASS: begin
                phase_active = (earlier_blocks != 3'd0);
                if (earlier_blocks >= 3'd2) begin
                    phase_last = last_count + 7'd63;
                end else begin
                    phase_last = last_count - 7'd1;
                end
                trace_read = phase_active;
                if (step < last_count) begin
                    trace_block = last_block;
                end else begin
                    trace_block = last_block - 4'd1;
                end
                // The slot wraps from block c into block c-1 by modulo 64 arithmetic.
                trace_slot = last_count[5:0] - 6'd1 - step[5:0];
                trace_first = (step == 7'd0);
                trace_from_best = 1'b1;
                if (step == last_count - 7'd1) begin
                    trace_record = RECORD_LATE;
                end else if (step == last_count + 7'd63) begin
                    trace_record = RECORD_EARLY;
                end
            end

            // Decode c-2 and output c-3
            FLUSH_DECODE_EARLY: begin
                phase_active = (earlier_blocks >= 3'd2);
                decode_read = phase_active;
                decode_block = last_block - 4'd2;
                decode_slot = ~step[5:0];
                decode_first = (step == 7'd0);
                decode_source = FROM_EARLY;
                output_step = phase_active & (earlier_blocks >= 3'd3);
                output_half = ~last_block[0];
                output_slot = step[5:0];
            end

            // Decode c-1 and output c-2
            FLUSH_DECODE_MIDDLE: begin
                phase_active = (earlier_blocks != 3'd0);
                decode_read = phase_active;
                decode_block = last_block - 4'd1;
                decode_slot = ~step[5:0];
                decode_first = (step == 7'd0);
                decode_source = FROM_LATE;
                output_step = phase_active & (earlier_blocks >= 3'd2);
                output_half = last_block[0];
                output_slot = step[5:0];
            end

            // Decode c and output c-1
            FLUSH_DECODE_LAST: begin
                phase_active = (last_count != 7'd0);
                if (earlier_blocks == 3'd0) begin
                    phase_last = last_count - 7'd1;
                end
                decode_read = phase_active & (step < last_count);
                decode_block = last_block;
                decode_slot = last_count[5:0] - 6'd1 - step[5:0];
                decode_first = (step == 7'd0);
                decode_source = FROM_BEST;
                output_step = phase_active & (earlier_blocks != 3'd0);
                output_half = ~last_block[0];
                output_slot = step[5:0];
            end

            // Output c
            FLUSH_OUTPUT_LAST: begin
                phase_active = (last_count != 7'd0);
                phase_last = last_count - 7'd1;
                output_step = phase_active;
                output_half = last_block[0];
                output_slot = step[5:0];
            end

            FLUSH_END: begin
                end_step = 1'b1;
            end
        endcase
    end

    // Route the three pointers to the banks
    assign write_address = {write_block[3:2], write_position};
    assign trace_address = {trace_block[3:2], trace_slot};
    assign decode_address = {decode_block[3:2], decode_slot};

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_write[bank] = write & (write_block[1:0] == 2'(bank));
            bank_enable[bank] = bank_write[bank]
                              | (trace_read & (trace_block[1:0] == 2'(bank)))
                              | (decode_read & (decode_block[1:0] == 2'(bank)));
            if (bank_write[bank]) begin
                bank_address[bank] = write_address;
            end else if (trace_read & (trace_block[1:0] == 2'(bank))) begin
                bank_address[bank] = trace_address;
            end else begin
                bank_address[bank] = decode_address;
            end
        end
    end

    det_sram_256x32 u_bank0 (
        .clk          (clk),
        .chip_enable  (bank_enable[0]),
        .write_enable (bank_write[0]),
        .address      (bank_address[0]),
        .write_data   (decision),
        .read_data    (bank_data[0])
    );

    det_sram_256x32 u_bank1 (
        .clk          (clk),
        .chip_enable  (bank_enable[1]),
        .write_enable (bank_write[1]),
        .address      (bank_address[1]),
        .write_data   (decision),
        .read_data    (bank_data[1])
    );

    det_sram_256x32 u_bank2 (
        .clk          (clk),
        .chip_enable  (bank_enable[2]),
        .write_enable (bank_write[2]),
        .address      (bank_address[2]),
        .write_data   (decision),
        .read_data    (bank_data[2])
    );

    det_sram_256x32 u_bank3 (
        .clk          (clk),
        .chip_enable  (bank_enable[3]),
        .write_enable (bank_write[3]),
        .address      (bank_address[3]),
        .write_data   (decision),
        .read_data    (bank_data[3])
    );

    // Step the two traceback states
    // Read data is used only in the cycle right after its read, because the banks drive it unknown after an idle cycle.
    assign trace_word = bank_data[trace_bank_q];
    assign decode_word = bank_data[decode_bank_q];

    always_comb begin
        if (~trace_first_q) begin
            trace_current = trace_state;
        end else if (trace_from_best_q) begin
            trace_current = best;
        end else begin
            trace_current = 4'd0;
        end

        if (~decode_first_q) begin
            decode_current = decode_state;
        end else begin
            case (decode_source_q)
                FROM_TRAINING: decode_current = training_start;
                FROM_EARLY: decode_current = early_start;
                FROM_LATE: decode_current = late_start;
                default: decode_current = best;
            endcase
        end
    end

    assign trace_next = {trace_current[1:0], trace_word[{trace_current, 1'b0} +: 2]};
    assign decode_next = {decode_current[1:0], decode_word[{decode_current, 1'b0} +: 2]};

    // Clock the control registers only while the traceback works
    assign control_enable = rst
                          | write
                          | block_start
                          | flush_start
                          | (phase != FLUSH_IDLE)
                          | trace_valid_q
                          | decode_valid_q
                          | output_valid_q
                          | end_q
                          | dec_valid
                          | dec_sector_end;

    det_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Count blocks and positions
    always_ff @(posedge control_clk) begin
        if (rst) begin
            write_block <= 4'd0;
            write_position <= 6'd0;
            blocks_done <= 3'd0;
        end else if (block_start) begin
            if (write_position != 6'd0) begin
                write_block <= write_block + 4'd1;
                write_position <= 6'd0;
            end
            blocks_done <= 3'd0;
        end else if (write) begin
            write_position <= write_position + 6'd1;
            if (write_position == 6'd63) begin
                write_block <= write_block + 4'd1;
                if (blocks_done != 3'd5) begin
                    blocks_done <= blocks_done + 3'd1;
                end
            end
        end
    end

    // Take the last block of the sector at the flush start
    always_ff @(posedge control_clk) begin
        if (flush_start) begin
            best <= best_state;
            if (write_position != 6'd0) begin
                last_block <= write_block;
                last_count <= {1'b0, write_position};
                if (blocks_done > 3'd4) begin
                    earlier_blocks <= 3'd4;
                end else begin
                    earlier_blocks <= blocks_done;
                end
            end else if (blocks_done != 3'd0) begin
                last_block <= write_block - 4'd1;
                last_count <= 7'd64;
                earlier_blocks <= blocks_done - 3'd1;
            end else begin
                last_block <= write_block;
                last_count <= 7'd0;
                earlier_blocks <= 3'd0;
            end
        end
    end

    // Step through the flush phases
    always_ff @(posedge control_clk) begin
        if (rst) begin
            phase <= FLUSH_IDLE;
            step <= 7'd0;
        end else if (phase == FLUSH_IDLE) begin
            if (flush_start) begin
                phase <= FLUSH_FINISH;
                step <= {1'b0, write_position};
            end
        end else if (phase == FLUSH_END) begin
            phase <= FLUSH_IDLE;
        end else if (~phase_active | (step == phase_last)) begin
            phase <= flush_t'(phase + 3'd1);
            step <= 7'd0;
        end else begin
            step <= step + 7'd1;
        end
    end

    // Register the issued reads and output steps
    always_ff @(posedge control_clk) begin
        if (rst) begin
            trace_valid_q <= 1'b0;
            decode_valid_q <= 1'b0;
            output_valid_q <= 1'b0;
            end_q <= 1'b0;
        end else begin
            trace_valid_q <= trace_read;
            decode_valid_q <= decode_read;
            output_valid_q <= output_step;
            end_q <= end_step;
        end
    end

    always_ff @(posedge control_clk) begin
        if (trace_read) begin
            trace_bank_q <= trace_block[1:0];
            trace_first_q <= trace_first;
            trace_from_best_q <= trace_from_best;
            trace_record_q <= trace_record;
        end
        if (decode_read) begin
            decode_bank_q <= decode_block[1:0];
            decode_first_q <= decode_first;
            decode_source_q <= decode_source;
            decode_half_q <= decode_block[0];
            decode_slot_q <= decode_slot;
        end
        if (output_step) begin
            output_half_q <= output_half;
            output_slot_q <= output_slot;
        end
    end

    // Advance the states and keep the block start states
    always_ff @(posedge control_clk) begin
        if (trace_valid_q) begin
            trace_state <= trace_next;
            if (trace_record_q == RECORD_TRAINING) begin
                training_start <= trace_next;
            end
            if (trace_record_q == RECORD_LATE) begin
                late_start <= trace_next;
            end
            if (trace_record_q == RECORD_EARLY) begin
                early_start <= trace_next;
            end
        end
        if (decode_valid_q) begin
            decode_state <= decode_next;
        end
    end

    // Write decoded symbols into the reorder buffer
    det_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (decode_valid_q & ~decode_half_q),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    det_clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (decode_valid_q & decode_half_q),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
        reorder_even[decode_slot_q] <= decode_current[3:2];
    end

    always_ff @(posedge odd_clk) begin
        reorder_odd[decode_slot_q] <= decode_current[3:2];
    end

    // Drive the decision outputs
    always_ff @(posedge control_clk) begin
        if (rst) begin
            dec_valid <= 1'b0;
            dec_bits <= 2'd0;
            dec_sector_end <= 1'b0;
        end else begin
            dec_valid <= output_valid_q;
            dec_sector_end <= end_q;
            if (output_valid_q & output_half_q) begin
                dec_bits <= reorder_odd[output_slot_q];
            end else if (output_valid_q) begin
                dec_bits <= reorder_even[output_slot_q];
            end
        end
    end

    assign flush_done = dec_sector_end;

endmodule
