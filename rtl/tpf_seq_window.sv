// Miss window timer shared by the four slices.
module tpf_seq_window (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] cfg_miss_window,
    output logic        window_end
);

    logic [15:0] remaining;

    assign window_end = remaining == 16'd0;

    // A window length of zero is taken as one cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            remaining <= '0;
        end else if (window_end) begin
            remaining <= (cfg_miss_window == 16'd0) ? 16'd0 : cfg_miss_window - 16'd1;
        end else begin
            remaining <= remaining - 16'd1;
        end
    end

endmodule
