// Completion: per-slot quarter down-counters fed by the bank write events.
module tpf_seq_cpl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // SLOT LOAD FROM INTAKE
    input  logic        load_valid,
    input  logic [5:0]  load_slot,
    input  logic [10:0] load_count,
    input  logic [5:0]  load_id,
    input  logic        load_error,

    // BANK WRITE EVENTS
    input  logic [3:0]       event_valid,
    input  logic [3:0][5:0]  event_slot,
    input  logic [3:0][2:0]  event_count,

    // COMPLETION PORT
    output logic        mu_cpl_valid,
    output logic [5:0]  mu_cpl_id,
    output logic        mu_cpl_err,
    output logic [5:0]  release_slot,     // valid with mu_cpl_valid
    output logic [63:0] release_onehot    // zero without a completion
);

    // EVENT REGISTERS
    logic [3:0]      valid_in;
    logic [3:0][5:0] slot_in;
    logic [3:0][2:0] count_in;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_in <= '0;
        end else begin
            valid_in <= event_valid;
        end
    end

    always_ff @(posedge clk) begin
        slot_in <= event_slot;
        count_in <= event_count;
    end

    // QUARTERS WRITTEN PER SLOT
    // Up to four events can name one slot, so each slot sums all four
    // before its counter sees the total in the next cycle.
    logic [63:0][4:0] written;
    logic [63:0][4:0] written_next;

    always_comb begin
        for (int slot = 0; slot < 64; slot++) begin
            written_next[slot] = '0;
            for (int bank = 0; bank < 4; bank++) begin
                if (valid_in[bank] && (slot_in[bank] == 6'(slot))) begin
                    written_next[slot] = written_next[slot] + 5'(count_in[bank]);
                end
            end
        end
    end

    // No reset is needed, because the event registers are cleared first.
    always_ff @(posedge clk) begin
        written <= written_next;
    end

    // SLOT COUNTERS
    logic [63:0]  live;                    // loaded and not yet completed
    logic [63:0]  zero_next;               // counter is zero after this edge
    logic [63:0]  done;                    // live with its counter at zero
    logic [63:0]  error;
    logic [63:0][5:0] slot_id;
    logic [63:0]  pick;
    logic [63:0]  load_onehot;

    always_comb begin
        load_onehot = '0;
        load_onehot[load_slot] = load_valid;
    end

    for (genvar slot = 0; slot < 64; slot++) begin : g_slot
        logic        slot_clk;
        logic [10:0] remaining;
        logic [5:0]  id;
        logic        illegal;

        tpf_clock_gate u_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (load_onehot[slot] | (|written[slot])),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            if (load_onehot[slot]) begin
                remaining <= load_count;
                id <= load_id;
                illegal <= load_error;
            end else begin
                remaining <= remaining - 11'(written[slot]);
            end
        end

        // The zero test is made on the next count, so that the completion
        // pick starts from a register.
        assign zero_next[slot] = load_onehot[slot] ? (load_count == 11'd0) : (remaining == 11'(written[slot]));
        assign error[slot] = illegal;
        assign slot_id[slot] = id;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live <= '0;
            done <= '0;
        end else begin
            live <= (live & ~pick) | load_onehot;
            done <= ((live & ~pick) | load_onehot) & zero_next;
        end
    end

    // ------------------------------------------------------------------
    // CANDIDATE OF EACH GROUP OF EIGHT SLOTS
    // ------------------------------------------------------------------

    // Each group keeps one registered candidate, taken round robin among its
    // done slots. The candidate of a group picked in this cycle is still in
    // done, so the next candidate is also searched without it and the pick
    // only selects between the two searches.
    logic [7:0]      candidate_valid;
    logic [7:0][7:0] candidate_member;
    logic [7:0][2:0] candidate_index;
    logic [7:0][5:0] candidate_id;
    logic [7:0]      candidate_error;
    logic [7:0]      group_pick;

    for (genvar group = 0; group < 8; group++) begin : g_group
        logic [7:0] requests;
        logic [7:0] above;                  // members above the last one picked
        logic [7:0] above_candidate;        // members above the candidate
        logic [7:0] kept_member;
        logic [7:0] taken_member;
        logic [7:0] kept_requests;
        logic [7:0] taken_requests;
        logic [7:0] masked_below;
        logic [7:0] plain_below;
        logic [7:0] taken_masked_below;
        logic [7:0] taken_plain_below;
        logic [7:0] masked;
        logic [7:0] taken_masked;
        logic [7:0] next_member;
        logic [2:0] next_index;
        logic [5:0] next_id;
        logic       next_error;

        assign requests = done[8 * group +: 8];
        assign kept_requests = requests;
        assign taken_requests = requests & ~candidate_member[group];

        tpf_seq_prefix #(.WIDTH(8)) u_above (
            .bits  (candidate_member[group]),
            .below (above_candidate)
        );

        // Search while the group keeps its candidate
        assign masked = kept_requests & above;

        tpf_seq_prefix #(.WIDTH(8)) u_masked (
            .bits  (masked),
            .below (masked_below)
        );

        tpf_seq_prefix #(.WIDTH(8)) u_plain (
            .bits  (kept_requests),
            .below (plain_below)
        );

        assign kept_member = (|masked) ? (masked & ~masked_below) : (kept_requests & ~plain_below);

        // Search after the candidate is picked
        assign taken_masked = taken_requests & above_candidate;

        tpf_seq_prefix #(.WIDTH(8)) u_taken_masked (
            .bits  (taken_masked),
            .below (taken_masked_below)
        );

        tpf_seq_prefix #(.WIDTH(8)) u_taken_plain (
            .bits  (taken_requests),
            .below (taken_plain_below)
        );

        assign taken_member = (|taken_masked) ? (taken_masked & ~taken_masked_below) : (taken_requests & ~taken_plain_below);

        // The pick selects
        assign next_member = group_pick[group] ? taken_member : kept_member;

        tpf_seq_encoder #(.WIDTH(8)) u_encoder (
            .onehot (next_member),
            .index  (next_index)
        );

        always_comb begin
            next_id = '0;
            next_error = 1'b0;
            for (int member = 0; member < 8; member++) begin
                next_id = next_id | (slot_id[8 * group + member] & {6{next_member[member]}});
                next_error = next_error | (error[8 * group + member] & next_member[member]);
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                above <= '0;
                candidate_valid[group] <= 1'b0;
                candidate_member[group] <= '0;
            end else begin
                if (group_pick[group]) begin
                    above <= above_candidate;
                end
                candidate_valid[group] <= |next_member;
                candidate_member[group] <= next_member;
            end
        end

        always_ff @(posedge clk) begin
            candidate_index[group] <= next_index;
            candidate_id[group] <= next_id;
            candidate_error[group] <= next_error;
        end
    end

    // ------------------------------------------------------------------
    // ONE COMPLETION PER CYCLE
    // ------------------------------------------------------------------

    tpf_seq_arbiter #(.WIDTH(8)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (candidate_valid),
        .advance (|candidate_valid),
        .grant   (group_pick)
    );

    logic [2:0] picked_group;
    logic [2:0] picked_member;
    logic [5:0] picked_id;
    logic       picked_error;

    tpf_seq_encoder #(.WIDTH(8)) u_group_encoder (
        .onehot (group_pick),
        .index  (picked_group)
    );

    always_comb begin
        picked_member = '0;
        picked_id = '0;
        picked_error = 1'b0;
        for (int group = 0; group < 8; group++) begin
            pick[8 * group +: 8] = candidate_member[group] & {8{group_pick[group]}};
            picked_member = picked_member | (candidate_index[group] & {3{group_pick[group]}});
            picked_id = picked_id | (candidate_id[group] & {6{group_pick[group]}});
            picked_error = picked_error | (candidate_error[group] & group_pick[group]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mu_cpl_valid <= 1'b0;
            release_onehot <= '0;
        end else begin
            mu_cpl_valid <= |candidate_valid;
            release_onehot <= pick;
        end
    end

    // The completion id and error are reset too, so no control output is unknown after reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mu_cpl_id <= '0;
            mu_cpl_err <= 1'b0;
        end else if (|candidate_valid) begin
            mu_cpl_id <= picked_id;
            mu_cpl_err <= picked_error;
        end
    end

    always_ff @(posedge clk) begin
        if (|candidate_valid) begin
            release_slot <= {picked_group, picked_member};
        end
    end

endmodule
