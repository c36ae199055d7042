// Probe selection over the contexts and a two-entry probe output queue.
module tpf_seq_probe #(
    parameter int NUM_CTX = 8
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      run,

    // CONTEXT CANDIDATES
    input  logic [NUM_CTX-1:0]        candidate_valid,
    input  logic [NUM_CTX-1:0]        candidate_skip,
    input  logic [NUM_CTX-1:0][41:0]  candidate_address,
    input  logic [NUM_CTX-1:0][4:0]   candidate_lead,
    input  logic [NUM_CTX-1:0]        candidate_generation,
    input  logic [NUM_CTX-1:0]        candidate_issue,
    input  logic [NUM_CTX-1:0][9:0]   candidate_flush,      // nonzero for one context at most
    output logic [NUM_CTX-1:0]        take,

    // ISSUE OF EACH CONTEXT, ONE CYCLE AFTER THE GRANT
    input  logic [NUM_CTX-1:0]        issued,
    input  logic [NUM_CTX-1:0]        request_generation,

    // PROBE PORT
    output logic                      prb_valid,
    input  logic                      prb_ready,
    output logic [47:6]               prb_addr,

    // STATUS
    output logic                      sent,
    output logic [9:0]                skipped
);

    // An entry tracks how many requests of its descriptor are still ahead of
    // it and is dropped in the cycle in which that number would go negative.
    typedef struct packed {
        logic [41:0]        address;
        logic [NUM_CTX-1:0] owner;
        logic               generation;
        logic [4:0]         lead;
    } entry_t;

    entry_t output_entry;
    entry_t spare_entry;
    logic   output_valid;
    logic   spare_valid;

    // SELECTION
    logic [NUM_CTX-1:0] pick;

    tpf_seq_arbiter #(.WIDTH(NUM_CTX)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (candidate_valid & {NUM_CTX{run & ~spare_valid}}),
        .advance (|pick),
        .grant   (pick)
    );

    assign take = pick;

    entry_t picked;
    logic   picked_valid;
    logic   picked_issue;
    logic   picked_drop;

    always_comb begin
        picked.address = '0;
        picked.lead = '0;
        for (int bit_number = 0; bit_number < 42; bit_number++) begin
            logic [NUM_CTX-1:0] column;
            for (int context_index = 0; context_index < NUM_CTX; context_index++) begin
                column[context_index] = pick[context_index] & candidate_address[context_index][bit_number];
            end
            picked.address[bit_number] = |column;
        end
        for (int bit_number = 0; bit_number < 5; bit_number++) begin
            logic [NUM_CTX-1:0] column;
            for (int context_index = 0; context_index < NUM_CTX; context_index++) begin
                column[context_index] = pick[context_index] & candidate_lead[context_index][bit_number];
            end
            picked.lead[bit_number] = |column;
        end
        picked.owner = pick;
        picked.generation = |(pick & candidate_generation);
        picked_issue = |(pick & candidate_issue);
        picked_drop = picked_issue & (picked.lead == 5'd0);
        picked_valid = (|pick) & ~picked_drop;
        if (picked_issue) begin
            picked.lead = picked.lead - 5'd1;
        end
    end

    // ENTRY TRACKING
    logic output_issue;
    logic spare_issue;
    logic output_stale;
    logic spare_stale;
    logic output_taken;
    logic output_free;

    assign output_issue = |(output_entry.owner & issued & ~(request_generation ^ {NUM_CTX{output_entry.generation}}));
    assign spare_issue = |(spare_entry.owner & issued & ~(request_generation ^ {NUM_CTX{spare_entry.generation}}));
    assign output_stale = output_valid & output_issue & (output_entry.lead == 5'd0);
    assign spare_stale = spare_valid & spare_issue & (spare_entry.lead == 5'd0);
    assign output_taken = output_valid & prb_ready;
    assign output_free = ~output_valid | output_taken | output_stale;

    entry_t spare_aged;
    logic [4:0] output_aged_lead;

    always_comb begin
        spare_aged = spare_entry;
        spare_aged.lead = spare_entry.lead - 5'(spare_issue);
        output_aged_lead = output_entry.lead - 5'(output_issue);
    end

    // QUEUE
    // The spare entry takes a pick while the port stalls, so the selection
    // never waits on prb_ready and probes can leave back to back.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!run) begin
            output_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= spare_valid ? ~spare_stale : picked_valid;
            spare_valid <= 1'b0;
        end else begin
            output_valid <= 1'b1;
            spare_valid <= spare_valid ? ~spare_stale : picked_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            output_entry <= spare_valid ? spare_aged : picked;
        end else begin
            output_entry.lead <= output_aged_lead;
        end
        if (output_free | spare_valid) begin
            spare_entry <= spare_aged;
        end else begin
            spare_entry <= picked;
        end
    end

    assign prb_valid = output_valid;
    assign prb_addr = output_entry.address;

    // STATUS
    // Entries that a falling run clears are counted as dropped too.
    logic [NUM_CTX+2:0] dropped;
    logic [9:0]         flushed;
    logic               output_cleared;
    logic               spare_cleared;
    logic [9:0]         flush_any;

    assign sent = output_taken;
    assign output_cleared = ~run & output_valid & ~output_taken & ~output_stale;
    assign spare_cleared = ~run & spare_valid & ~spare_stale;

    always_comb begin
        flush_any = '0;
        for (int context_index = 0; context_index < NUM_CTX; context_index++) begin
            flush_any = flush_any | candidate_flush[context_index];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropped <= '0;
            flushed <= '0;
        end else begin
            dropped <= {candidate_skip, picked_drop, (output_stale & ~output_taken) | output_cleared, spare_stale | spare_cleared};
            flushed <= flush_any;
        end
    end

    always_comb begin
        skipped = flushed;
        for (int index = 0; index < NUM_CTX + 3; index++) begin
            skipped = skipped + 10'(dropped[index]);
        end
    end

endmodule
