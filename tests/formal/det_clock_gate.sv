// Clock gate, formal stand-in

// The gate is an AND of the clock and the enable. The proof script turns every flop on such
// a clock into a flop on clk with that enable, which is what the latch-based cell does when
// the enable settles within the cycle.
module det_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    assign gated_clk = clk & (enable | test_enable);

endmodule
