// Read-data bus pass-through

module det_passthru (
    input  logic         clk,
    input  logic [143:0] rdb_in,
    output logic [143:0] rdb_out
);

    logic [143:0] stage1_q;
    logic [143:0] stage2_q;

    // Pass the bus through two stages
    // These flops have no reset and no clock gate, because the bus moves on every cycle, resets
    // included.
    always_ff @(posedge clk) begin
        stage1_q <= rdb_in;
        stage2_q <= stage1_q;
    end

    assign rdb_out = stage2_q;

endmodule
