// Seed store

module det_seed #(
    parameter int TAPS = 6
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic                   load_request,
    input  logic [7:0]             seed_index,
    output logic                   load_done,
    output logic [2*TAPS*10-1:0]   seed_set,
    input  logic                   save_request,
    input  logic [2*TAPS*10-1:0]   save_set,
    output logic                   save_done,
    input  logic                   access_request,
    input  logic                   access_write,
    input  logic [9:0]             access_address,
    input  logic [31:0]            access_wdata,
    output logic                   access_done,
    output logic [31:0]            access_rdata
);

    localparam int SET_BITS = TAPS * 10;

    logic        load_wait_q;
    logic        save_wait_q;
    logic        load_read_q;
    logic        save_write_q;
    logic        access_read_q;
    logic        access_commit_q;
    logic [31:0] merge_q;

    logic        load_pending;
    logic        save_pending;
    logic        bank_busy;
    logic        load_issue;
    logic        save_issue;
    logic        access_start;
    logic        merge_capture;
    logic        access_bank;
    logic        access_half;

    logic        bank0_enable;
    logic        bank1_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] access_word;
    logic [63:0] save_word0;
    logic [63:0] save_word1;
    logic [63:0] bank0_wdata;
    logic [63:0] bank1_wdata;
    logic [63:0] bank0_rdata;
    logic [63:0] bank1_rdata;
    logic [63:0] access_bank_rdata;

    logic        control_clk;
    logic        merge_clk;
    logic        control_active;

    assign access_bank = access_address[1];
    assign access_half = access_address[0];

    // Arbitrate the banks
    // A request is pending from its first cycle until issued. Holding it high through the done
    // cycle is allowed, so the cycle after an issue does not count as a new request.
    assign load_pending = (load_request & ~load_read_q) | load_wait_q;
    assign save_pending = (save_request & ~save_write_q) | save_wait_q;
    assign bank_busy = (access_read_q & access_write) | access_commit_q;

    assign load_issue = load_pending & ~bank_busy;
    assign access_start = access_request
                          & ~access_read_q
                          & ~access_commit_q
                          & ~load_pending
                          & ~save_pending;
    assign merge_capture = access_read_q & access_write;

    // Drop a save that meets the channel reset, so that the reset leaves the seed store as it was
    assign save_issue = save_pending & ~load_pending & ~bank_busy & ~rst;

    // Drive the banks
    assign save_word0 = {{(64 - SET_BITS){1'b0}}, save_set[SET_BITS-1:0]};
    assign save_word1 = {{(64 - SET_BITS){1'b0}}, save_set[2*SET_BITS-1:SET_BITS]};
    assign access_word = access_half ? {access_wdata, merge_q} : {merge_q, access_wdata};

    assign bank0_enable = load_issue | save_issue | ((access_start | access_commit_q) & ~access_bank);
    assign bank1_enable = load_issue | save_issue | ((access_start | access_commit_q) & access_bank);
    assign bank_write = save_issue | access_commit_q;
    assign bank_address = (load_issue | save_issue) ? seed_index : access_address[9:2];
    assign bank0_wdata = save_issue ? save_word0 : access_word;
    assign bank1_wdata = save_issue ? save_word1 : access_word;

    det_sram_256x64 u_bank0 (
        .clk          (clk),
        .chip_enable  (bank0_enable),
        .write_enable (bank_write),
        .address      (bank_address),
        .write_data   (bank0_wdata),
        .read_data    (bank0_rdata)
    );

    det_sram_256x64 u_bank1 (
        .clk          (clk),
        .chip_enable  (bank1_enable),
        .write_enable (bank_write),
        .address      (bank_address),
        .write_data   (bank1_wdata),
        .read_data    (bank1_rdata)
    );

    // Step the control state
    assign control_active = rst
                            | access_request
                            | load_request
                            | save_request
                            | load_wait_q
                            | save_wait_q
                            | load_read_q
                            | save_write_q
                            | access_read_q
                            | access_commit_q;

    det_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (control_active),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            load_wait_q <= 1'b0;
            save_wait_q <= 1'b0;
            load_read_q <= 1'b0;
            save_write_q <= 1'b0;
            access_read_q <= 1'b0;
            access_commit_q <= 1'b0;
        end else begin
            load_wait_q <= load_pending & ~load_issue;
            save_wait_q <= save_pending & ~save_issue;
            load_read_q <= load_issue;
            save_write_q <= save_issue;
            access_read_q <= access_start;
            access_commit_q <= merge_capture;
        end
    end

    // Keep the untouched half
    det_clock_gate u_gate_merge (
        .clk         (clk),
        .enable      (merge_capture | rst),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    assign access_bank_rdata = access_bank ? bank1_rdata : bank0_rdata;

    always_ff @(posedge merge_clk) begin
        merge_q <= access_half ? access_bank_rdata[31:0] : access_bank_rdata[63:32];
    end

    // Pass on the results
    // Bank read data is valid only in the cycle after the read, so results are passed on
    // unregistered in that cycle.
    assign load_done = load_read_q;
    assign save_done = save_write_q;
    assign seed_set = {bank1_rdata[SET_BITS-1:0], bank0_rdata[SET_BITS-1:0]};
    assign access_done = (access_read_q & ~access_write) | access_commit_q;
    assign access_rdata = access_half ? access_bank_rdata[63:32] : access_bank_rdata[31:0];

endmodule
