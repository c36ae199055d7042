// Read return crossbar: per port, the bank line picked by the issue record and the north output register (E4).
module tpf_rsp_xbar (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // ISSUED READS
    input  logic [1:0]          issue_valid,
    input  logic [1:0][1:0]     issue_bank,

    // BANK LINES, REGISTERED AT E3
    input  logic [3:0][511:0]   bank_rsp_data,

    // MATRIX UNIT
    output logic [1:0]          rsp_valid,
    output logic [1:0][511:0]   rsp_data
);

    for (genvar p = 0; p < 2; p++) begin : g_port
        logic       valid_e1;
        logic       valid_e2;
        logic       valid_e3;
        logic [1:0] bank_e1;
        logic [1:0] bank_e2;
        logic [1:0] bank_e3;
        logic       valid_e4;

        // ISSUE RECORD, E1 TO E3

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid_e1 <= 1'b0;
                valid_e2 <= 1'b0;
                valid_e3 <= 1'b0;
                valid_e4 <= 1'b0;
            end else begin
                valid_e1 <= issue_valid[p];
                valid_e2 <= valid_e1;
                valid_e3 <= valid_e2;
                valid_e4 <= valid_e3;
            end
        end

        always_ff @(posedge clk) begin
            bank_e1 <= issue_bank[p];
            bank_e2 <= bank_e1;
            bank_e3 <= bank_e2;
        end

        assign rsp_valid[p] = valid_e4;

        // E4: OUTPUT REGISTER, ONE CLOCK GATE PER QUARTER

        for (genvar k = 0; k < 4; k++) begin : g_quarter
            logic         quarter_clk;
            logic [127:0] quarter_q;

            tpf_clock_gate u_quarter_gate (
                .clk       (clk),
                .rst_n     (rst_n),
                .enable    (valid_e3),
                .scan_en   (scan_en),
                .gated_clk (quarter_clk)
            );

            always_ff @(posedge quarter_clk) begin
                quarter_q <= bank_rsp_data[bank_e3][128*k +: 128];
            end

            assign rsp_data[p][128*k +: 128] = quarter_q;
        end
    end

endmodule
