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

    localparam int HIGH_WIDTH = WIDTH - STEP_WIDTH;

    logic count_clk;

    tpf_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (|step),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    // SUM
    // The step arrives late, so the carry into the high bits is prepared from
    // the count alone and the step only enters through the low sum. A plain
    // adder maps to a ripple chain that misses the cycle.
    logic [STEP_WIDTH:0]   low_sum;
    logic [HIGH_WIDTH-1:0] high;
    logic [HIGH_WIDTH-1:0] zero_below;      // some high bit below is zero
    logic [WIDTH-1:0]      count_next;

    assign low_sum = {1'b0, count[STEP_WIDTH-1:0]} + {1'b0, step};
    assign high = count[WIDTH-1:STEP_WIDTH];

    tpf_seq_prefix #(.WIDTH(HIGH_WIDTH)) u_prefix (
        .bits  (~high),
        .below (zero_below)
    );

    assign count_next = {high ^ ({HIGH_WIDTH{low_sum[STEP_WIDTH]}} & ~zero_below), low_sum[STEP_WIDTH-1:0]};

    always_ff @(posedge count_clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count_next;
        end
    end

endmodule
