// A buffer on each D bit of a register, so that synthesis keeps it apart from equal ones.
module \$dff (CLK, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1'b1;
    input CLK;
    input [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;

    wire [WIDTH-1:0] buffered;

    genvar index;
    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : bits
            BUFx2_ASAP7_75t_L split_buffer (
                .A (D[index]),
                .Y (buffered[index])
            );
        end
    endgenerate

    \$dff #(
        .WIDTH        (WIDTH),
        .CLK_POLARITY (CLK_POLARITY)
    ) _TECHMAP_REPLACE_ (
        .CLK (CLK),
        .D   (buffered),
        .Q   (Q)
    );
endmodule
