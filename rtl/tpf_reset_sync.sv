// Reset synchroniser: an asynchronous active-low reset leaves as a synchronous one, delayed two cycles on both edges.
module tpf_reset_sync (
    input  logic clk,
    input  logic reset_async_n,
    output logic reset_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage  <= reset_async_n;
        second_stage <= first_stage;
    end

    assign reset_n = second_stage;

endmodule
