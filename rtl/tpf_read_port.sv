// Matrix-unit read port: request register at the accepting edge (E0) and the hold register for a request that lost its bank.
module tpf_read_port (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    // MATRIX UNIT
    input  logic       rd_valid,
    output logic       rd_ready,
    input  logic [9:0] rd_line,

    // STALLS
    input  logic       link_up,
    input  logic       fill_urgent,       // some bank's oldest fill is starving

    // ARBITRATION
    output logic       request_valid,
    output logic [9:0] request_line,
    output logic       request_held,
    input  logic       lose
);

    // E0 REGISTER

    logic       e0_valid;
    logic [9:0] e0_line;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e0_valid <= 1'b0;
        end else begin
            e0_valid <= rd_valid & rd_ready;
        end
    end

    always_ff @(posedge clk) begin
        e0_line <= rd_line;
    end

    // HOLD REGISTER

    // A held request always wins its bank in the next cycle, so the hold is full for one cycle at a time.
    logic       hold_valid;
    logic [9:0] hold_line;
    logic       hold_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= lose;
        end
    end

    tpf_clock_gate u_hold_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (lose),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_line <= request_line;
    end

    // REQUEST TO THE BANKS

    // The port's ready was low while its hold filled, so E0 is empty whenever the hold is full.
    assign request_valid = e0_valid | hold_valid;
    assign request_line  = hold_valid ? hold_line : e0_line;
    assign request_held  = hold_valid;

    assign rd_ready = link_up & ~fill_urgent & ~lose & ~hold_valid;

endmodule
