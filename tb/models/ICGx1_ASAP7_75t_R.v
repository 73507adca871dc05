// Clock gate cell, simulation model
// Used by the project's own simulations; sign-off builds its model from Liberty.
// The enable latch makes Verilator see gated enables as asynchronous, so that warning is off here.

/* verilator lint_off SYNCASYNCNET */

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
