// Four-state model of the 256 x 128 single-port SRAM macro, starting unknown.
module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

    reg [127:0] memory [0:255];
    integer     row;

    // An unknown enable or address may have written any row, so every row becomes unknown.
    always @(posedge clk) begin
        if (ce_in !== 1'b0) begin
            if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
                if (we_in !== 1'b0) begin
                    for (row = 0; row < 256; row = row + 1) begin
                        memory[row] <= 128'bx;
                    end
                end
                rd_out <= 128'bx;
            end else begin
                if (we_in) begin
                    memory[addr_in] <= wd_in;
                end
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
