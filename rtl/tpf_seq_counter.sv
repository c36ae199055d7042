// Wrapping status counter behind its own clock gate.
module tpf_seq_counter #(
    parameter int WIDTH = 32,
    parameter int STEP_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [STEP_WIDTH-1:0] step,
    output logic [WIDTH-1:0]      count
);

    logic count_clk;

    tpf_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (|step),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count + WIDTH'(step);
        end
    end

endmodule
