// Exclusive prefix OR: bit i is set when any input bit below i is set.
module tpf_seq_prefix #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] bits,
    output logic [WIDTH-1:0] below
);

    localparam int STAGES = $clog2(WIDTH);

    logic [WIDTH-1:0] level [0:STAGES];

    // Kogge-Stone OR tree keeps the depth at log2(WIDTH) for the 64-slot users.
    always_comb begin
        level[0] = bits << 1;
        for (int stage = 0; stage < STAGES; stage++) begin
            level[stage + 1] = level[stage] | (level[stage] << (1 << stage));
        end
    end

    assign below = level[STAGES];

endmodule
