// Decision bank, formal stub

// The read data is left undriven. The proof script drives it with free values, shared by
// the two copies of a unit, so that any memory content and any unknown read is covered.
module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output wire [31:0] rd_out
);
endmodule
