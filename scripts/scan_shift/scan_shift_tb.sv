`timescale 1ns/1ps

// Scan shift bench: one clock domain toggles with scan_en high while each chain takes its own pseudo-random bit stream.
module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;

    logic              clk = 1'b0;
    logic              apb_pclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [31:0]       stream [CHAINS];
    int                cycles = 4000;
    string             domain = "clk";

`ifdef SCAN_APB
    `SCAN_TOP dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .apb_pclk    (apb_pclk),
        .apb_presetn (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`else
    `SCAN_TOP dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // One 32-bit Galois LFSR a chain, each from its own seed.
    function automatic logic [31:0] step(input logic [31:0] state);
        return state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
    endfunction

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("domain=%s", domain));
        for (int c = 0; c < CHAINS; c++) begin
            stream[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
        end

        // The bit is set with the clock low, taken at the rising edge and the output read with the clock low again.
        for (int k = 0; k < cycles; k++) begin
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = stream[c][0];
                stream[c] = step(stream[c]);
            end
            #5;
            if (domain == "apb_pclk") begin
                apb_pclk = 1'b1;
            end else begin
                clk = 1'b1;
            end
            #5;
            clk = 1'b0;
            apb_pclk = 1'b0;
            #1;
            $display("S %h %h", 32'(scan_in), 32'(scan_out));
        end
        $display("SCAN_SHIFT_END");
        $finish;
    end

endmodule
