// Local copy of the run bit and hash masks that the sequencer treats as in force.
module tpf_seq_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_run,
    input  logic [41:0] cfg_hash_mask0,
    input  logic [41:0] cfg_hash_mask1,
    output logic        run,
    output logic [41:0] hash_mask0,
    output logic [41:0] hash_mask1,
    output logic        mask_change      // masks change at the next edge
);

    // The set takes force one cycle after the shadow registers, so a context
    // can be told in the same cycle that the slice it is computing goes stale.
    assign mask_change = (cfg_hash_mask0 != hash_mask0) | (cfg_hash_mask1 != hash_mask1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run <= 1'b0;
            hash_mask0 <= '0;
            hash_mask1 <= '0;
        end else begin
            run <= cfg_run;
            hash_mask0 <= cfg_hash_mask0;
            hash_mask1 <= cfg_hash_mask1;
        end
    end

endmodule
