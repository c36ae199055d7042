// Two-port 64x64 register file with each port clock gated by its enable.
module tpf_rf_64x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,

    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic read_clk;
    logic write_clk;

    // PORT CLOCKS
    tpf_clock_gate u_read_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (read_enable),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    tpf_clock_gate u_write_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // MACRO
    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
