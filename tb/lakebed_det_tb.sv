// Lakebed-DET top-level testbench

`timescale 1ns/1ps

module lakebed_det_tb;

    // Protocol figures
    localparam real RegPeriodNs    = 5.0;
    localparam int  LeadCycles     = 8;
    localparam int  GapCycles      = 512;
    localparam int  FlushCycles    = 480;
    localparam int  LatencySymbols = 257;
    localparam int  LatencyCycles  = 4;
    localparam int  AccessCycles   = 10;
    localparam int  ResetClkCycles = 16;
    localparam int  ResetRegCycles = 4;
    localparam int  ResumeCycles   = 16;
    localparam int  BlockSymbols   = 64;

    // Start reg_clk off the clk grid so that edges of the two clocks rarely meet.
    localparam real RegPhaseNs = 1.37;

    // Bench limits
    localparam int  FailLimit    = 25;
    localparam int  PortTimeout  = 400;
    localparam int  CaseWords    = 65536;

    // Sector starts from 8 clk cycles before to 2 after the accepting edge
    localparam int  BehindLoadFirst  = -8;
    localparam int  BehindLoadTrials = 27;

    // Port resets from 0 to 2 ns after the end of a channel reset
    localparam int  AfterChannelTrials = 80;

    // Channel resets from 6 ns before to 25 ns after an accepting edge
    localparam real FallFirstNs  = -6.0;
    localparam real FallLastNs   = 25.0;
    localparam real FallStepNs   = 0.25;
    localparam real SyncMarginNs = 0.1;

    // Channel resets that fall 0 to 20 ns before the end of a port reset
    localparam int  OverlapSteps  = 81;
    localparam real OverlapStepNs = 0.25;
    localparam int  OverlapPasses = 6;

    // Both resets from 15 ns before to 2 ns after the reg_ack edge of a CTRL write
    localparam real BothFirstNs = -15.0;
    localparam real BothLastNs  = 2.0;
    localparam int  BothPasses  = 4;

    // Failing trials after which a handshake sweep stops
    localparam int  SweepFailTrials = 2;

    // Register map
    localparam logic [10:0] AddrId     = 11'h000;
    localparam logic [10:0] AddrCtrl   = 11'h001;
    localparam logic [10:0] AddrStatus = 11'h002;
    localparam logic [10:0] AddrSeed   = 11'h400;

    localparam logic [31:0] IdBase    = 32'h4C424400;
    localparam logic [31:0] CtrlReset = 32'h00000021;
    localparam logic [31:0] CtrlMask  = 32'h00000071;
    localparam logic [31:0] EndMark   = 32'hE0F0E0F0;

    localparam int StatusLead     = 0;
    localparam int StatusGap      = 1;
    localparam int StatusEnd      = 2;
    localparam int StatusStart    = 3;
    localparam int StatusInSector = 8;
    localparam int StatusBusy     = 9;
    localparam logic [31:0] StickyMask = 32'h0000000F;

    // Sample patterns
    localparam int PatternFull   = 0;
    localparam int PatternHalf   = 1;
    localparam int PatternRandom = 2;

    // Design ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         smp_valid = 1'b0;
    logic [6:0]   smp_data0 = '0;
    logic [6:0]   smp_data1 = '0;
    logic         smp_sector_start = 1'b0;
    logic         smp_sector_end = 1'b0;
    logic [7:0]   smp_seed_index = '0;
    logic [143:0] rdb_in = '0;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [10:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;

    logic         dec_valid;
    logic [1:0]   dec_bits;
    logic         dec_sector_end;
    logic [143:0] rdb_out;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [7:0]   scan_out;

    lakebed_det dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .smp_valid        (smp_valid),
        .smp_data0        (smp_data0),
        .smp_data1        (smp_data1),
        .smp_sector_start (smp_sector_start),
        .smp_sector_end   (smp_sector_end),
        .smp_seed_index   (smp_seed_index),
        .dec_valid        (dec_valid),
        .dec_bits         (dec_bits),
        .dec_sector_end   (dec_sector_end),
        .rdb_in           (rdb_in),
        .rdb_out          (rdb_out),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Run state
    int    cycle = 0;
    string test_name = "workload";
    int    failures = 0;
    real   period_ns = 1.0666;
    real   reset_ns;
    real   watchdog_ns = 200000.0;

    function automatic void fail(string message);
        failures++;
        if (failures <= FailLimit)
            $display("BENCH FAIL %s at %0.3f ns (clk cycle %0d): %s", test_name, $realtime, cycle, message);
        if (failures == FailLimit) begin
            $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
            $finish;
        end
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    function automatic logic [143:0] random_bus();
        logic [159:0] bits;
        bits = {$urandom, $urandom, $urandom, $urandom, $urandom};
        return bits[143:0];
    endfunction

    // Clocks
    always @(posedge clk)
        cycle <= cycle + 1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(RegPhaseNs);
        forever begin
            reg_clk = 1'b1;
            #(RegPeriodNs / 2.0);
            reg_clk = 1'b0;
            #(RegPeriodNs / 2.0);
        end
    end

    // Watchdog
    initial begin
        forever begin
            #1000.0;
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
                $display("BENCH FAIL %s: watchdog", test_name);
                $finish;
            end
        end
    end

    // Case files

    typedef struct {
        int          index;
        logic [31:0] ctrl;
        int          length;
        int          samples;
        int          decisions;
        int          saved;
    } sector_t;

    logic [31:0] words [0:CaseWords-1];
    sector_t     sectors [$];
    int          preload_index [$];
    int          preload_at [$];
    logic [31:0] case_id;
    int          taps = 0;
    int          case_end = 0;

    task automatic load_case(string name);
        string path;
        int    position;
        int    count;
        sector_t sector;

        path = {"tests/cases/", name, ".hex"};
        for (int i = 0; i < CaseWords; i++)
            words[i] = '0;
        $readmemh(path, words);
        sectors.delete();
        preload_index.delete();
        preload_at.delete();

        // Check the header
        case_id = words[0];
        taps = int'(case_id[7:0]);
        if (case_id[31:8] != IdBase[31:8] || taps < 4 || taps > 6) begin
            fail($sformatf("%s: first word %08h is not an ID word for 4 to 6 taps", path, case_id));
            finish_bench();
        end

        // Walk the seed sets and sectors
        count = words[1];
        position = 2;
        for (int set = 0; set < count && position < CaseWords - 5; set++) begin
            preload_index.push_back(int'(words[position]));
            preload_at.push_back(position + 1);
            position += 5;
        end
        count = words[position];
        position++;
        for (int s = 0; s < count && position < CaseWords - 8; s++) begin
            sector.index = int'(words[position]);
            sector.ctrl = words[position + 1];
            sector.length = int'(words[position + 2]);
            sector.samples = position + 3;
            sector.decisions = sector.samples + sector.length;
            sector.saved = sector.decisions + sector.length;
            sectors.push_back(sector);
            position = sector.saved + 4;
        end
        if (position >= CaseWords || words[position] != EndMark) begin
            fail($sformatf("%s: no end mark after %0d sectors", path, sectors.size()));
            finish_bench();
        end
        case_end = position + 1;
        $display("%s: read %s, TAPS %0d, %0d seed sets, %0d sectors", test_name, path,
                 taps, preload_index.size(), sectors.size());

        // Match the design to the case
        reg_check(AddrId, case_id, '1, {"ID against ", path});
    endtask

    // Bits of a seed register word that hold taps, the rest being cleared by a save
    function automatic logic [31:0] tap_mask(int word);
        logic [63:0] bank_mask;
        bank_mask = (64'd1 << (10 * taps)) - 64'd1;
        return (word % 2 == 0) ? bank_mask[31:0] : bank_mask[63:32];
    endfunction

    function automatic logic [1:0] expected_bits(int s, int i);
        return words[sectors[s].decisions + i][1:0];
    endfunction

    // Detector model
    // The bench keeps its own copy of the specification's algorithm to give the results of the
    // sectors that it makes itself. It is held to the committed cases at the start of a case run.

    int          model_set [3][16][2][6];
    int          model_metric [16];
    int          model_history [16][2];
    int          model_newer [16][2];
    int          model_older [16][2];
    int          model_best;
    logic [31:0] model_decisions [$];
    logic [1:0]  model_symbols [$];
    logic [31:0] model_saved [4];

    function automatic int level(int symbol, int track);
        return ((symbol >> track) & 1) != 0 ? 1 : -1;
    endfunction

    // Sign of a tap on branch b, which spans the symbols (b / 16, b / 4 mod 4, b mod 4)
    function automatic int tap_sign(int b, int reader, int tap);
        int lag;
        int symbol;
        lag = (tap < 3) ? tap : tap - 3;
        symbol = (lag == 0) ? b / 16 : (lag == 1) ? (b / 4) % 4 : b % 4;
        return level(symbol, (tap < 3) ? reader : 1 - reader);
    endfunction

    function automatic int clamp(int value, int low, int high);
        return (value < low) ? low : (value > high) ? high : value;
    endfunction

    function automatic bit metric_less(int a, int b);
        return ((a - b) & 4095) >= 2048;
    endfunction

    function automatic int seed_tap(logic [31:0] seed [4], int reader, int tap);
        logic [63:0] bank;
        bank = {seed[2 * reader + 1], seed[2 * reader]};
        return int'($signed(bank[10 * tap +: 10]));
    endfunction

    // Expected sample of a branch from the set that its source state held after symbol n-3
    function automatic int model_sum(int b, int reader);
        int sum = 0;
        for (int tap = 0; tap < taps; tap++)
            sum += model_set[0][b % 16][reader][tap] * tap_sign(b, reader, tap);
        return sum;
    endfunction

    function automatic int branch_error(int sample, int sum);
        return clamp((16 * sample - sum) >>> 4, -16, 15);
    endfunction

    // Run one sector through the model from its seed words
    function automatic void model_sector(int s, logic [31:0] seed [4]);
        int          error [64][2];
        int          choice [16];
        int          previous;
        int          candidate;
        int          best;
        int          next_set [16][2][6];
        int          next_metric [16];
        int          next_history [16][2];
        int          next_newer [16][2];
        int          next_older [16][2];
        int          shift;
        int          sign;
        int          sample [2];
        logic [31:0] word;
        logic [63:0] bank;

        // Load the seed into every state
        for (int state = 0; state < 16; state++) begin
            for (int reader = 0; reader < 2; reader++) begin
                for (int tap = 0; tap < taps; tap++)
                    for (int age = 0; age < 3; age++)
                        model_set[age][state][reader][tap] = seed_tap(seed, reader, tap);
                model_history[state][reader] = 0;
                model_newer[state][reader] = 0;
                model_older[state][reader] = 0;
            end
            model_metric[state] = 0;
        end
        model_decisions.delete();
        shift = int'(sectors[s].ctrl[6:4]);

        for (int n = 0; n < sectors[s].length; n++) begin
            word = words[sectors[s].samples + n];
            sample[0] = int'($signed(word[6:0]));
            sample[1] = int'($signed(word[13:7]));

            // Branch errors from the sets after symbol n-3
            for (int b = 0; b < 64; b++)
                for (int reader = 0; reader < 2; reader++)
                    error[b][reader] = branch_error(sample[reader], model_sum(b, reader));

            // Add, compare and select
            word = '0;
            for (int state = 0; state < 16; state++) begin
                choice[state] = 0;
                for (int w = 0; w < 4; w++) begin
                    previous = 4 * (state % 4) + w;
                    candidate = (model_metric[previous] + error[4 * state + w][0] * error[4 * state + w][0]
                                 + error[4 * state + w][1] * error[4 * state + w][1]) & 4095;
                    if (w == 0 || metric_less(candidate, best)) begin
                        choice[state] = w;
                        best = candidate;
                    end
                end
                next_metric[state] = best;
                word[2 * state +: 2] = 2'(choice[state]);
            end
            model_decisions.push_back(word);

            // Inherit the winner's set, stepped on the error of symbol n-2
            for (int state = 0; state < 16; state++) begin
                previous = 4 * (state % 4) + choice[state];
                for (int reader = 0; reader < 2; reader++) begin
                    for (int tap = 0; tap < taps; tap++) begin
                        next_set[state][reader][tap] = model_set[2][previous][reader][tap];
                        if (sectors[s].ctrl[0]) begin
                            sign = tap_sign(16 * choice[state] + 4 * model_history[previous][0]
                                            + model_history[previous][1], reader, tap);
                            next_set[state][reader][tap] = clamp(next_set[state][reader][tap]
                                + ((sign * model_older[previous][reader]) >>> shift), -512, 511);
                        end
                    end
                    next_older[state][reader] = model_newer[previous][reader];
                    next_newer[state][reader] = error[4 * state + choice[state]][reader];
                end
                next_history[state][0] = choice[state];
                next_history[state][1] = model_history[previous][0];
            end
            model_metric = next_metric;
            model_history = next_history;
            model_newer = next_newer;
            model_older = next_older;
            model_set[0] = model_set[1];
            model_set[1] = model_set[2];
            model_set[2] = next_set;
        end

        // Save the best state's set with the bits above the taps cleared
        best = 0;
        for (int state = 1; state < 16; state++)
            if (metric_less(model_metric[state], model_metric[best]))
                best = state;
        for (int reader = 0; reader < 2; reader++) begin
            bank = '0;
            for (int tap = 0; tap < taps; tap++)
                bank[10 * tap +: 10] = 10'(model_set[2][best][reader][tap]);
            model_saved[2 * reader] = bank[31:0];
            model_saved[2 * reader + 1] = bank[63:32];
        end
        model_best = best;
        model_traceback(sectors[s].length);
    endfunction

    // Trace back from state 0 over the next block up to block c-3, and from the best final
    // state over the last three blocks
    function automatic void model_traceback(int length);
        int          last_block;
        int          state;
        logic [31:0] word;

        model_symbols.delete();
        for (int i = 0; i < length; i++)
            model_symbols.push_back(2'd0);
        last_block = (length + BlockSymbols - 1) / BlockSymbols - 1;
        for (int block = 0; block < last_block - 2; block++) begin
            state = 0;
            for (int i = BlockSymbols * (block + 2) - 1; i >= BlockSymbols * (block + 1); i--) begin
                word = model_decisions[i];
                state = 4 * (state % 4) + int'(word[2 * state +: 2]);
            end
            for (int i = BlockSymbols * (block + 1) - 1; i >= BlockSymbols * block; i--) begin
                model_symbols[i] = 2'(state / 4);
                word = model_decisions[i];
                state = 4 * (state % 4) + int'(word[2 * state +: 2]);
            end
        end
        state = model_best;
        for (int i = length - 1; i >= BlockSymbols * ((last_block > 2) ? last_block - 2 : 0); i--) begin
            model_symbols[i] = 2'(state / 4);
            word = model_decisions[i];
            state = 4 * (state % 4) + int'(word[2 * state +: 2]);
        end
    endfunction

    // Compare the model with the decisions and saved sets of every sector in the case
    task automatic model_check_case();
        logic [31:0] store [int][4];
        logic [31:0] seed [4];
        int          mismatches = 0;

        for (int set = 0; set < preload_index.size(); set++)
            for (int word = 0; word < 4; word++)
                store[preload_index[set]][word] = words[preload_at[set] + word];
        foreach (sectors[s]) begin
            seed = store[sectors[s].index];
            model_sector(s, seed);
            for (int i = 0; i < sectors[s].length; i++)
                if (model_symbols[i] != expected_bits(s, i))
                    mismatches++;
            for (int word = 0; word < 4; word++)
                if (model_saved[word] != words[sectors[s].saved + word])
                    mismatches++;
            store[sectors[s].index] = model_saved;
        end
        if (mismatches != 0)
            fail($sformatf("the bench model differs from the case in %0d decisions and saved words", mismatches));
        $display("%s: bench model agrees with %0d sectors of the case", test_name, sectors.size());
    endtask

    // Fill in the decisions and the saved set of a sector that the bench made
    task automatic model_expect(int s, logic [31:0] seed [4]);
        model_sector(s, seed);
        for (int i = 0; i < sectors[s].length; i++)
            words[sectors[s].decisions + i] = 32'(model_symbols[i]);
        for (int word = 0; word < 4; word++)
            words[sectors[s].saved + word] = model_saved[word];
    endtask

    // Read-data bus

    logic [143:0] bus_stage1;
    logic [143:0] bus_stage2;
    int           bus_edges = 0;

    always @(posedge clk) begin
        bus_stage1 <= rdb_in;
        bus_stage2 <= bus_stage1;
        bus_edges <= bus_edges + 1;
    end

    always @(negedge clk) begin
        if (bus_edges >= 2 && rdb_out != bus_stage2)
            fail($sformatf("rdb_out %036h, expected %036h", rdb_out, bus_stage2));
        rdb_in = random_bus();
    end

    // Decision monitor

    typedef enum int {KindTimed, KindLate, KindEnd} kind_t;

    typedef struct {
        kind_t      kind;
        logic [1:0] bits;
        int         due;
        int         sector;
        int         symbol;
    } expectation_t;

    expectation_t expected [$];
    int           sector_ends_seen = 0;
    int           decisions_seen = 0;
    int           decision_cycle_log [$];
    bit           outputs_quiet = 1'b0;
    bit           decisions_ignored = 1'b0;

    task automatic expect_decision(kind_t kind, int s, int i, int due);
        expectation_t entry;
        entry.kind = kind;
        entry.bits = (kind == KindEnd) ? 2'b00 : expected_bits(s, i);
        entry.due = due;
        entry.sector = s;
        entry.symbol = i;
        expected.push_back(entry);
    endtask

    // The sector-end sequence depends only on the sector, so sectors of one length must give
    // dec_sector_end at one delay from the end strobe, whatever ran before them.
    int end_delay_of [int];

    function automatic void check_end_delay(expectation_t head);
        int length;
        int delay;
        length = sectors[head.sector].length;
        delay = cycle - (head.due - FlushCycles);
        if (length == 0)
            return;
        if (!end_delay_of.exists(length))
            end_delay_of[length] = delay;
        else if (end_delay_of[length] != delay)
            fail($sformatf("sector %0d: dec_sector_end %0d cycles after the end, %0d after an earlier sector of %0d symbols",
                           head.sector, delay, end_delay_of[length], length));
    endfunction

    function automatic void check_decisions();
        expectation_t head;

        // Retire what is overdue
        while (expected.size() > 0 && expected[0].due < cycle) begin
            head = expected.pop_front();
            if (head.kind == KindEnd)
                fail($sformatf("sector %0d: no dec_sector_end by cycle %0d", head.sector, head.due));
            else
                fail($sformatf("sector %0d: decision %0d missing, due in cycle %0d", head.sector, head.symbol, head.due));
        end

        // Check the sector end strobe
        if (dec_sector_end) begin
            if (dec_valid)
                fail("dec_sector_end with dec_valid high");
            if (expected.size() > 0 && expected[0].kind == KindEnd) begin
                head = expected.pop_front();
                sector_ends_seen++;
                check_end_delay(head);
            end else if (expected.size() > 0) begin
                fail($sformatf("dec_sector_end before decision %0d of sector %0d", expected[0].symbol, expected[0].sector));
            end else begin
                fail("dec_sector_end with no sector ending");
            end
        end

        // Check each decision
        if (dec_valid) begin
            decision_cycle_log.push_back(cycle);
            if (expected.size() == 0 || expected[0].kind == KindEnd) begin
                fail($sformatf("unexpected decision %0d on dec_bits", dec_bits));
            end else begin
                head = expected.pop_front();
                decisions_seen++;
                if (head.kind == KindTimed && head.due != cycle)
                    fail($sformatf("sector %0d: decision %0d in cycle %0d, expected in cycle %0d",
                                   head.sector, head.symbol, cycle, head.due));
                if (dec_bits != head.bits)
                    fail($sformatf("sector %0d: decision %0d is %0d, expected %0d",
                                   head.sector, head.symbol, dec_bits, head.bits));
            end
        end else if (outputs_quiet && dec_bits != 2'b00) begin
            fail($sformatf("dec_bits %0d after the channel reset", dec_bits));
        end
    endfunction

    always @(negedge clk)
        if (rst_n && !decisions_ignored)
            check_decisions();

    // Register port monitor

    int          reg_edge = 0;
    int          ack_total = 0;
    int          access_total = 0;
    logic [31:0] ack_data = '0;
    bit          request_pending = 1'b0;
    bit          request_is_write = 1'b0;
    int          request_edge = 0;
    int          ack_limit = AccessCycles;
    int          worst_access = 0;
    bit          previous_ack = 1'b0;
    logic [31:0] held_rdata = '0;
    int          port_reset_edge = 0;

    // The port reset needs two synchronizer edges and one acting edge, so an
    // acknowledge can still appear in the first three reg_clk edges after it falls.
    // It must still last one cycle there. The power-up reset is exempt, because the
    // port state is random until that reset has acted.
    always @(posedge reg_clk) begin
        reg_edge = reg_edge + 1;
        if (!reg_rst_n && reg_edge - port_reset_edge > 3) begin
            if (reg_ack || reg_rdata != 32'd0)
                fail($sformatf("reg_ack %0d, reg_rdata %08h during reg_rst_n", reg_ack, reg_rdata));
            previous_ack = 1'b0;
            held_rdata = '0;
        end else if (reg_edge - port_reset_edge <= 3) begin
            if (reg_ack && previous_ack)
                fail("reg_ack high for two reg_clk cycles as reg_rst_n falls");
            if (reg_ack && request_pending) begin
                ack_data = reg_rdata;
                request_pending = 1'b0;
                ack_total++;
            end
            previous_ack = (port_reset_edge > 0) ? reg_ack : 1'b0;
            held_rdata = '0;
        end else begin
            if (reg_ack) begin
                if (previous_ack)
                    fail("reg_ack high for two reg_clk cycles");
                if (!request_pending) begin
                    fail($sformatf("reg_ack without a request, reg_rdata %08h", reg_rdata));
                end else begin
                    if (reg_edge - request_edge - 2 > ack_limit)
                        fail($sformatf("access took %0d reg_clk cycles, limit %0d", reg_edge - request_edge - 2, ack_limit));
                    if (reg_edge - request_edge - 2 > worst_access)
                        worst_access = reg_edge - request_edge - 2;
                    if (request_is_write && reg_rdata != 32'd0)
                        fail($sformatf("write acknowledged with reg_rdata %08h", reg_rdata));
                    ack_data = reg_rdata;
                    request_pending = 1'b0;
                    ack_total++;
                end
                held_rdata = reg_rdata;
            end else if (reg_rdata != held_rdata) begin
                fail($sformatf("reg_rdata changed from %08h to %08h without reg_ack", held_rdata, reg_rdata));
                held_rdata = reg_rdata;
            end
            previous_ack = reg_ack;
        end
    end

    // Time, edge and count of reg_ack rises
    real ack_rise_time = 0.0;
    int  ack_rise_edge = 0;
    int  ack_rise_count = 0;

    always @(posedge reg_ack) begin
        ack_rise_time = $realtime;
        ack_rise_edge = reg_edge;
        ack_rise_count++;
    end

    // Register port master

    bit   port_busy = 1'b0;
    bit   keep_request = 1'b0;
    bit   scramble_enable = 1'b0;
    bit   abandon_request = 1'b0;
    bit   requests_blocked = 1'b0;
    bit   last_acked = 1'b0;
    real  last_ack_time = 0.0;
    event request_raised;

    task automatic reg_access(input bit write, input logic [10:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, input bit keep = 1'b0);
        int ack_mark;
        int waited;

        while (port_busy)
            @(negedge reg_clk);
        port_busy = 1'b1;

        // Raise the request
        if (!keep_request)
            @(negedge reg_clk);
        keep_request = 1'b0;
        if (requests_blocked) begin
            last_acked = 1'b0;
            rdata = 'x;
            port_busy = 1'b0;
            return;
        end
        abandon_request = 1'b0;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        ack_mark = ack_total;
        request_is_write = write;
        request_edge = reg_edge;
        request_pending = 1'b1;
        access_total++;
        -> request_raised;

        // Wait for the acknowledge
        waited = 0;
        last_acked = 1'b0;
        rdata = 'x;
        while (ack_total == ack_mark) begin
            @(negedge reg_clk);
            waited++;
            if (abandon_request || !reg_rst_n) begin
                request_pending = 1'b0;
                break;
            end
            if (scramble_enable && waited == 1) begin
                reg_write = 1'($urandom);
                reg_addr = 11'($urandom);
                reg_wdata = $urandom;
            end
            if (waited > PortTimeout) begin
                fail($sformatf("no reg_ack for the %s of %03h", write ? "write" : "read", address));
                request_pending = 1'b0;
                break;
            end
        end
        if (ack_total != ack_mark) begin
            rdata = ack_data;
            last_acked = 1'b1;
            last_ack_time = $realtime;
        end

        // Drop or hand on the request
        if (keep && last_acked) begin
            keep_request = 1'b1;
        end else begin
            reg_req = 1'b0;
            reg_write = 1'($urandom);
            reg_addr = 11'($urandom);
            reg_wdata = $urandom;
        end
        abandon_request = 1'b0;
        port_busy = 1'b0;
    endtask

    task automatic reg_write_word(logic [10:0] address, logic [31:0] data, bit keep = 1'b0);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused, keep);
    endtask

    // Reads carry junk write data, which must change nothing
    task automatic reg_read_word(logic [10:0] address, output logic [31:0] data, input bit keep = 1'b0);
        reg_access(1'b0, address, $urandom, data, keep);
    endtask

    task automatic reg_check(logic [10:0] address, logic [31:0] value, logic [31:0] mask, string what,
                             bit keep = 1'b0);
        logic [31:0] data;
        reg_read_word(address, data, keep);
        if (last_acked && (data & mask) != (value & mask))
            fail($sformatf("%s: read %08h from %03h, expected %08h (mask %08h)", what, data, address, value, mask));
    endtask

    // Seed store shadow

    logic [31:0] seed_shadow [256][4];
    bit          seed_known [256][4];

    function automatic logic [10:0] seed_address(int index, int word);
        return AddrSeed + 11'(4 * index + word);
    endfunction

    task automatic seed_write(int index, int word, logic [31:0] data, bit keep = 1'b0);
        reg_write_word(seed_address(index, word), data, keep);
        if (last_acked) begin
            seed_shadow[index][word] = data;
            seed_known[index][word] = 1'b1;
        end
    endtask

    task automatic seed_check(int index, string what);
        for (int word = 0; word < 4; word++)
            if (seed_known[index][word])
                reg_check(seed_address(index, word), seed_shadow[index][word], '1,
                          $sformatf("%s, seed set %02h word %0d", what, index, word));
    endtask

    task automatic seed_fill_random(int index);
        for (int word = 0; word < 4; word++)
            seed_write(index, word, $urandom);
    endtask

    task automatic preload_case();
        for (int set = 0; set < preload_index.size(); set++) begin
            for (int word = 0; word < 4; word++)
                seed_write(preload_index[set], word, words[preload_at[set] + word]);
        end
    endtask

    task automatic preload_set_of(int s);
        for (int set = 0; set < preload_index.size(); set++)
            if (preload_index[set] == sectors[s].index)
                for (int word = 0; word < 4; word++)
                    seed_write(preload_index[set], word, words[preload_at[set] + word]);
    endtask

    task automatic check_saved(int s);
        for (int word = 0; word < 4; word++) begin
            seed_shadow[sectors[s].index][word] = words[sectors[s].saved + word];
            seed_known[sectors[s].index][word] = 1'b1;
            reg_check(seed_address(sectors[s].index, word), words[sectors[s].saved + word], '1,
                      $sformatf("saved set of sector %0d (index %02h) word %0d", s, sectors[s].index, word));
        end
    endtask

    // Track the save of a sector with no symbols
    function automatic void expect_empty_save(int index);
        for (int word = 0; word < 4; word++)
            seed_shadow[index][word] &= tap_mask(word);
    endfunction

    // Resets

    bit          quiet_inputs = 1'b0;
    bit          sector_live = 1'b0;
    int          last_end_cycle = -100000;
    int          channel_rise_cycle = 0;
    real         channel_rise_time = 0.0;
    real         port_rise_time = 0.0;
    real         channel_fall_time = 0.0;
    real         port_fall_time = 0.0;
    logic [31:0] status_expected = '0;

    task automatic channel_reset_begins();
        expected.delete();
        sector_live = 1'b0;
        status_expected = '0;
        last_end_cycle = -100000;
    endtask

    // Reset edges are kept 20 ps clear of both clocks so that the synchronizers
    // see them in a known cycle.
    function automatic bit near_clock_edge();
        real half;
        real phase;
        half = $rtoi(period_ns * 500.0) / 1000.0;
        phase = $realtime - $floor($realtime / half) * half;
        if (phase < 0.02 || half - phase < 0.02)
            return 1'b1;
        phase = $realtime - RegPhaseNs;
        phase = phase - $floor(phase / (RegPeriodNs / 2.0)) * (RegPeriodNs / 2.0);
        return phase < 0.02 || RegPeriodNs / 2.0 - phase < 0.02;
    endfunction

    task automatic pulse_resets(bit channel, bit port, real length_ns);
        while (near_clock_edge())
            #0.03;
        if (channel) begin
            rst_n = 1'b0;
            channel_fall_time = $realtime;
            channel_reset_begins();
        end
        if (port) begin
            reg_rst_n = 1'b0;
            port_fall_time = $realtime;
            port_reset_edge = reg_edge;
            if (request_pending)
                abandon_request = 1'b1;
        end
        #(length_ns);
        while (near_clock_edge())
            #0.03;
        if (channel) begin
            rst_n = 1'b1;
            outputs_quiet = 1'b1;
            channel_rise_cycle = cycle;
            channel_rise_time = $realtime;
        end
        if (port) begin
            reg_rst_n = 1'b1;
            port_rise_time = $realtime;
        end
    endtask

    // Wait out the two synchronizer edges of the channel reset
    task automatic wait_channel_ready();
        while (cycle < channel_rise_cycle + 2)
            @(negedge clk);
    endtask

    // Sample driver

    int start_cycle = 0;
    int window_sector = -1;
    int window_first = 0;
    int window_last = 0;
    int window_first_symbol = 0;
    int window_last_symbol = 0;
    real window_start_ns = 0.0;
    real window_end_ns = 0.0;

    task automatic tick();
        @(negedge clk);
        smp_valid = 1'b0;
        smp_sector_start = 1'b0;
        smp_sector_end = 1'b0;
        if (!quiet_inputs) begin
            smp_data0 = 7'($urandom);
            smp_data1 = 7'($urandom);
            smp_seed_index = 8'($urandom);
        end
    endtask

    // Strobes set in one cycle are dropped in the next even when no tick follows.
    int drive_mark = -1;

    function automatic void drive_start(logic [7:0] index);
        smp_sector_start = 1'b1;
        smp_seed_index = index;
        drive_mark = cycle;
    endfunction

    function automatic void drive_end();
        smp_sector_end = 1'b1;
        drive_mark = cycle;
    endfunction

    function automatic void drive_valid(logic [6:0] data0, logic [6:0] data1);
        smp_valid = 1'b1;
        smp_data0 = data0;
        smp_data1 = data1;
        drive_mark = cycle;
    endfunction

    always @(negedge clk) begin
        if (drive_mark != cycle) begin
            smp_valid = 1'b0;
            smp_sector_start = 1'b0;
            smp_sector_end = 1'b0;
        end
    end

    task automatic idle(int count);
        repeat (count)
            tick();
    endtask

    function automatic int idle_before(int pattern);
        int draw;
        if (pattern == PatternFull)
            return 0;
        if (pattern == PatternHalf)
            return 1;
        draw = random_range(0, 99);
        if (draw < 60)
            return 0;
        if (draw < 85)
            return random_range(1, 3);
        if (draw < 96)
            return random_range(4, 12);
        return random_range(20, 60);
    endfunction

    task automatic start_sector(int s, bit keep_gap = 1'b1);
        tick();
        while (keep_gap && cycle < last_end_cycle + GapCycles)
            tick();
        drive_start(8'(sectors[s].index));
        start_cycle = cycle;
        sector_live = 1'b1;
        outputs_quiet = 1'b0;
        $display("%s: sector %0d starts in cycle %0d, index %02h, CTRL %02h, %0d symbols", test_name, s,
                 cycle, sectors[s].index, sectors[s].ctrl, sectors[s].length);
    endtask

    task automatic present_sample(int s, int j, bit with_end);
        logic [31:0] sample;
        sample = words[sectors[s].samples + j];
        drive_valid(sample[6:0], sample[13:7]);
        if (with_end)
            drive_end();
        if (sector_live && j >= LatencySymbols)
            expect_decision(KindTimed, s, j - LatencySymbols, cycle + LatencyCycles);
        if (s == window_sector && j == window_first_symbol) begin
            window_first = cycle;
            window_start_ns = $realtime;
        end
        if (s == window_sector && j == window_last_symbol) begin
            window_last = cycle;
            window_end_ns = $realtime;
        end
    endtask

    // Leave the lead, counted from the start cycle, before the first sample
    task automatic lead_wait(int lead);
        while (cycle < start_cycle + lead - 1)
            tick();
    endtask

    task automatic drive_samples(int s, int first, int last, int pattern, bit end_with_last);
        for (int j = first; j < last; j++) begin
            idle(idle_before(pattern));
            tick();
            present_sample(s, j, end_with_last && j == sectors[s].length - 1);
        end
    endtask

    // Present the end strobe unless the last sample carried it
    task automatic end_sector(int s, bit already, int delay = 0);
        int first_late;
        if (!already) begin
            idle(delay);
            tick();
            drive_end();
        end
        last_end_cycle = cycle;
        first_late = sectors[s].length - LatencySymbols;
        if (first_late < 0)
            first_late = 0;
        for (int i = first_late; i < sectors[s].length; i++)
            expect_decision(KindLate, s, i, cycle + FlushCycles);
        expect_decision(KindEnd, s, 0, cycle + FlushCycles);
        sector_live = 1'b0;
    endtask

    task automatic wait_sector_ends(int count);
        int deadline;
        deadline = cycle + FlushCycles + 8;
        tick();
        while (sector_ends_seen < count && cycle < deadline)
            tick();
        if (sector_ends_seen < count)
            fail($sformatf("waited for %0d sector ends, saw %0d", count, sector_ends_seen));
    endtask

    // Case sequencing

    bit job_running = 1'b0;
    int job_previous;
    int job_next;

    task automatic write_ctrl_for(int s);
        logic [31:0] value;
        value = sectors[s].ctrl | ($urandom & ~CtrlMask);
        reg_write_word(AddrCtrl, value);
        reg_check(AddrCtrl, sectors[s].ctrl, '1, $sformatf("CTRL for sector %0d", s));
    endtask

    task automatic sector_job();
        logic [31:0] data;
        bit          open_before;

        if (job_previous >= 0)
            check_saved(job_previous);
        if (job_next >= 0)
            write_ctrl_for(job_next);

        // Expect IN_SECTOR only if the sector stayed open across the read
        open_before = sector_live;
        reg_read_word(AddrStatus, data);
        if ((data & StickyMask) != status_expected
                || (open_before && sector_live && (data[StatusBusy] || !data[StatusInSector])))
            fail($sformatf("STATUS in mid-sector is %08h, sticky bits expected %0h", data, status_expected));
        job_running = 1'b0;
    endtask

    task automatic launch_job(int previous, int next);
        while (job_running)
            tick();
        job_previous = previous;
        job_next = next;
        job_running = 1'b1;
        fork
            sector_job();
        join_none
    endtask

    task automatic wait_job();
        while (job_running)
            tick();
    endtask

    // Drive every sector of the loaded case at the minimum gap
    task automatic run_sectors(int first, int last, int pattern, int lead_junk_sector = -1,
                               int gap_probe_sector = -1, bit random_end = 1'b0);
        int  length;
        int  end_delay;
        bit  with_last;
        bit  same_index;
        int  pattern_now;

        for (int s = first; s <= last; s++) begin
            length = sectors[s].length;
            pattern_now = pattern;
            if (pattern == PatternRandom && s % 2 == 0 && !random_end)
                pattern_now = PatternFull;

            // Probe the gap with a start one cycle early
            if (s == gap_probe_sector) begin
                while (cycle < last_end_cycle + GapCycles - 2)
                    tick();
                tick();
                drive_start(8'(sectors[s].index ^ 'h5A));
                status_expected[StatusGap] = 1'b1;
                $display("%s: start in cycle %0d, %0d cycles after the sector end, must be ignored", test_name,
                         cycle, cycle - last_end_cycle);
            end

            // Start and update the registers behind it
            wait_job();
            start_sector(s);
            launch_job(s > first ? s - 1 : -1, s < last ? s + 1 : -1);

            // Fill the lead with junk samples
            if (s == lead_junk_sector) begin
                drive_valid(7'($urandom), 7'($urandom));
                for (int k = 1; k < LeadCycles; k++) begin
                    tick();
                    drive_valid(7'($urandom), 7'($urandom));
                end
                status_expected[StatusLead] = 1'b1;
                $display("%s: sector %0d has %0d junk samples in its lead", test_name, s, LeadCycles);
            end

            // The save must not overtake the read-back of the same set
            same_index = s > first && sectors[s - 1].index == sectors[s].index;
            with_last = !random_end || random_range(0, 1) == 1;
            end_delay = random_end ? random_range(0, 5) : 0;

            // End an empty sector inside its lead
            if (length == 0) begin
                if (same_index)
                    wait_job();
                end_sector(s, 1'b0, 0);
                $display("%s: sector %0d ends in cycle %0d", test_name, s, cycle);
                continue;
            end

            // Present the samples and the end
            lead_wait(LeadCycles);
            drive_samples(s, 0, length - 1, pattern_now, 1'b0);
            if (job_running && same_index) begin
                drive_samples(s, length - 1, length, pattern_now, 1'b0);
                wait_job();
                end_sector(s, 1'b0, 0);
            end else if (with_last) begin
                drive_samples(s, length - 1, length, pattern_now, 1'b1);
                end_sector(s, 1'b1);
            end else begin
                drive_samples(s, length - 1, length, pattern_now, 1'b0);
                end_sector(s, 1'b0, end_delay);
            end
            $display("%s: sector %0d ends in cycle %0d", test_name, s, cycle);
        end

        // Finish the last sector
        wait_sector_ends(sector_ends_seen + expected_ends_pending());
        wait_job();
        check_saved(last);
    endtask

    function automatic int expected_ends_pending();
        int count = 0;
        foreach (expected[i])
            if (expected[i].kind == KindEnd)
                count++;
        return count;
    endfunction

    task automatic finish_status_check(string what);
        reg_check(AddrStatus, status_expected, 32'h0000030F, what);
        if (status_expected != 0) begin
            reg_write_word(AddrStatus, status_expected);
            status_expected = '0;
            reg_check(AddrStatus, 32'd0, 32'h0000030F, {what, " after clearing"});
        end
    endtask

    task automatic finish_bench();
        $display("%s: %0d decisions, %0d sector ends, %0d register accesses, longest access %0d reg_clk cycles",
                 test_name, decisions_seen, sector_ends_seen, access_total, worst_access);
        if (expected.size() != 0)
            fail($sformatf("%0d expected decisions or sector ends never came", expected.size()));
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failures", test_name, failures);
        end
        $finish;
    endtask

    task automatic bring_up();
        real rise_ns;
        rise_ns = 3.0 * reset_ns;
        #(rise_ns);
        rst_n = 1'b1;
        outputs_quiet = 1'b1;
        channel_rise_cycle = cycle;
        #(RegPeriodNs * 0.61);
        reg_rst_n = 1'b1;
        wait_channel_ready();
        repeat (3)
            @(negedge reg_clk);
    endtask

    function automatic void print_window();
        int count = 0;
        real ratio;
        foreach (decision_cycle_log[i])
            if (decision_cycle_log[i] >= window_first && decision_cycle_log[i] < window_last)
                count++;
        ratio = (window_last > window_first) ? real'(count) / real'(window_last - window_first) : 0.0;
        $display("%s: %0d decisions in %0d cycles of the window", test_name, count, window_last - window_first);
        $display("FIGURE window_start_ns %0.3f", window_start_ns);
        $display("FIGURE window_end_ns %0.3f", window_end_ns);
        if (test_name == "workload")
            $display("FIGURE symbols_per_cycle %0.4f", ratio);
    endfunction

    task automatic set_window(int s);
        window_sector = s;
        window_first_symbol = 320;
        window_last_symbol = sectors[s].length - 64;
    endtask

    function automatic int longest_sector();
        int best = 0;
        foreach (sectors[s])
            if (sectors[s].length > sectors[best].length)
                best = s;
        return best;
    endfunction

    // Load runs

    task automatic run_load(int pattern);
        load_case("workload");
        quiet_inputs = (pattern != PatternRandom);
        scramble_enable = 1'b1;
        preload_case();
        write_ctrl_for(0);
        if (pattern != PatternRandom)
            set_window(longest_sector());
        run_sectors(0, sectors.size() - 1, pattern, -1, (pattern == PatternRandom) ? 2 : -1,
                    pattern == PatternRandom);
        if (pattern != PatternRandom)
            print_window();
        finish_status_check("STATUS after the sectors");
    endtask

    task automatic run_idle();
        logic [31:0] data;
        load_case("smoke");
        quiet_inputs = 1'b1;
        preload_case();
        write_ctrl_for(0);

        // Idle outside a sector
        tick();
        window_first = cycle;
        window_start_ns = $realtime;
        idle(4000);
        window_last = cycle;
        window_end_ns = $realtime;
        print_window();

        // Idle inside a sector
        start_sector(0);
        idle(1500);
        reg_check(AddrStatus, 32'd1 << StatusInSector, 32'h0000030F, "STATUS in an idle sector");
        drive_samples(0, 0, sectors[0].length, PatternFull, 1'b1);
        end_sector(0, 1'b1);
        wait_sector_ends(1);
        check_saved(0);
        if (decisions_seen != sectors[0].length)
            fail($sformatf("%0d decisions for %0d samples", decisions_seen, sectors[0].length));
        finish_status_check("STATUS after the idle run");
    endtask

    task automatic run_case(string name);
        load_case(name);
        model_check_case();
        scramble_enable = 1'b1;
        preload_case();
        write_ctrl_for(0);
        if (name == "sector_ends") begin
            add_block_repeat('hE8);
            add_plain_sector('hE9, 300);
            add_plain_sector('hEA, 2 * BlockSymbols);
            add_carry_sectors('h40);
            add_tie_sectors('h60);
        end
        if (name == "lead")
            run_sectors(0, sectors.size() - 1, PatternFull, 3);
        else
            run_sectors(0, sectors.size() - 1, PatternRandom);
        finish_status_check("STATUS after the sectors");
    endtask

    // Blocks that a sector fills, each sector starting on a block boundary
    function automatic int block_count(int first, int last);
        int count = 0;
        for (int s = first; s <= last; s++)
            count += (sectors[s].length + BlockSymbols - 1) / BlockSymbols;
        return count;
    endfunction

    // Repeat the first sector of whole blocks at the end of the case, on a copy of the set that
    // it loaded, so that its last block lands in another bank
    task automatic add_block_repeat(int index);
        int      source;
        int      seed_at;
        sector_t sector;

        source = -1;
        foreach (sectors[s])
            if (source < 0 && sectors[s].length > 0 && sectors[s].length % BlockSymbols == 0)
                source = s;
        if (source < 0)
            return;

        // Find the set that the sector loads
        seed_at = -1;
        for (int s = 0; s < source; s++)
            if (sectors[s].index == sectors[source].index)
                seed_at = sectors[s].saved;
        for (int set = 0; set < preload_index.size() && seed_at < 0; set++)
            if (preload_index[set] == sectors[source].index)
                seed_at = preload_at[set];
        for (int word = 0; word < 4; word++)
            seed_write(index, word, words[seed_at + word]);

        sector = sectors[source];
        sector.index = index;
        sectors.push_back(sector);
        $display("%s: sector %0d repeats sector %0d at index %02h, its last block in bank %0d", test_name,
                 sectors.size() - 1, source, index, (block_count(0, sectors.size() - 1) - 1) % 4);
    endtask

    // Start a sector of the bench's own at the end of the case words
    function automatic int new_sector(int index, logic [31:0] ctrl, int length);
        sector_t sector;
        sector.index = index;
        sector.ctrl = ctrl;
        sector.length = length;
        sector.samples = case_end;
        sector.decisions = sector.samples + length;
        sector.saved = sector.decisions + length;
        case_end = sector.saved + 4;
        sectors.push_back(sector);
        return sectors.size() - 1;
    endfunction

    // Write a seed set with junk above the taps, and pack its words
    task automatic write_seed(int index, int set [2][6], output logic [31:0] seed [4]);
        logic [63:0] bank;
        for (int reader = 0; reader < 2; reader++) begin
            bank = {$urandom, $urandom};
            for (int tap = 0; tap < taps; tap++)
                bank[10 * tap +: 10] = 10'(set[reader][tap]);
            seed[2 * reader] = bank[31:0];
            seed[2 * reader + 1] = bank[63:32];
        end
        for (int word = 0; word < 4; word++)
            seed_write(index, word, seed[word]);
    endtask

    // Present the symbols x(-2) onwards on a channel equal to the set, with the given errors
    // at symbol 0 and none after it
    function automatic void noiseless_samples(int s, int set [2][6], int symbol [$], int error [2]);
        int b;
        int sum;
        int sample [2];
        for (int n = 0; n < sectors[s].length; n++) begin
            b = 16 * symbol[n + 2] + 4 * symbol[n + 1] + symbol[n];
            for (int reader = 0; reader < 2; reader++) begin
                sum = 0;
                for (int tap = 0; tap < taps; tap++)
                    sum += set[reader][tap] * tap_sign(b, reader, tap);
                sample[reader] = clamp(((sum + 15) >>> 4) + (n == 0 ? error[reader] : 0), -64, 63);
            end
            words[sectors[s].samples + n] = {18'd0, 7'(sample[1]), 7'(sample[0])};
        end
    endfunction

    function automatic bit sent_symbols_decided(int s, int symbol [$]);
        for (int n = 0; n < sectors[s].length; n++)
            if (model_symbols[n] != 2'(symbol[n + 2]))
                return 1'b0;
        return 1'b1;
    endfunction

    // Add a three-symbol sector for every state, LMS on at step shift 0. The sent path passes
    // the state at symbol 1, and the update of its survivor at symbol 2 is the only one with a
    // nonzero error, one LSB on each reader. The seed parks every tap one step short of a carry
    // out of bit 4, so that the step carries into the upper bits. One tap per reader takes a
    // value next to a limit, and over the 16 sectors each reader gets every value of both lists.
    task automatic add_carry_sectors(int first_index);
        int          high [2][8];
        int          middle [2][6];
        int          low [2][4];
        int          s;
        int          set [2][6];
        int          symbol [$];
        int          error [2];
        int          b;
        int          high_tap;
        int          direction;
        int          step;
        logic [31:0] seed [4];

        // Values for a rising step, then for a falling one
        high = '{'{511, 479, 383, 255, -449, -481, -257, 447}, '{-480, -448, -384, -512, -256, 448, 480, 256}};
        middle = '{'{63, 95, 127, -65, -97, -129}, '{64, 96, 128, -64, -96, -128}};
        low = '{'{-1, 31, -33, 63}, '{0, 32, -32, 64}};

        for (int state = 0; state < 16; state++) begin
            s = new_sector(first_index + state, 32'h00000001, 3);

            // Pass the state at symbol 1
            symbol = '{random_range(0, 3), random_range(0, 3), state % 4, state / 4, random_range(0, 3)};
            b = 16 * symbol[2] + 4 * symbol[1] + symbol[0];

            // Pick the error sign that moves the tap near the limit as chosen, then park the
            // other taps against the way that the same error moves them
            high_tap = state % 3;
            for (int reader = 0; reader < 2; reader++) begin
                direction = (state + reader) % 2;
                error[reader] = (direction == 0 ? 1 : -1) * tap_sign(b, reader, high_tap);
                for (int tap = 0; tap < taps; tap++) begin
                    step = tap_sign(b, reader, tap) * error[reader];
                    direction = step > 0 ? 0 : 1;
                    if (tap == high_tap)
                        set[reader][tap] = high[direction][(state / 2) % 8];
                    else if (tap < 3)
                        set[reader][tap] = middle[direction][(state + tap + 3 * reader) % 6];
                    else
                        set[reader][tap] = low[direction][(state + tap + reader) % 4];
                end
            end

            write_seed(sectors[s].index, set, seed);
            noiseless_samples(s, set, symbol, error);
            model_expect(s, seed);
            if (!sent_symbols_decided(s, symbol))
                $display("%s: carry sector %0d does not decide the symbols sent", test_name, s);
        end
        $display("%s: added %0d sectors that carry every state's taps near the limits", test_name, 16);
    endtask

    // Add a three-symbol sector for every final state and track, LMS off, on a noiseless channel
    // in which that track's lag-0 main tap is 1 LSB and no intertrack tap sees it at lag 0. The
    // state that differs from the sent one in that track's last bit then ends one above the sent
    // state, and every other state ends far above.
    task automatic add_tie_sectors(int first_index);
        int          s;
        int          set [2][6];
        int          symbol [$];
        int          error [2];
        logic [31:0] seed [4];

        error = '{0, 0};
        for (int final_state = 0; final_state < 16; final_state++) begin
            for (int track = 0; track < 2; track++) begin
                s = new_sector(first_index + 2 * final_state + track, 32'($urandom) & 32'h00000070, 3);
                for (int reader = 0; reader < 2; reader++) begin
                    set[reader][0] = (reader == track) ? 1 : 48;
                    set[reader][1] = -48;
                    set[reader][2] = 32;
                    for (int tap = 3; tap < taps; tap++)
                        set[reader][tap] = (tap == 3 && reader != track) ? 0 : 16;
                end
                symbol = '{random_range(0, 3), random_range(0, 3), random_range(0, 3), final_state % 4,
                           final_state / 4};
                write_seed(sectors[s].index, set, seed);
                noiseless_samples(s, set, symbol, error);
                model_expect(s, seed);
                if (model_best != final_state || model_metric[final_state ^ (4 << track)] != model_metric[final_state] + 1)
                    $display("%s: tie sector %0d ends in state %0d", test_name, s, model_best);
            end
        end
        $display("%s: added %0d sectors that end one LSB ahead of another state", test_name, 32);
    endtask

    // Add a sector with LMS off on a noiseless channel of one lag-0 tap per reader, at 30 samples.
    // The tap lies in the top 32 LSBs below saturation, where it must stay put, so every set keeps
    // the seed taps and the decisions are the symbols sent.
    task automatic add_plain_sector(int index, int length);
        localparam logic [9:0] Tap = 10'd480;
        localparam logic [6:0] Level = 7'd30;
        localparam int         Opening = 17;
        localparam logic [1:0] Tour [Opening] = '{0, 0, 1, 1, 0, 2, 1, 2, 0, 3, 1, 3, 2, 2, 3, 3, 0};
        sector_t     sector;
        logic [31:0] seed [4];
        logic [1:0]  symbol;
        logic [6:0]  sample [2];

        sector.index = index;
        sector.ctrl = 32'h00000020;
        sector.length = length;
        sector.samples = case_end;
        sector.decisions = sector.samples + length;
        sector.saved = sector.decisions + length;
        case_end = sector.saved + 4;

        // Seed the lag-0 main tap of each reader, with junk above the taps
        for (int word = 0; word < 4; word++) begin
            seed[word] = $urandom & ~tap_mask(word);
            if (word % 2 == 0)
                seed[word] |= 32'(Tap);
            seed_write(index, word, seed[word]);
            words[sector.saved + word] = seed[word] & tap_mask(word);
        end

        // Pass every state first, then send random symbols
        for (int i = 0; i < length; i++) begin
            symbol = (i < Opening) ? Tour[i] : 2'($urandom);
            for (int reader = 0; reader < 2; reader++)
                sample[reader] = symbol[reader] ? Level : -Level;
            words[sector.samples + i] = {18'd0, sample[1], sample[0]};
            words[sector.decisions + i] = {30'd0, symbol};
        end
        sectors.push_back(sector);
    endtask

    // Register run

    bit strobe_end = 1'b0;
    bit strobe_start = 1'b0;

    // Hold a status event for many cycles so that a clear meets a set.
    task automatic strobe_events(int cycles);
        repeat (cycles) begin
            tick();
            if (strobe_end)
                drive_end();
            if (strobe_start)
                drive_start(8'($urandom));
        end
        tick();
    endtask

    task automatic run_registers();
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] old_word;
        int          sets [$];
        int          ends;

        load_case("smoke");
        scramble_enable = 1'b1;
        ack_limit = AccessCycles;

        // Reset values
        reg_check(AddrId, IdBase | 32'(taps), '1, "ID");
        reg_check(AddrCtrl, CtrlReset, '1, "CTRL after reset");
        reg_check(AddrStatus, 32'd0, '1, "STATUS after reset");

        // CTRL fields
        $display("%s: CTRL and unmapped addresses", test_name);
        repeat (8) begin
            value = $urandom;
            reg_write_word(AddrCtrl, value);
            reg_check(AddrCtrl, value & CtrlMask, '1, "CTRL read-back");
        end
        reg_write_word(AddrCtrl, '1);
        reg_check(AddrCtrl, CtrlMask, '1, "CTRL all ones");
        reg_write_word(AddrCtrl, '0);
        reg_check(AddrCtrl, 32'd0, '1, "CTRL all zeros");

        // Unmapped and read-only addresses
        unmapped_checks();
        reg_write_word(AddrId, $urandom);
        reg_check(AddrId, case_id, '1, "ID after a write");
        reg_check(AddrCtrl, 32'd0, '1, "CTRL after unmapped writes");
        reg_check(AddrStatus, 32'd0, '1, "STATUS after unmapped writes");

        // Back-to-back requests
        $display("%s: back-to-back requests", test_name);
        reg_write_word(AddrCtrl, 32'h00000051, 1'b1);
        reg_check(AddrCtrl, 32'h00000051, '1, "CTRL back-to-back", 1'b1);
        reg_check(AddrId, case_id, '1, "ID back-to-back", 1'b1);
        seed_write('h3C, 2, 32'h13579BDF, 1'b1);
        reg_check(seed_address('h3C, 2), 32'h13579BDF, '1, "seed back-to-back", 1'b1);
        reg_check(AddrStatus, 32'd0, '1, "STATUS back-to-back");

        // Seed words at every address bit
        $display("%s: seed words", test_name);
        sets = '{'h00, 'h01, 'h02, 'h04, 'h08, 'h10, 'h20, 'h40, 'h80, 'hFF, 'h55, 'hAA};
        repeat (4)
            sets.push_back(random_range(0, 255));
        foreach (sets[i])
            seed_fill_random(sets[i]);
        foreach (sets[i])
            seed_check(sets[i], "seed word read-back");

        // Sector end outside a sector
        $display("%s: STATUS events", test_name);
        preload_case();
        tick();
        drive_end();
        idle(4);
        reg_check(AddrStatus, 32'd1 << StatusEnd, '1, "STATUS after an end outside a sector");
        reg_write_word(AddrStatus, 32'h0000030B);
        reg_check(AddrStatus, 32'd1 << StatusEnd, '1, "END after clearing other bits");
        reg_write_word(AddrStatus, 32'd0);
        reg_check(AddrStatus, 32'd1 << StatusEnd, '1, "END after writing zero");

        // Clear END while it is set every cycle
        strobe_end = 1'b1;
        fork
            strobe_events(300);
            begin
                reg_write_word(AddrStatus, 32'd1 << StatusEnd);
                reg_write_word(AddrStatus, 32'd1 << StatusEnd);
                reg_check(AddrStatus, 32'd1 << StatusEnd, 32'h0000030F, "END set in the cycle of its clear");
            end
        join
        strobe_end = 1'b0;
        idle(4);
        reg_write_word(AddrStatus, 32'd1 << StatusEnd);
        reg_check(AddrStatus, 32'd0, '1, "STATUS after clearing END");
        reg_check(seed_address(0, 0), seed_shadow[0][0], '1, "seed set 0 after ends outside a sector");

        // Write the seed just before the start: the load must see it
        $display("%s: seed writes against a load", test_name);
        write_ctrl_for(0);
        for (int word = 0; word < 4; word++)
            seed_write(0, word, ~words[preload_at[0] + word]);
        for (int word = 0; word < 4; word++)
            seed_write(0, word, words[preload_at[0] + word]);
        start_sector(0, 1'b0);

        // Write garbage right after the start: the load must not see it
        fork
            seed_write(0, 2, 32'hDEADBEEF);
            lead_wait(LeadCycles);
        join
        reg_check(AddrStatus, 32'd1 << StatusInSector, 32'h0000030F, "STATUS in a sector");

        // Start inside a sector, with a sample in the same cycle
        drive_samples(0, 0, 100, PatternFull, 1'b0);
        drive_start(8'h3C);
        status_expected[StatusStart] = 1'b1;
        strobe_start = 1'b1;
        fork
            begin
                for (int j = 100; j < sectors[0].length - 1; j++) begin
                    tick();
                    present_sample(0, j, 1'b0);
                    if (j < 250)
                        drive_start(8'($urandom));
                end
            end
            begin
                reg_write_word(AddrStatus, 32'd1 << StatusStart);
                reg_check(AddrStatus, (32'd1 << StatusStart) | (32'd1 << StatusInSector), 32'h0000030F,
                          "START set in the cycle of its clear");
            end
        join
        strobe_start = 1'b0;

        // End the sector, then start inside the gap while the save runs
        tick();
        present_sample(0, sectors[0].length - 1, 1'b1);
        end_sector(0, 1'b1);
        ends = sector_ends_seen;
        old_word = seed_shadow[0][0];
        $display("%s: starts inside the gap, reads against the save", test_name);
        fork
            begin
                while (cycle < last_end_cycle + 40)
                    tick();
                drive_start(8'h3C);
                status_expected[StatusGap] = 1'b1;
                while (cycle < last_end_cycle + 60)
                    tick();
                strobe_start = 1'b1;
                strobe_events(last_end_cycle + GapCycles - 60 - cycle);
                strobe_start = 1'b0;
                wait_sector_ends(ends + 1);
            end
            begin
                reg_read_word(AddrStatus, data);
                if (data[StatusInSector] || !data[StatusBusy])
                    fail($sformatf("STATUS %08h just after the sector end, expected BUSY and not IN_SECTOR", data));
                while (cycle < last_end_cycle + 70)
                    @(negedge clk);
                reg_write_word(AddrStatus, 32'd1 << StatusGap);
                reg_write_word(AddrStatus, 32'd1 << StatusGap);
                reg_check(AddrStatus, (32'd1 << StatusGap) | (32'd1 << StatusStart), 32'h0000010F,
                          "GAP set in the cycle of its clear");
                while (sector_ends_seen == ends) begin
                    reg_read_word(seed_address(0, 0), data);
                    if (sector_ends_seen == ends && data != old_word && data != words[sectors[0].saved])
                        fail($sformatf("seed word read during the save is %08h, neither %08h nor %08h", data,
                                       old_word, words[sectors[0].saved]));

                    // A read acknowledged before dec_sector_end was taken while the sequence ran
                    reg_read_word(AddrStatus, data);
                    if (sector_ends_seen == ends && (data[StatusInSector] || !data[StatusBusy]))
                        fail($sformatf("STATUS %08h before dec_sector_end, expected BUSY and not IN_SECTOR", data));
                end
            end
        join
        check_saved(0);
        idle(4);
        reg_check(AddrStatus, status_expected, '1, "STATUS after dec_sector_end");
        reg_write_word(AddrStatus, (32'd1 << StatusGap) | (32'd1 << StatusStart));
        status_expected = '0;
        reg_check(AddrStatus, 32'd0, '1, "STATUS after clearing GAP and START");

        // Second sector: a junk sample in the lead and writes against the save
        $display("%s: seed writes against a save", test_name);
        preload_set_of(0);
        write_ctrl_for(0);
        start_sector(0);
        idle(2);
        drive_valid(7'($urandom), 7'($urandom));
        status_expected[StatusLead] = 1'b1;
        lead_wait(LeadCycles);
        drive_samples(0, 0, sectors[0].length, PatternFull, 1'b1);
        end_sector(0, 1'b1);
        ends = sector_ends_seen;
        value = $urandom;
        fork
            wait_sector_ends(ends + 1);
            begin
                idle(random_range(0, 6));
                seed_write(0, 1, value);
                seed_write('h3C, 1, ~value);
            end
        join
        reg_read_word(seed_address(0, 1), data);
        if (data != value && data != words[sectors[0].saved + 1])
            fail($sformatf("seed word written against the save is %08h, neither %08h nor %08h", data, value,
                           words[sectors[0].saved + 1]));
        for (int word = 0; word < 4; word++)
            if (word != 1)
                reg_check(seed_address(0, word), words[sectors[0].saved + word], '1,
                          $sformatf("saved word %0d beside a register write", word));
        seed_check('h3C, "seed set written during a save");

        // Read-only STATUS bits
        reg_write_word(AddrStatus, 32'hFFFFFFF0);
        finish_status_check("STATUS at the end");
    endtask

    task automatic unmapped_checks();
        logic [10:0] addresses [$];
        addresses = '{11'h003, 11'h004, 11'h007, 11'h008, 11'h010, 11'h020, 11'h040, 11'h080, 11'h0FF,
                      11'h100, 11'h200, 11'h201, 11'h202, 11'h3FF, 11'h3FC};
        foreach (addresses[i]) begin
            reg_write_word(addresses[i], $urandom);
            reg_check(addresses[i], 32'd0, '1, $sformatf("unmapped address %03h", addresses[i]));
        end
    endtask

    // Channel reset run

    // Skip a wait whose time has passed, because a negative delay stops the simulator
    task automatic wait_until(real time_ns);
        if (time_ns > $realtime)
            #(time_ns - $realtime);
    endtask

    task automatic reset_at(bit channel, bit port, real delay_ns);
        #(delay_ns);
        pulse_resets(channel, port, reset_ns);
    endtask

    task automatic run_reset_channel();
        logic [31:0] data;
        logic [31:0] value;
        int          duration;
        real         accept_time;
        real         ack_time;
        real         shortest_ns;

        load_case("lead");
        ack_limit = 1000;
        preload_case();
        seed_fill_random(0);
        seed_fill_random('hE1);

        // Reset in mid-traffic, samples running on
        $display("%s: rst_n in mid-sector", test_name);
        start_sector(0);
        lead_wait(LeadCycles);
        drive_samples(0, 0, 150, PatternFull, 1'b0);
        fork
            reg_write_word(AddrCtrl, 32'h00000051);
            drive_samples(0, 150, 170, PatternFull, 1'b0);
        join
        fork
            reset_at(1'b1, 1'b0, random_range(0, 1000) / 1000.0 * period_ns);
            reg_check(AddrId, case_id, '1, "ID read across rst_n");
            drive_samples(0, 170, 250, PatternFull, 1'b0);
        join

        // End the dead sector: nothing may be saved
        tick();
        drive_end();
        status_expected[StatusEnd] = 1'b1;
        idle(20);
        reg_check(AddrCtrl, CtrlReset, '1, "CTRL after rst_n");
        finish_status_check("STATUS after rst_n and a sector end");
        seed_check(sectors[0].index, "seed set of the reset sector");
        seed_check(0, "seed set 0 after the reset sector");

        // Start at once after a reset, with an access in its first cycle
        $display("%s: sector start at once after rst_n", test_name);
        fork
            pulse_resets(1'b1, 1'b0, reset_ns);
            begin
                @(posedge rst_n);
                reg_check(seed_address(0, 3), seed_shadow[0][3], '1, "access in the first cycle after rst_n");
            end
            begin
                @(posedge rst_n);
                wait_channel_ready();
                start_sector(0, 1'b0);
                lead_wait(LeadCycles);
                drive_samples(0, 0, sectors[0].length, PatternFull, 1'b1);
                end_sector(0, 1'b1);
                wait_sector_ends(sector_ends_seen + 1);
            end
        join
        check_saved(0);

        // Reset in a valid gap
        $display("%s: rst_n in a valid gap", test_name);
        start_sector(1);
        lead_wait(LeadCycles);
        drive_samples(1, 0, 120, PatternRandom, 1'b0);
        idle(10);
        pulse_resets(1'b1, 1'b0, reset_ns);
        idle(30);
        drive_samples(1, 120, 200, PatternRandom, 1'b0);
        tick();
        drive_end();
        status_expected[StatusEnd] = 1'b1;
        idle(FlushCycles);
        finish_status_check("STATUS after a reset in a gap and a sector end");
        seed_check(sectors[1].index, "seed set of the sector reset in a gap");
        seed_check(0, "seed set 0 after the sector reset in a gap");

        // Clean sector after it
        start_sector(1);
        lead_wait(LeadCycles);
        drive_samples(1, 0, sectors[1].length, PatternFull, 1'b1);
        end_sector(1, 1'b1);
        wait_sector_ends(sector_ends_seen + 1);
        check_saved(1);

        // Start at the minimum lead after rst_n in a valid gap
        $display("%s: rst_n in a valid gap, then a start at the minimum lead", test_name);
        start_sector(3);
        lead_wait(LeadCycles);
        drive_samples(3, 0, 130, PatternRandom, 1'b0);
        idle(random_range(3, 12));
        pulse_resets(1'b1, 1'b0, reset_ns);
        sector_after_reset(4);
        seed_check(sectors[3].index, "seed set of the sector reset in a gap");

        // Cut a flush in its last cycles
        // The first run of the sector gives its delay to dec_sector_end. In the second the
        // synchronized reset acts two to six cycles before that delay.
        $display("%s: rst_n in the last cycles of a flush", test_name);
        for (int trial = 0; trial < 2; trial++) begin
            preload_set_of(5);
            preload_set_of(4);
            start_sector(5);
            lead_wait(LeadCycles);
            drive_samples(5, 0, sectors[5].length, PatternFull, 1'b1);
            end_sector(5, 1'b1);
            if (trial == 0) begin
                wait_sector_ends(sector_ends_seen + 1);
                check_saved(5);
            end else begin
                while (cycle < last_end_cycle + end_delay_of[sectors[5].length] - random_range(5, 9))
                    tick();
                $display("%s: rst_n falls %0d cycles after the sector end, dec_sector_end due after %0d", test_name,
                         cycle - last_end_cycle, end_delay_of[sectors[5].length]);
                pulse_resets(1'b1, 1'b0, reset_ns);
                sector_after_reset(4);
                check_saved(5);
            end
        end

        // Measure a seed read
        $display("%s: rst_n in each clk cycle of a read and a write", test_name);
        fork
            reg_check(seed_address(0, 1), seed_shadow[0][1], '1, "plain seed read");
            begin
                @(request_raised);
                @(posedge reg_clk);
                accept_time = $realtime;
            end
        join
        duration = int'((last_ack_time - accept_time) / period_ns) + 3;
        $display("%s: a seed read takes about %0d clk cycles", test_name, duration);

        // Sweep the reset across a read and a write
        // Scramble the port inputs after acceptance, so that an access taken again after the
        // reset does the wrong thing.
        scramble_enable = 1'b1;
        for (int write = 0; write < 2; write++) begin
            for (int offset = 0; offset <= duration; offset++) begin
                int word;
                int acks_before;
                word = offset % 4;
                value = $urandom;
                acks_before = ack_total;
                fork
                    begin
                        if (write == 1)
                            seed_write('hE1, word, value);
                        else
                            reg_check(seed_address(0, word), seed_shadow[0][word], '1,
                                      $sformatf("seed read with rst_n %0d cycles in", offset));
                    end
                    begin
                        @(request_raised);
                        @(posedge reg_clk);
                        repeat (offset)
                            @(posedge clk);
                        reset_at(1'b1, 1'b0, random_range(50, 950) / 1000.0 * period_ns);
                    end
                join
                if (!last_acked)
                    fail($sformatf("%s with rst_n %0d cycles in was not acknowledged", write == 1 ? "write" : "read",
                                   offset));
                idle(60);
                if (ack_total != acks_before + 1)
                    fail($sformatf("%0d acknowledges for one access", ack_total - acks_before));
            end
        end
        seed_check('hE1, "seed words written across rst_n");
        seed_check(0, "seed set 0 after the sweep");

        // A write accepted as rst_n falls waits for the hold after the reset
        // The channel leaves reset at the second clk edge after rst_n rises and then serves
        // nothing for 16 cycles, and the acknowledge toggle needs two reg_clk edges to cross back.
        $display("%s: CTRL writes accepted as rst_n falls", test_name);
        shortest_ns = 1000.0;
        for (int trial = 0; trial < 4; trial++) begin
            real earliest_ns;
            value = $urandom;
            fork
                reg_write_word(AddrCtrl, value);
                begin
                    @(request_raised);
                    #(RegPeriodNs / 2.0 - random_range(30, 200) / 100.0);
                    pulse_resets(1'b1, 1'b0, reset_ns);
                end
            join
            earliest_ns = (ResumeCycles + 1) * period_ns + 2.0 * RegPeriodNs;
            if (!last_acked)
                fail("CTRL write accepted as rst_n fell was not acknowledged");
            else if (ack_rise_time - channel_rise_time < earliest_ns)
                fail($sformatf("reg_ack %0.2f ns after rst_n rose for a write held through it, expected %0.2f ns or more",
                               ack_rise_time - channel_rise_time, earliest_ns));
            if (last_acked && ack_rise_time - channel_rise_time < shortest_ns)
                shortest_ns = ack_rise_time - channel_rise_time;
            reg_check(AddrCtrl, value & CtrlMask, '1, "CTRL written as rst_n fell");
        end
        $display("%s: reg_ack at least %0.2f ns after rst_n rose", test_name, shortest_ns);
        scramble_enable = 1'b0;

        // A request made during the reset lands after it
        $display("%s: request during rst_n", test_name);
        fork
            pulse_resets(1'b1, 1'b0, reset_ns);
            begin
                #(RegPeriodNs);
                reg_write_word(AddrCtrl, 32'h00000031);
                ack_time = last_ack_time;
                if (ack_time < channel_rise_time)
                    fail("reg_ack for a request made during rst_n came before rst_n rose");
            end
        join
        reg_check(AddrCtrl, 32'h00000031, '1, "CTRL written during rst_n");
        for (int trial = 0; trial < 2; trial++)
            request_through_reset(1'b1, 'hE1, trial, $urandom);
        reg_write_word(AddrCtrl, sectors[2].ctrl);

        // Final clean sector
        start_sector(2);
        lead_wait(LeadCycles);
        drive_samples(2, 0, sectors[2].length, PatternRandom, 1'b1);
        end_sector(2, 1'b1);
        wait_sector_ends(sector_ends_seen + 1);
        check_saved(2);
        finish_status_check("STATUS at the end");
    endtask

    // Start a sector as soon as the channel is out of reset, at the minimum lead
    task automatic sector_after_reset(int s);
        wait_channel_ready();
        start_sector(s, 1'b0);
        lead_wait(LeadCycles);
        drive_samples(s, 0, sectors[s].length, PatternRandom, 1'b1);
        end_sector(s, 1'b1);
        wait_sector_ends(sector_ends_seen + 1);
        check_saved(s);
    endtask

    // Port reset run

    task automatic run_reset_port();
        logic [31:0] value;
        logic [31:0] data;
        int          word;
        int          ends;

        load_case("smoke");
        ack_limit = 1000;
        preload_case();
        seed_fill_random('hD2);
        seed_fill_random('hD3);
        seed_fill_random('hB0);

        // Sweep reg_rst_n across a write and a read
        $display("%s: reg_rst_n in each reg_clk cycle of a transfer", test_name);
        for (int offset = -1; offset <= AccessCycles + 2; offset++) begin
            bit old_write;
            old_write = (offset % 3 != 2);
            word = (offset + 4) % 4;
            value = $urandom;

            // A reset that falls just before the accepting edge still lets the request in
            @(negedge reg_clk);
            fork
                begin
                    if (old_write)
                        reg_write_word(seed_address('hD2, word), value);
                    else
                        reg_read_word(seed_address(0, word), data);
                end
                begin
                    if (offset >= 0) begin
                        @(request_raised);
                        @(posedge reg_clk);
                        #(offset * RegPeriodNs);
                    end
                    #(random_range(10, 490) / 100.0);
                    pulse_resets(1'b0, 1'b1, reset_ns);
                end
            join
            if (old_write)
                seed_shadow['hD2][word] = value;

            // The next access follows in the first cycle after the reset
            if (offset % 2 != 1) begin
                reg_check(seed_address('hD2, word), seed_shadow['hD2][word], '1,
                          $sformatf("first access after reg_rst_n %0d cycles in", offset));
            end else begin
                reg_check(AddrId, case_id, '1, $sformatf("ID read after reg_rst_n %0d cycles in", offset));
                reg_check(seed_address('hD2, word), seed_shadow['hD2][word], '1,
                          $sformatf("seed word after reg_rst_n %0d cycles in", offset));
            end
            if (!old_write) begin
                value = $urandom;
                seed_write('hD2, word, value);
                reg_check(seed_address('hD2, word), value, '1, "write after an abandoned read");
            end
        end
        seed_check('hD2, "seed set after the sweep");

        // Requests offered during the port reset
        $display("%s: requests held through reg_rst_n", test_name);
        for (int trial = 0; trial < 3; trial++)
            request_through_reset(1'b0, 'hD2, trial, $urandom);

        // Seed writes pending behind loads and saves of another set
        $display("%s: reg_rst_n on seed writes behind a load or a save", test_name);
        sectors[0].index = 'hB0;
        sectors[0].length = 0;
        for (int trial = 0; trial < 8; trial++) begin
            bit behind_save;
            behind_save = (trial % 2) == 1;
            word = trial % 4;
            value = $urandom;
            ends = sector_ends_seen;
            if (!behind_save) begin
                fork
                    start_sector(0);
                    begin
                        while (cycle < last_end_cycle + GapCycles - random_range(0, 8))
                            @(negedge clk);
                        write_under_port_reset('hD3, word, value);
                    end
                join
                end_sector(0, 1'b0, random_range(0, 12));
            end else begin
                start_sector(0);
                idle(random_range(0, 12));
                fork
                    end_sector(0, 1'b0, 0);
                    begin
                        repeat (random_range(0, 12))
                            @(negedge clk);
                        write_under_port_reset('hD3, word, value);
                    end
                join
            end
            wait_sector_ends(ends + 1);
            seed_check('hD3, $sformatf("seed set written behind a %s", behind_save ? "save" : "load"));
            expect_empty_save('hB0);
            seed_check('hB0, "seed set of the empty sector");
        end

        // Sweep the load and the reset around the accepting edge
        $display("%s: reg_rst_n on the accepting edge of a write behind a load", test_name);
        for (int trial = 0; trial < BehindLoadTrials; trial++) begin
            real lead_ns;
            int  start_offset;
            lead_ns = 5.3 + 0.5 * (trial % 9) + random_range(0, 20) / 100.0;
            start_offset = BehindLoadFirst + trial % 11;
            word = trial % 4;
            ends = sector_ends_seen;
            write_behind_load_under_reset('hD3, word, $urandom, lead_ns, start_offset);
            wait_sector_ends(ends + 1);
            seed_check('hD3, $sformatf("seed set after a reset %0.2f ns before acceptance, start at %0d",
                                       lead_ns, start_offset));
            expect_empty_save('hB0);
            seed_check('hB0, "seed set of the empty sector");
        end

        // Sweep a port reset over the first cycles after a channel reset that held a write
        $display("%s: reg_rst_n after rst_n across a held write", test_name);
        for (int trial = 0; trial < AfterChannelTrials; trial++)
            write_across_resets('hD3, trial % 4, $urandom, 0.025 * trial + random_range(0, 24) / 1000.0);
        seed_check('hD3, "seed set after the writes across both resets");
        finish_status_check("STATUS at the end");
    endtask

    // A channel reset holds an accepted write, and a port reset follows the channel reset by
    // delay_ns. Close to the channel reset the pair may act as both resets, so the write is
    // either abandoned or done once. Either way reg_ack must not come after the port reset,
    // and the first read after it must find the final value of the word.
    task automatic write_across_resets(int index, int word, logic [31:0] value, real delay_ns);
        logic [31:0] old_value;
        logic [31:0] data;
        bit          acked;

        old_value = seed_shadow[index][word];
        fork
            begin
                reg_write_word(seed_address(index, word), value);
                acked = last_acked;
            end
            begin
                @(request_raised);
                @(posedge reg_clk);
                #(random_range(10, 90) / 100.0);
                pulse_resets(1'b1, 1'b0, reset_ns);
                #(delay_ns);
                pulse_resets(1'b0, 1'b1, reset_ns);
            end
        join
        reg_read_word(seed_address(index, word), data);
        if (!last_acked || (data != value && (acked || data != old_value)))
            fail($sformatf("seed word after a port reset %0.2f ns after rst_n is %08h, written %08h, old %08h%s",
                           delay_ns, data, value, old_value, acked ? ", write acknowledged" : ""));
        seed_shadow[index][word] = data;

        // Catch a write that lands after the first read
        reg_check(seed_address(index, word), data, '1,
                  $sformatf("seed word read again after a port reset %0.2f ns after rst_n", delay_ns));
    endtask

    // Accept a seed write at an edge that a port reset has already started toward, while a
    // sector start holds the write back on the channel side. The access must finish there and
    // land once, its acknowledge must be dropped, and a read made in the first cycle after the
    // reset must wait for it.
    task automatic write_behind_load_under_reset(int index, int word, logic [31:0] value, real lead_ns,
                                                 int start_offset);
        real         accept_ns;
        logic [31:0] data;

        // Leave the gap, then align to reg_clk
        while (cycle < last_end_cycle + GapCycles)
            tick();
        while (port_busy)
            @(negedge reg_clk);
        @(negedge reg_clk);
        accept_ns = $realtime + 2.5 * RegPeriodNs;

        fork
            begin
                @(negedge reg_clk);
                reg_write_word(seed_address(index, word), value);
            end
            begin
                #(accept_ns - lead_ns - $realtime);
                pulse_resets(1'b0, 1'b1, reset_ns);
                reg_read_word(seed_address(index, word), data);
                if (!last_acked || data != value)
                    fail($sformatf("read in the first cycle after reg_rst_n gave %08h, expected %08h", data, value));
            end
            begin
                #(accept_ns + (start_offset - 1) * period_ns - $realtime);
                start_sector(0, 1'b0);
                idle(random_range(0, 3));
                end_sector(0, 1'b0, 0);
            end
        join
        seed_shadow[index][word] = value;
    endtask

    // Offer junk writes to a seed set while a reset holds the port, then one real write
    // from the first cycle after. Only the real write may land.
    task automatic request_through_reset(bit channel, int index, int word, logic [31:0] value);
        real length;
        int  ack_mark;
        int  waited;

        while (port_busy)
            @(negedge reg_clk);
        port_busy = 1'b1;
        length = channel ? 60.0 : reset_ns;
        @(negedge reg_clk);
        fork
            pulse_resets(channel, !channel, length);
            begin
                repeat (4)
                    @(negedge reg_clk);
                while (channel ? !rst_n : !reg_rst_n) begin
                    reg_req = 1'b1;
                    reg_write = 1'b1;
                    reg_addr = seed_address(index, random_range(0, 3));
                    reg_wdata = $urandom;
                    @(negedge reg_clk);
                end
            end
        join

        // Present the real write, held until its acknowledge
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = seed_address(index, word);
        reg_wdata = value;
        ack_mark = ack_total;
        request_is_write = 1'b1;
        request_edge = reg_edge;
        request_pending = 1'b1;
        access_total++;
        waited = 0;
        while (ack_total == ack_mark && waited < PortTimeout) begin
            @(negedge reg_clk);
            waited++;
        end
        if (ack_total == ack_mark)
            fail("no reg_ack for a write held through a reset");
        reg_req = 1'b0;
        port_busy = 1'b0;
        seed_shadow[index][word] = value;
        seed_check(index, $sformatf("seed set offered junk writes during %s", channel ? "rst_n" : "reg_rst_n"));
    endtask

    // Let the reset fall just before the accepting edge, so that the request still gets
    // in and its acknowledge can return after the port reset has ended.
    task automatic write_under_port_reset(int index, int word, logic [31:0] value);
        @(negedge reg_clk);
        fork
            reg_write_word(seed_address(index, word), value);
            begin
                #(random_range(10, 490) / 100.0);
                pulse_resets(1'b0, 1'b1, reset_ns);
            end
        join
        seed_shadow[index][word] = value;
    endtask

    // Both resets run

    bit          traffic_on = 1'b0;
    int          traffic_word = -1;
    logic [31:0] traffic_value;

    task automatic register_traffic();
        logic [31:0] data;
        while (traffic_on) begin
            case (random_range(0, 3))
                0: reg_check(AddrId, case_id, '1, "ID read in random traffic");
                1: reg_write_word(AddrCtrl, $urandom);
                default: begin
                    traffic_word = random_range(0, 3);
                    traffic_value = $urandom;
                    reg_write_word(seed_address('hC7, traffic_word), traffic_value);
                    if (last_acked) begin
                        seed_shadow['hC7][traffic_word] = traffic_value;
                        traffic_word = -1;
                    end
                end
            endcase
        end
    endtask

    task automatic sample_traffic(int trial);
        int stop;
        stop = random_range(50, 280);
        start_sector(0);
        lead_wait(LeadCycles);
        for (int j = 0; j < stop && traffic_on; j++) begin
            idle(idle_before(PatternRandom));
            tick();
            present_sample(0, j, 1'b0);
        end
        if (trial % 3 == 1 && traffic_on)
            end_sector(0, 1'b0, 0);
        while (traffic_on)
            tick();
    endtask

    task automatic run_reset_both();
        logic [31:0] data;
        load_case("smoke");
        ack_limit = 1000;
        preload_case();
        seed_fill_random('hC7);

        for (int trial = 0; trial < 4; trial++) begin
            real when_ns;
            when_ns = random_range(100, 900) * period_ns + random_range(0, 999) / 1000.0;
            $display("%s: trial %0d, both resets after %0.1f ns of random traffic", test_name, trial, when_ns);

            // Random traffic, then both resets together
            // Decisions of a cut sector are not known, so they go unchecked here.
            traffic_on = 1'b1;
            decisions_ignored = 1'b1;
            fork
                register_traffic();
                sample_traffic(trial);
                begin
                    #(when_ns);
                    traffic_on = 1'b0;
                    requests_blocked = 1'b1;
                    pulse_resets(1'b1, 1'b1, reset_ns);
                    requests_blocked = 1'b0;
                    decisions_ignored = 1'b0;
                end
            join

            // Check the state that the resets leave
            reg_check(AddrId, case_id, '1, "access in the first cycle after both resets");
            reg_check(AddrCtrl, CtrlReset, '1, "CTRL after both resets");
            reg_check(AddrStatus, 32'd0, '1, "STATUS after both resets");
            for (int word = 0; word < 4; word++) begin
                reg_read_word(seed_address('hC7, word), data);
                if (data != seed_shadow['hC7][word] && !(word == traffic_word && data == traffic_value))
                    fail($sformatf("seed set C7 word %0d is %08h, expected %08h", word, data,
                                   seed_shadow['hC7][word]));
                seed_shadow['hC7][word] = data;
            end
            traffic_word = -1;

            // Clean sector
            preload_set_of(0);
            wait_channel_ready();
            start_sector(0, 1'b0);
            lead_wait(LeadCycles);
            drive_samples(0, 0, sectors[0].length, PatternRandom, 1'b1);
            end_sector(0, 1'b1);
            wait_sector_ends(sector_ends_seen + 1);
            check_saved(0);
            last_end_cycle = cycle - GapCycles;
        end
        finish_status_check("STATUS at the end");
    endtask

    // Handshake reset run

    localparam int AccessCtrlWrite  = 0;
    localparam int AccessCtrlRead   = 1;
    localparam int AccessStatusRead = 2;

    function automatic string access_name(int kind);
        case (kind)
            AccessCtrlWrite: return "CTRL write";
            AccessCtrlRead:  return "CTRL read";
            default:         return "STATUS read";
        endcase
    endfunction

    // Trials and outcomes of the sweep by access kind
    int  post_required_trials [3];
    int  either_trials [3];
    int  pre_required_trials [3];
    int  either_post_outcomes [3];
    int  either_pre_outcomes [3];
    int  post_outcomes [3];
    int  pre_outcomes [3];
    real latest_post_fall_ns [3];
    real earliest_pre_fall_ns [3];

    // Let rst_n fall offset_ns after the accepting edge of a CTRL or STATUS access. An access
    // taken before or during the channel reset must run from its start after it. A fall in the
    // last two reg_clk cycles before reg_ack cannot cross the port's reset synchronizer in time,
    // so there the access counts as finished before the reset. Only falls within SyncMarginNs of
    // that boundary may give either outcome.
    task automatic access_across_channel_reset(int kind, real offset_ns);
        real         accept_ns;
        real         ack_ns;
        real         boundary_ns;
        real         fall_ns;
        bit          acked;
        int          acks_before;
        int          rises_before;
        logic [31:0] data;
        logic [31:0] ctrl_data;
        logic [31:0] observed;
        logic [31:0] after_value;
        logic [31:0] before_value;
        string       window;
        string       expectation;
        string       what;

        // Set CTRL, and STATUS END for a STATUS read
        reg_write_word(AddrCtrl, 32'h00000031);
        if (kind == AccessStatusRead) begin
            tick();
            drive_end();
            status_expected[StatusEnd] = 1'b1;
            idle(4);
        end

        // Find the accepting edge, one and a half reg_clk cycles after this falling edge
        while (port_busy)
            @(negedge reg_clk);
        @(negedge reg_clk);
        accept_ns = $realtime + 1.5 * RegPeriodNs;
        acks_before = ack_total;
        rises_before = ack_rise_count;

        fork
            begin
                if (kind == AccessCtrlWrite)
                    reg_write_word(AddrCtrl, 32'h00000060);
                else
                    reg_read_word(kind == AccessCtrlRead ? AddrCtrl : AddrStatus, data);
                acked = last_acked;
                ack_ns = ack_rise_time;
            end
            begin
                wait_until(accept_ns + offset_ns);
                pulse_resets(1'b1, 1'b0, reset_ns);
            end
        join

        // Wait out the hold after the reset, then count the acknowledges
        wait_channel_ready();
        repeat (ResumeCycles + 2)
            @(negedge clk);
        repeat (4)
            @(negedge reg_clk);
        if (!acked) begin
            fail($sformatf("%s with rst_n %0.2f ns from the accepting edge was not acknowledged",
                           access_name(kind), channel_fall_time - accept_ns));
            return;
        end
        if (ack_total != acks_before + 1 || ack_rise_count != rises_before + 1)
            fail($sformatf("%0d reg_ack rises for one %s with rst_n %0.2f ns from the accepting edge",
                           ack_rise_count - rises_before, access_name(kind), channel_fall_time - accept_ns));

        // Read CTRL back
        reg_read_word(AddrCtrl, ctrl_data);

        // Pick the outcome that the fall time allows
        case (kind)
            AccessCtrlWrite: begin
                observed = ctrl_data;
                after_value = 32'h00000060;
                before_value = CtrlReset;
            end
            AccessCtrlRead: begin
                observed = data;
                after_value = CtrlReset;
                before_value = 32'h00000031;
            end
            default: begin
                observed = data & 32'h0000030F;
                after_value = 32'd0;
                before_value = 32'd1 << StatusEnd;
            end
        endcase
        boundary_ns = ack_ns - 2.0 * RegPeriodNs;
        if (channel_fall_time < boundary_ns - SyncMarginNs)
            window = "after";
        else if (channel_fall_time > boundary_ns + SyncMarginNs)
            window = "before";
        else
            window = "either";

        // Count the trial by window and outcome
        fall_ns = channel_fall_time - accept_ns;
        if (window == "after")
            post_required_trials[kind]++;
        else if (window == "before")
            pre_required_trials[kind]++;
        else
            either_trials[kind]++;

        if (observed == after_value) begin
            if (window == "either")
                either_post_outcomes[kind]++;
            if (post_outcomes[kind] == 0 || fall_ns > latest_post_fall_ns[kind])
                latest_post_fall_ns[kind] = fall_ns;
            post_outcomes[kind]++;
        end else if (observed == before_value) begin
            if (window == "either")
                either_pre_outcomes[kind]++;
            if (pre_outcomes[kind] == 0 || fall_ns < earliest_pre_fall_ns[kind])
                earliest_pre_fall_ns[kind] = fall_ns;
            pre_outcomes[kind]++;
        end

        if (window == "after")
            expectation = $sformatf("%08h as after the reset", after_value);
        else if (window == "before")
            expectation = $sformatf("%08h as before the reset", before_value);
        else
            expectation = $sformatf("%08h or %08h", after_value, before_value);
        what = (kind == AccessCtrlWrite) ? "CTRL read back" : "read";

        if ((window == "after" && observed != after_value)
                || (window == "before" && observed != before_value)
                || (observed != after_value && observed != before_value))
            fail($sformatf("%s, rst_n at %0.3f ns (%0.3f ns from the accepting edge, %0.3f ns from reg_ack): %s %08h, expected %s",
                           access_name(kind), channel_fall_time, channel_fall_time - accept_ns,
                           channel_fall_time - ack_ns, what, observed, expectation));
        if (kind != AccessCtrlWrite && ctrl_data != CtrlReset)
            fail($sformatf("CTRL is %08h after a %s with rst_n %0.2f ns from the accepting edge, expected %08h",
                           ctrl_data, access_name(kind), channel_fall_time - accept_ns, CtrlReset));
    endtask

    // Start a port reset with the port idle after a CTRL write, or cut a second CTRL write with
    // it, and let rst_n fall overlap_ns before the port reset ends. The port must give no
    // acknowledge for either write after the resets, run neither again, and answer the first
    // requests after the resets with their own data.
    task automatic port_reset_meets_channel_reset(bit cut, real overlap_ns, real phase);
        real         accept_ns;
        real         port_fall_ns;
        int          rises_before;
        string       setting;

        setting = cut ? "write cut" : "port idle";

        // Read ID first in half the trials, so that the resets meet the handshake in either state
        if (random_range(0, 1) == 1)
            reg_check(AddrId, case_id, '1, "ID read before the resets");
        reg_write_word(AddrCtrl, 32'h00000050);
        if (!last_acked)
            fail("CTRL write before the resets was not acknowledged");
        rises_before = ack_rise_count;

        // Place the port reset up to one reg_clk cycle after reg_req falls, or up to half a
        // reg_clk cycle before the accepting edge of the cut write. Falling before that edge
        // keeps the cut write's reg_ack clear of the three edges that the port reset takes to act.
        if (!cut) begin
            port_fall_ns = $realtime + phase * RegPeriodNs;
        end else begin
            while (port_busy)
                @(negedge reg_clk);
            @(negedge reg_clk);
            accept_ns = $realtime + 1.5 * RegPeriodNs;
            port_fall_ns = accept_ns - 0.1 - phase * (RegPeriodNs / 2.0 - 0.2);
        end

        fork
            begin
                if (cut)
                    reg_write_word(AddrCtrl, 32'h00000061);
            end
            begin
                wait_until(port_fall_ns);
                pulse_resets(1'b0, 1'b1, reset_ns);
            end
            begin
                wait_until(port_fall_ns + reset_ns - overlap_ns);
                pulse_resets(1'b1, 1'b0, reset_ns);
            end
        join

        // Allow the cut write one reg_ack in the edges before the port reset acts
        if (cut && ack_rise_count == rises_before + 1 && ack_rise_edge - port_reset_edge <= 3)
            rises_before++;
        if (ack_rise_count != rises_before)
            fail($sformatf("reg_ack at %0.3f ns with reg_req low, %s; reg_rst_n %0.3f to %0.3f ns, rst_n %0.3f to %0.3f ns",
                           ack_rise_time, setting, port_fall_time,
                           port_rise_time, channel_fall_time, channel_rise_time));

        // Ask in the first cycle after both resets
        rises_before = ack_rise_count;
        reg_check(AddrId, case_id, '1, $sformatf("ID read at once after resets overlapping by %0.3f ns, %s",
                                                   port_rise_time - channel_fall_time, setting));
        reg_check(AddrCtrl, CtrlReset, '1, $sformatf("CTRL after resets overlapping by %0.3f ns, %s",
                                                      port_rise_time - channel_fall_time, setting));
        repeat (8)
            @(negedge reg_clk);
        if (ack_rise_count != rises_before + 2)
            fail($sformatf("%0d reg_ack rises for two reads after resets overlapping by %0.3f ns",
                           ack_rise_count - rises_before, port_rise_time - channel_fall_time));
    endtask

    // Time the reg_ack of an undisturbed CTRL write from its accepting edge
    task automatic measure_write_ack(output real ack_delay_ns);
        real accept_ns;

        while (port_busy)
            @(negedge reg_clk);
        @(negedge reg_clk);
        accept_ns = $realtime + 1.5 * RegPeriodNs;
        reg_write_word(AddrCtrl, 32'h00000060);
        ack_delay_ns = last_acked ? ack_rise_time - accept_ns : -1.0;
    endtask

    // Let both resets fall offset_ns from the edge at which the reg_ack of a CTRL write would rise.
    // The write gets at most one reg_ack, which only the edges before the port reset acts may
    // carry, and the resets clear CTRL whether or not the write landed.
    task automatic write_across_both_resets(real ack_delay_ns, real offset_ns, output bit acked);
        real   accept_ns;
        real   ack_edge_ns;
        int    rises_before;
        string where;

        // Find the accepting edge
        while (port_busy)
            @(negedge reg_clk);
        @(negedge reg_clk);
        accept_ns = $realtime + 1.5 * RegPeriodNs;
        ack_edge_ns = accept_ns + ack_delay_ns;
        rises_before = ack_rise_count;

        fork
            reg_write_word(AddrCtrl, 32'h00000060);
            begin
                wait_until(ack_edge_ns + offset_ns);
                pulse_resets(1'b1, 1'b1, reset_ns);
            end
        join
        where = $sformatf("both resets at %0.3f ns, %0.3f ns from the reg_ack edge", channel_fall_time,
                          channel_fall_time - ack_edge_ns);

        // Allow the write one reg_ack in the edges before the port reset acts
        acked = (ack_rise_count == rises_before + 1);
        if (ack_rise_count > rises_before + 1)
            fail($sformatf("%0d reg_ack rises for one CTRL write, %s", ack_rise_count - rises_before, where));
        else if (ack_rise_count == rises_before + 1 && ack_rise_edge - port_reset_edge > 3)
            fail($sformatf("reg_ack at %0.3f ns with reg_req low, %s", ack_rise_time, where));

        // Ask in the first cycle after both resets
        rises_before = ack_rise_count;
        reg_check(AddrId, case_id, '1, $sformatf("ID read at once after %s", where));
        reg_check(AddrCtrl, CtrlReset, '1, $sformatf("CTRL after %s", where));
        repeat (8)
            @(negedge reg_clk);
        if (ack_rise_count != rises_before + 2)
            fail($sformatf("%0d reg_ack rises for two reads after %s", ack_rise_count - rises_before, where));
    endtask

    task automatic run_reset_handshake();
        int    failing_trials;
        int    failures_before;
        int    trials;
        int    acked_trials;
        bit    acked;
        real   ack_delay_ns;
        real   phase_ns;
        string setting;

        load_case("smoke");
        ack_limit = 1000;

        // Sweep rst_n across CTRL and STATUS accesses
        for (int kind = AccessCtrlWrite; kind <= AccessStatusRead; kind++) begin
            $display("%s: rst_n from %0.1f to %0.1f ns around the accepting edge of a %s", test_name,
                     FallFirstNs, FallLastNs, access_name(kind));
            failing_trials = 0;
            trials = 0;
            for (int step = 0; FallFirstNs + step * FallStepNs <= FallLastNs + 0.001; step++) begin
                failures_before = failures;
                access_across_channel_reset(kind, FallFirstNs + step * FallStepNs);
                trials++;
                if (failures != failures_before)
                    failing_trials++;
                if (failing_trials == SweepFailTrials) begin
                    $display("%s: stopped the %s sweep after %0d failing trials", test_name, access_name(kind),
                             failing_trials);
                    break;
                end
            end
            $display("%s: %0d trials of a %s across rst_n", test_name, trials, access_name(kind));

            // Report the windows and outcomes
            $display("%s: %s windows: post required %0d, either %0d (post %0d, pre %0d), pre required %0d",
                     test_name, access_name(kind), post_required_trials[kind], either_trials[kind],
                     either_post_outcomes[kind], either_pre_outcomes[kind], pre_required_trials[kind]);
            $display("%s: %s rst_n from the accepting edge: latest post-reset outcome %s, earliest pre-reset outcome %s",
                     test_name, access_name(kind),
                     post_outcomes[kind] == 0 ? "none" : $sformatf("%0.3f ns", latest_post_fall_ns[kind]),
                     pre_outcomes[kind] == 0 ? "none" : $sformatf("%0.3f ns", earliest_pre_fall_ns[kind]));

            // Fail a sweep that missed a required window, since it proves nothing about it
            if (post_required_trials[kind] == 0)
                fail($sformatf("no %s trial fell where the post-reset outcome is required", access_name(kind)));
            if (pre_required_trials[kind] == 0)
                fail($sformatf("no %s trial fell where the pre-reset outcome is required", access_name(kind)));
        end

        // Sweep the overlap of rst_n with the end of reg_rst_n
        for (int cut = 0; cut < 2; cut++) begin
            setting = (cut == 1) ? "CTRL write cut" : "port idle";
            $display("%s: rst_n 0 to %0.1f ns before the end of reg_rst_n, %s", test_name,
                     (OverlapSteps - 1) * OverlapStepNs, setting);
            failing_trials = 0;
            trials = 0;
            for (int pass = 0; pass < OverlapPasses && failing_trials < SweepFailTrials; pass++) begin
                for (int step = 0; step < OverlapSteps; step++) begin
                    failures_before = failures;
                    port_reset_meets_channel_reset(cut, step * OverlapStepNs, random_range(0, 999) / 1000.0);
                    trials++;
                    if (failures != failures_before)
                        failing_trials++;
                    if (failing_trials == SweepFailTrials) begin
                        $display("%s: stopped the overlap sweep after %0d failing trials", test_name,
                                 failing_trials);
                        break;
                    end
                end
            end
            $display("%s: %0d trials of overlapping resets, %s", test_name, trials, setting);
        end

        // Time an undisturbed CTRL write
        measure_write_ack(ack_delay_ns);
        if (ack_delay_ns < 0.0)
            fail("undisturbed CTRL write was not acknowledged");
        else
            $display("%s: reg_ack of a CTRL write rises %0.3f ns after its accepting edge", test_name,
                     ack_delay_ns);

        // Sweep both resets across the reg_ack edge of a CTRL write
        failing_trials = 0;
        trials = 0;
        acked_trials = 0;
        for (int pass = 0; pass < BothPasses && ack_delay_ns >= 0.0 && failing_trials < SweepFailTrials; pass++) begin
            phase_ns = (pass == 0) ? 0.0 : pass * FallStepNs / BothPasses + random_range(0, 59) / 1000.0;
            $display("%s: both resets from %0.1f to %0.1f ns around the reg_ack edge of a CTRL write, phase %0.3f ns",
                     test_name, BothFirstNs, BothLastNs, phase_ns);
            for (int step = 0; BothFirstNs + step * FallStepNs <= BothLastNs + 0.001; step++) begin
                failures_before = failures;
                write_across_both_resets(ack_delay_ns, BothFirstNs + step * FallStepNs + phase_ns, acked);
                trials++;
                if (acked)
                    acked_trials++;
                if (failures != failures_before)
                    failing_trials++;
                if (failing_trials == SweepFailTrials) begin
                    $display("%s: stopped the sweep of both resets after %0d failing trials", test_name,
                             failing_trials);
                    break;
                end
            end
        end
        $display("%s: %0d trials of both resets across a CTRL write, %0d acknowledged", test_name, trials,
                 acked_trials);
        finish_status_check("STATUS at the end");
    endtask

    // Main

    initial begin
        int seed;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        seed = 0;
        foreach (test_name[i])
            seed = seed * 31 + int'(test_name[i]);
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // The minimum reset covers both 16 clk cycles and 4 reg_clk cycles.
        reset_ns = ResetClkCycles * period_ns;
        if (ResetRegCycles * RegPeriodNs > reset_ns)
            reset_ns = ResetRegCycles * RegPeriodNs;
        reset_ns = reset_ns + 0.013;

        case (test_name)
            "half":       watchdog_ns = 40000.0;
            "gaps":       watchdog_ns = 60000.0;
            "reset_port": watchdog_ns = 100000.0;
            "reset_handshake": watchdog_ns = 400000.0;
            "sector_ends": watchdog_ns = 80000.0;
            default:      watchdog_ns = 30000.0;
        endcase
        $display("%s: seed %0d, clk period %0.4f ns, minimum reset %0.3f ns", test_name, seed, period_ns, reset_ns);

        rdb_in = random_bus();
        bring_up();

        case (test_name)
            "workload":      run_load(PatternFull);
            "half":          run_load(PatternHalf);
            "gaps":          run_load(PatternRandom);
            "idle":          run_idle();
            "sector_ends":   run_case("sector_ends");
            "lead":          run_case("lead");
            "registers":     run_registers();
            "reset_channel": run_reset_channel();
            "reset_port":    run_reset_port();
            "reset_both":    run_reset_both();
            "reset_handshake": run_reset_handshake();
            default:         fail($sformatf("unknown test %s", test_name));
        endcase
        idle(20);
        finish_bench();
    end

endmodule
