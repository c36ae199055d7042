// Fill crossbar: a skid buffer per slice port and a round-robin pick per bank among the slices whose head beat targets it.
module tpf_fill_xbar (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // SLICE PORTS
    input  logic [3:0]           slice_fill_valid,
    output logic [3:0]           slice_fill_ready,
    input  logic [3:0]           slice_fill_beat,
    input  logic [3:0][21:0]     slice_fill_tag,
    input  logic [3:0][255:0]    slice_fill_data,

    // BANK FILL INPUTS
    output logic [3:0]           bank_fill_valid,
    input  logic [3:0]           bank_fill_ready,
    output logic [3:0]           bank_fill_beat,
    output logic [3:0][21:0]     bank_fill_tag,
    output logic [3:0][255:0]    bank_fill_data
);

    logic [3:0]        head_valid;
    logic [3:0]        head_beat;
    logic [3:0][21:0]  head_tag;
    logic [3:0][255:0] head_data;
    logic [3:0]        head_take;

    // SKID BUFFERS

    for (genvar s = 0; s < 4; s++) begin : g_slice
        tpf_fill_skid u_skid (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .fill_valid (slice_fill_valid[s]),
            .fill_ready (slice_fill_ready[s]),
            .fill_beat  (slice_fill_beat[s]),
            .fill_tag   (slice_fill_tag[s]),
            .fill_data  (slice_fill_data[s]),
            .head_valid (head_valid[s]),
            .head_beat  (head_beat[s]),
            .head_tag   (head_tag[s]),
            .head_data  (head_data[s]),
            .head_take  (head_take[s])
        );
    end

    // BANK PICK

    logic [3:0][3:0] grant;    // [bank][slice]

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [3:0] request;
        logic [2:0] last;       // slice granted last, one-hot; all clear for slice 3
        logic [3:0] above;      // slices after the last granted one
        logic [3:0] request_above;

        // Bank of a beat is line[1:0] of its tag.
        for (genvar s = 0; s < 4; s++) begin : g_request
            assign request[s] = head_valid[s] & (head_tag[s][7:6] == 2'(b));
        end

        // Round robin: the first requester after the last granted slice, else the first requester.
        assign above[0] = 1'b0;
        assign above[1] = last[0];
        assign above[2] = |last[1:0];
        assign above[3] = |last[2:0];
        assign request_above = request & above;

        always_comb begin
            grant[b] = '0;
            if (|request_above) begin
                grant[b] = request_above & ~(request_above - 4'd1);
            end else begin
                grant[b] = request & ~(request - 4'd1);
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                last <= '0;
            end else if (bank_fill_valid[b] & bank_fill_ready[b]) begin
                last <= grant[b][2:0];
            end
        end

        assign bank_fill_valid[b] = |request;

        always_comb begin
            bank_fill_beat[b] = 1'b0;
            bank_fill_tag[b]  = '0;
            bank_fill_data[b] = '0;
            for (int s = 0; s < 4; s++) begin
                bank_fill_beat[b] = bank_fill_beat[b] | (grant[b][s] & head_beat[s]);
                bank_fill_tag[b]  = bank_fill_tag[b] | ({22{grant[b][s]}} & head_tag[s]);
                bank_fill_data[b] = bank_fill_data[b] | ({256{grant[b][s]}} & head_data[s]);
            end
        end
    end

    // A head beat leaves when its bank takes it.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            head_take[s] = 1'b0;
            for (int b = 0; b < 4; b++) begin
                head_take[s] = head_take[s] | (grant[b][s] & bank_fill_ready[b]);
            end
        end
    end

endmodule
