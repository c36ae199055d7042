// Issue decision: one request per cycle, loaded into the output register of its slice one cycle later.
module tpf_seq_issue #(
    parameter int NUM_CTX = 8
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      run,

    // CONTEXT REQUESTS
    input  logic [NUM_CTX-1:0]        request_valid,
    input  logic [NUM_CTX-1:0][3:0]   request_slice,
    input  logic [NUM_CTX-1:0][41:0]  request_address,
    input  logic [NUM_CTX-1:0][21:0]  request_tag,
    input  logic [NUM_CTX-1:0]        request_row_end,
    output logic [NUM_CTX-1:0]        grant,

    // THROTTLE
    input  logic [3:0]                slice_ok,      // credit and allowance
    output logic [3:0]                slice_issue,

    // SLICE REQUEST REGISTERS
    output logic [3:0]                req_valid,
    output logic [3:0][41:0]          req_address,
    output logic [3:0][21:0]          req_tag,

    // ISSUED REQUEST, ONE CYCLE AFTER THE GRANT
    output logic                      issued,
    output logic [5:0]                issued_slot,
    output logic                      issued_row_end,
    output logic [NUM_CTX-1:0]        issued_context
);

    // ------------------------------------------------------------------
    // DECISION
    // ------------------------------------------------------------------

    logic [NUM_CTX-1:0] eligible;

    always_comb begin
        for (int context_index = 0; context_index < NUM_CTX; context_index++) begin
            eligible[context_index] = run & request_valid[context_index]
                                    & (|(request_slice[context_index] & slice_ok));
        end
    end

    tpf_seq_arbiter #(.WIDTH(NUM_CTX)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (eligible),
        .advance (|eligible),
        .grant   (grant)
    );

    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            logic [NUM_CTX-1:0] column;
            for (int context_index = 0; context_index < NUM_CTX; context_index++) begin
                column[context_index] = grant[context_index] & request_slice[context_index][slice];
            end
            slice_issue[slice] = |column;
        end
    end

    // The decision is registered and the request is selected in the next
    // cycle, so the wide select stays out of the arbitration cycle. The
    // granted context keeps the request in its buffer through that cycle,
    // because it refills only at the edge that ends it.
    logic [3:0] slice_load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued <= 1'b0;
            issued_context <= '0;
            slice_load <= '0;
        end else begin
            issued <= |grant;
            issued_context <= grant;
            slice_load <= slice_issue;
        end
    end

    // ------------------------------------------------------------------
    // SELECTED REQUEST
    // ------------------------------------------------------------------

    // Each bit is an OR reduction over the contexts, so the select stays balanced.
    logic [41:0] address;
    logic [21:0] tag;

    always_comb begin
        for (int bit_number = 0; bit_number < 42; bit_number++) begin
            logic [NUM_CTX-1:0] column;
            for (int context_index = 0; context_index < NUM_CTX; context_index++) begin
                column[context_index] = issued_context[context_index] & request_address[context_index][bit_number];
            end
            address[bit_number] = |column;
        end
        for (int bit_number = 0; bit_number < 22; bit_number++) begin
            logic [NUM_CTX-1:0] column;
            for (int context_index = 0; context_index < NUM_CTX; context_index++) begin
                column[context_index] = issued_context[context_index] & request_tag[context_index][bit_number];
            end
            tag[bit_number] = |column;
        end
        issued_row_end = |(issued_context & request_row_end);
    end

    assign issued_slot = tag[21:16];

    // ------------------------------------------------------------------
    // SLICE REQUEST REGISTERS
    // ------------------------------------------------------------------

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        logic        request_clk;
        logic [41:0] stored_address;
        logic [21:0] stored_tag;

        tpf_clock_gate u_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (slice_load[slice]),
            .scan_en   (scan_en),
            .gated_clk (request_clk)
        );

        always_ff @(posedge request_clk) begin
            stored_address <= address;
            stored_tag <= tag;
        end

        assign req_address[slice] = stored_address;
        assign req_tag[slice] = stored_tag;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                req_valid[slice] <= 1'b0;
            end else begin
                req_valid[slice] <= slice_load[slice];
            end
        end
    end

endmodule
