// Round-robin arbiter that starts its search just above the last winner.
module tpf_seq_arbiter #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] request,
    input  logic             advance,      // the grant was taken
    output logic [WIDTH-1:0] grant
);

    logic [WIDTH-1:0] above;               // bits above the last winner
    logic [WIDTH-1:0] masked_request;
    logic [WIDTH-1:0] masked_below;
    logic [WIDTH-1:0] plain_below;
    logic [WIDTH-1:0] grant_below;

    assign masked_request = request & above;

    tpf_seq_prefix #(.WIDTH(WIDTH)) u_masked_prefix (
        .bits  (masked_request),
        .below (masked_below)
    );

    tpf_seq_prefix #(.WIDTH(WIDTH)) u_plain_prefix (
        .bits  (request),
        .below (plain_below)
    );

    // GRANT
    always_comb begin
        if (|masked_request) begin
            grant = masked_request & ~masked_below;
        end else begin
            grant = request & ~plain_below;
        end
    end

    // POINTER
    // The bits above the winner are the prefix that found it, so no third
    // prefix follows the grant.
    assign grant_below = (|masked_request) ? masked_below : plain_below;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            above <= '0;
        end else if (advance) begin
            above <= grant_below;
        end
    end

endmodule
