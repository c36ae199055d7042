// Reset synchroniser: an asynchronous active-low reset leaves as a synchronous one of at least two cycles, delayed two cycles on both edges.
module tpf_reset_sync (
    input  logic clk,
    input  logic reset_async_n,
    output logic reset_n
);

    logic first_stage;
    logic second_stage;
    logic second_last;
    logic second_before;

    always_ff @(posedge clk) begin
        first_stage   <= reset_async_n;
        second_stage  <= first_stage;
        second_last   <= second_stage;
        second_before <= second_last;
    end

    // A pulse that one edge sampled would give a one-cycle reset, which ends before a neighbour
    // driving a handshake has seen it. Such a reset is held for a second cycle. A longer one ends
    // as the second stage rises.
    assign reset_n = second_stage & (second_last | ~second_before);

endmodule
