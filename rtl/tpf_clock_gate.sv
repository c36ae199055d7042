// Integrated clock gate with the domain's reset forced into the enable.
module tpf_clock_gate (
    input  logic clk,
    input  logic rst_n,       // synchronous, active low
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // Gated registers must see every reset edge, so reset opens the gate.
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable | ~rst_n),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
