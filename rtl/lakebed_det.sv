// Lakebed-DET detector macro

module lakebed_det #(
    parameter int TAPS = 4
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          smp_valid,
    input  logic [6:0]    smp_data0,
    input  logic [6:0]    smp_data1,
    input  logic          smp_sector_start,
    input  logic          smp_sector_end,
    input  logic [7:0]    smp_seed_index,
    output logic          dec_valid,
    output logic [1:0]    dec_bits,
    output logic          dec_sector_end,
    input  logic [143:0]  rdb_in,
    output logic [143:0]  rdb_out,
    input  logic          reg_clk,
    input  logic          reg_rst_n,
    input  logic          reg_req,
    input  logic          reg_write,
    input  logic [10:0]   reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_ack,
    output logic [31:0]   reg_rdata,
    input  logic          scan_en,
    // Chains are stitched after synthesis, which connects scan_in.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]    scan_out
);

    localparam int SET_BITS = 2 * TAPS * 10;

    logic                  rst;
    logic                  rst_n_sync;

    // Sample input and sector control
    logic                  accept;
    logic [6:0]            y0;
    logic [6:0]            y1;
    logic                  acs_enable;
    logic                  coef_enable;
    logic                  decision_write;
    logic                  load_request;
    logic [7:0]            seed_index;
    logic                  load_done;
    logic                  load;
    logic                  search;
    logic                  best_valid;
    logic                  save_request;
    logic                  save_done;
    logic                  flush_start;
    logic                  flush_done;
    logic                  block_start;
    logic [6:0]            ctrl;
    logic                  lms_enable;
    logic [2:0]            lms_shift;
    logic                  status_lead;
    logic                  status_gap;
    logic                  status_end;
    logic                  status_start;
    logic                  in_sector;
    logic                  busy;

    // Datapath
    logic [16*2*13-1:0]    part_sum;
    logic [16*2*10-1:0]    tap_main0;
    logic [16*2*10-1:0]    tap_inter0;
    logic [64*10-1:0]      branch_metric;
    logic [64*2*5-1:0]     branch_error;
    logic [31:0]           decision;
    logic [31:0]           decision_copy;
    logic [16*2*5-1:0]     survivor_error;
    logic [3:0]            best_state;
    logic [SET_BITS-1:0]   seed_set;
    logic [SET_BITS-1:0]   save_set;

    // Register side
    logic                  request_toggle;
    logic                  request_write;
    logic [10:0]           request_address;
    logic [31:0]           request_wdata;
    logic                  ack_toggle;
    logic [31:0]           read_data;
    logic                  handshake_reset;
    logic                  access_request;
    logic                  access_write;
    logic [9:0]            access_address;
    logic [31:0]           access_wdata;
    logic                  access_done;
    logic [31:0]           access_rdata;

    // Synchronize the channel reset
    det_sync #(
        .WIDTH (1)
    ) u_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    assign rst = ~rst_n_sync;

    det_input u_input (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .smp_valid        (smp_valid),
        .smp_data0        (smp_data0),
        .smp_data1        (smp_data1),
        .smp_sector_start (smp_sector_start),
        .smp_sector_end   (smp_sector_end),
        .smp_seed_index   (smp_seed_index),
        .accept           (accept),
        .y0               (y0),
        .y1               (y1),
        .acs_enable       (acs_enable),
        .coef_enable      (coef_enable),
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
        .lms_enable       (lms_enable),
        .lms_shift        (lms_shift),
        .status_lead      (status_lead),
        .status_gap       (status_gap),
        .status_end       (status_end),
        .status_start     (status_start),
        .in_sector        (in_sector),
        .busy             (busy)
    );

    det_bmu #(
        .TAPS (TAPS)
    ) u_bmu (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .accept        (accept),
        .y0            (y0),
        .y1            (y1),
        .part_sum      (part_sum),
        .tap_main0     (tap_main0),
        .tap_inter0    (tap_inter0),
        .branch_metric (branch_metric),
        .branch_error  (branch_error)
    );

    det_acs u_acs (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .load           (load),
        .enable         (acs_enable),
        .branch_metric  (branch_metric),
        .branch_error   (branch_error),
        .search         (search),
        .decision       (decision),
        .decision_copy  (decision_copy),
        .survivor_error (survivor_error),
        .best_state     (best_state),
        .best_valid     (best_valid)
    );

    det_coef #(
        .TAPS (TAPS)
    ) u_coef (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .load           (load),
        .seed_set       (seed_set),
        .enable         (coef_enable),
        .decision       (decision_copy),
        .survivor_error (survivor_error),
        .lms_enable     (lms_enable),
        .lms_shift      (lms_shift),
        .save_state     (best_state),
        .part_sum       (part_sum),
        .tap_main0      (tap_main0),
        .tap_inter0     (tap_inter0),
        .save_set       (save_set)
    );

    det_traceback u_traceback (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .write          (decision_write),
        .decision       (decision),
        .block_start    (block_start),
        .flush_start    (flush_start),
        .best_state     (best_state),
        .flush_done     (flush_done),
        .dec_valid      (dec_valid),
        .dec_bits       (dec_bits),
        .dec_sector_end (dec_sector_end)
    );

    det_seed #(
        .TAPS (TAPS)
    ) u_seed (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .load_request   (load_request),
        .seed_index     (seed_index),
        .load_done      (load_done),
        .seed_set       (seed_set),
        .save_request   (save_request),
        .save_set       (save_set),
        .save_done      (save_done),
        .access_request (access_request),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata)
    );

    det_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .request_toggle   (request_toggle),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .reg_rst_n        (reg_rst_n),
        .ack_toggle       (ack_toggle),
        .read_data        (read_data),
        .handshake_reset  (handshake_reset),
        .ctrl             (ctrl),
        .status_lead      (status_lead),
        .status_gap       (status_gap),
        .status_end       (status_end),
        .status_start     (status_start),
        .in_sector        (in_sector),
        .busy             (busy),
        .access_request   (access_request),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_rdata     (access_rdata)
    );

    det_reg_port u_reg_port (
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .scan_en          (scan_en),
        .request_toggle   (request_toggle),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .ack_toggle       (ack_toggle),
        .read_data        (read_data),
        .handshake_reset  (handshake_reset),
        .rst_n            (rst_n)
    );

    det_passthru u_passthru (
        .clk     (clk),
        .rdb_in  (rdb_in),
        .rdb_out (rdb_out)
    );

    assign scan_out = 8'd0;

endmodule
