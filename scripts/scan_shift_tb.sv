// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int Chains = 8;
    localparam real PeriodNs = 10.0;
    localparam int ExtraBits = 256;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         reg_rst_n = 1'b1;
    logic         scan_en = 1'b1;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;
    logic         smp_valid = 1'b0;
    logic [6:0]   smp_data0 = '0;
    logic [6:0]   smp_data1 = '0;
    logic         smp_sector_start = 1'b0;
    logic         smp_sector_end = 1'b0;
    logic [7:0]   smp_seed_index = '0;
    wire          dec_valid;
    wire  [1:0]   dec_bits;
    wire          dec_sector_end;
    logic [143:0] rdb_in = '0;
    wire  [143:0] rdb_out;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [10:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    lakebed_det dut (.*);

    // Both clocks run in phase at the shift period
    always #(PeriodNs / 2.0) clk = ~clk;
    always #(PeriodNs / 2.0) reg_clk = ~reg_clk;

    int length [Chains];
    bit invert [Chains];
    bit pattern [Chains][$];
    int mismatches [Chains];
    int checked [Chains];

    initial begin
        int longest = 0;
        int failures = 0;
        int flops = 0;

        // Read the chain lengths and polarities
        for (int chain = 0; chain < Chains; chain++) begin
            int polarity;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), polarity)) begin
                $display("scan_shift: FAIL, no length or polarity for chain %0d", chain);
                $finish;
            end
            invert[chain] = polarity[0];
            longest = (length[chain] > longest) ? length[chain] : longest;
            flops += length[chain];
        end
        $display("scan_shift: shifting %0d cycles through %0d chains", longest + ExtraBits, Chains);

        // Drive a random pattern and compare each chain output with the bit shifted in its length earlier
        for (int cycle = 0; cycle < longest + ExtraBits; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < Chains; chain++) begin
                if (cycle >= length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain]))
                        mismatches[chain]++;
                end
                pattern[chain].push_back(1'($urandom));
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        // Report each chain
        for (int chain = 0; chain < Chains; chain++) begin
            $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d mismatches",
                chain, length[chain], checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] < ExtraBits)
                failures++;
        end
        if (failures == 0)
            $display("scan_shift: PASS, %0d chains, %0d flops, every pattern bit arrived after its chain length", Chains, flops);
        else
            $display("scan_shift: FAIL, %0d of %0d chains lost or changed the pattern", failures, Chains);
        $finish;
    end

endmodule
