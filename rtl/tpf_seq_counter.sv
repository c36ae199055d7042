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

    // STEP REGISTER
    // Events are counted one cycle after they happen, so no port input or
    // late decision drives the 32-bit sum in its own cycle.
    logic [STEP_WIDTH-1:0] step_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_held <= '0;
        end else begin
            step_held <= step;
        end
    end

    logic count_clk;

    tpf_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (|step_held),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    // SUM
    // The low part adds the step. The high part only selects between itself
    // and a registered copy plus one, which is prepared in the cycle after
    // each change, because the low part cannot wrap in two cycles in a row.
    // A plain adder maps to a ripple chain that misses the cycle. The low
    // part is a byte, or two bits wider than a wider step.
    localparam int LOW_WIDTH = (STEP_WIDTH + 2 > 8) ? STEP_WIDTH + 2 : 8;
    localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

    if (STEP_WIDTH >= LOW_WIDTH - 1) begin : g_step_check
        $error("tpf_seq_counter: a step of %0d bits could wrap the low part twice in a row", STEP_WIDTH);
    end

    logic [LOW_WIDTH:0]    low_sum;
    logic [HIGH_WIDTH-1:0] high;
    logic [HIGH_WIDTH-1:0] high_plus_one;
    logic                  carried;         // the high part changed at the last edge
    logic                  carry_clk;

    assign low_sum = {1'b0, count[LOW_WIDTH-1:0]} + (LOW_WIDTH + 1)'(step_held);
    assign high = count[WIDTH-1:LOW_WIDTH];

    always_ff @(posedge count_clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= {low_sum[LOW_WIDTH] ? high_plus_one : high, low_sum[LOW_WIDTH-1:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            carried <= 1'b0;
        end else begin
            carried <= (|step_held) & low_sum[LOW_WIDTH];
        end
    end

    tpf_clock_gate u_carry_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (carried),
        .scan_en   (scan_en),
        .gated_clk (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
        if (!rst_n) begin
            high_plus_one <= HIGH_WIDTH'(1);
        end else begin
            high_plus_one <= high + HIGH_WIDTH'(1);
        end
    end

endmodule
