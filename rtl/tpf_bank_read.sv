// Read path of a staging bank: request register, SRAM port sharing and the line register.
module tpf_bank_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // READ
    input  logic         rd_valid,
    input  logic [7:0]   rd_row,
    output logic [511:0] rsp_data,
    output logic         read_busy,         // read at E1 owns the SRAMs

    // WRITE FROM THE FILL QUEUE
    input  logic [3:0]   write_enable,      // already low while read_busy
    input  logic [7:0]   write_row,
    input  logic [511:0] write_data,

    // SRAM COLUMNS
    output logic [3:0]   sram_ce,
    output logic [3:0]   sram_we,
    output logic [31:0]  sram_addr,         // column k at [8k+7:8k]
    output logic [511:0] sram_wdata,
    input  logic [511:0] sram_rdata
);

    // E1: REQUEST REGISTER

    logic       read_e1;
    logic [7:0] row_e1;
    logic       read_e2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_e1 <= 1'b0;
            read_e2 <= 1'b0;
        end else begin
            read_e1 <= rd_valid;
            read_e2 <= read_e1;
        end
    end

    always_ff @(posedge clk) begin
        row_e1 <= rd_row;
    end

    assign read_busy = read_e1;

    // E2: SRAM ACCESS

    for (genvar k = 0; k < 4; k++) begin : g_column
        assign sram_ce[k]            = read_e1 | write_enable[k];
        assign sram_we[k]            = write_enable[k];
        assign sram_addr[8*k +: 8]   = read_e1 ? row_e1 : write_row;
        assign sram_wdata[128*k +: 128] = write_data[128*k +: 128];
    end

    // E3: LINE REGISTER

    for (genvar k = 0; k < 4; k++) begin : g_line
        logic line_clk;

        tpf_clock_gate u_line_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (read_e2),
            .scan_en   (scan_en),
            .gated_clk (line_clk)
        );

        logic [127:0] line_q;

        always_ff @(posedge line_clk) begin
            line_q <= sram_rdata[128*k +: 128];
        end

        assign rsp_data[128*k +: 128] = line_q;
    end

endmodule
