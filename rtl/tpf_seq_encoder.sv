// One-hot to binary encoder built from balanced OR reductions.
module tpf_seq_encoder #(
    parameter int WIDTH = 64,
    parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
    input  logic [WIDTH-1:0]       onehot,
    output logic [INDEX_WIDTH-1:0] index
);

    always_comb begin
        for (int bit_number = 0; bit_number < INDEX_WIDTH; bit_number++) begin
            logic [WIDTH-1:0] select;
            for (int position = 0; position < WIDTH; position++) begin
                select[position] = onehot[position] & position[bit_number];
            end
            index[bit_number] = |select;
        end
    end

endmodule
