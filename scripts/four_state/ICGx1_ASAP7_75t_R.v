// Four-state model of the kit's integrated clock gate: enable latched while CLK is low.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    // An unknown enable stays unknown in the latch and makes the gated clock unknown.
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (CLK !== 1'b1) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule
