// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         smp_valid = 1'b0;
    logic [6:0]   smp_data0 = 7'd0;
    logic [6:0]   smp_data1 = 7'd0;
    logic         smp_sector_start = 1'b0;
    logic         smp_sector_end = 1'b0;
    logic [7:0]   smp_seed_index = 8'd0;
    logic [143:0] rdb_in = 144'd0;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [10:0]  reg_addr = 11'd0;
    logic [31:0]  reg_wdata = 32'd0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 8'd0;

    wire          dec_valid;
    wire  [1:0]   dec_bits;
    wire          dec_sector_end;
    wire  [143:0] rdb_out;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire  [7:0]   scan_out;

    integer       skip_reset = 0;
    integer       failures = 0;
    integer       cycle;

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

    // Clocks at the functional periods
    always #0.5333 clk = ~clk;
    always #2.5 reg_clk = ~reg_clk;

    initial begin
        // Leave both resets high from the start for the negative run
        if ($test$plusargs("skip_reset")) begin
            skip_reset = 1;
            rst_n = 1'b1;
            reg_rst_n = 1'b1;
        end
        $display("xcheck: four-state simulation, reset %s", skip_reset ? "never asserted" : "applied");

        // Hold both resets for 40 clk cycles, beyond both minimum lengths
        repeat (40) @(posedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // Wait for the reset synchronizers in both domains
        repeat (8) @(posedge reg_clk);

        // Check the outputs for 200 clk cycles with idle inputs
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            if ((^{dec_valid, dec_bits, dec_sector_end}) === 1'bx) begin
                failures = failures + 1;
                if (failures < 5)
                    $display("xcheck: cycle %0d decision outputs unknown: %b %b %b", cycle, dec_valid, dec_bits, dec_sector_end);
            end
            if ((^{reg_ack, reg_rdata}) === 1'bx) begin
                failures = failures + 1;
                if (failures < 5)
                    $display("xcheck: cycle %0d register outputs unknown: %b %h", cycle, reg_ack, reg_rdata);
            end
            if ((^scan_out) === 1'bx) begin
                failures = failures + 1;
                if (failures < 5)
                    $display("xcheck: cycle %0d scan outputs unknown: %b", cycle, scan_out);
            end
        end

        if (failures == 0)
            $display("xcheck: PASS, no control output unknown in 200 cycles after reset");
        else
            $display("xcheck: FAIL, %0d unknown output samples", failures);
        $finish;
    end

endmodule
