// Slice of a line address from two XOR masks, as a one-hot vector.
module tpf_seq_hash (
    input  logic [47:6] address,
    input  logic [41:0] mask0,
    input  logic [41:0] mask1,
    output logic [3:0]  slice
);

    logic [1:0] number;

    assign number[0] = ^(address & mask0);
    assign number[1] = ^(address & mask1);

    always_comb begin
        slice = '0;
        slice[number] = 1'b1;
    end

endmodule
