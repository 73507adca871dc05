// SRAM simulation model
// Writes replace the word, and a cycle with chip enable low leaves the read data unknown, as in the kit's view.

module fakeram_256x64 (
    input  wire              clk,
    input  wire              ce_in,
    input  wire              we_in,
    input  wire [7:0]        addr_in,
    input  wire [64-1:0]     wd_in,
    output reg  [64-1:0]     rd_out
);

    reg [64-1:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
