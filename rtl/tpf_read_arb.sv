// Read arbitration: sends each port's request to its bank and decides the loser when both ports want one bank.
module tpf_read_arb (
    // PORT REQUESTS
    input  logic [1:0]       request_valid,
    input  logic [1:0][9:0]  request_line,
    input  logic [1:0]       request_held,
    output logic [1:0]       lose,

    // ISSUED READS, FOR THE RETURN PATH
    output logic [1:0]       issue_valid,
    output logic [1:0][1:0]  issue_bank,

    // BANK READ INPUTS
    output logic [3:0]       bank_rd_valid,
    output logic [3:0][7:0]  bank_rd_row
);

    logic collide;
    logic port1_wins;

    // A held request beats a new one; otherwise port 0 wins.
    assign collide    = &request_valid & (request_line[0][1:0] == request_line[1][1:0]);
    assign port1_wins = request_held[1] & ~request_held[0];

    assign lose[0] = collide & port1_wins;
    assign lose[1] = collide & ~port1_wins;

    assign issue_valid   = request_valid & ~lose;
    assign issue_bank[0] = request_line[0][1:0];
    assign issue_bank[1] = request_line[1][1:0];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic from_port0;
        logic from_port1;

        assign from_port0 = issue_valid[0] & (issue_bank[0] == 2'(b));
        assign from_port1 = issue_valid[1] & (issue_bank[1] == 2'(b));

        assign bank_rd_valid[b] = from_port0 | from_port1;
        assign bank_rd_row[b]   = from_port0 ? request_line[0][9:2] : request_line[1][9:2];
    end

endmodule
