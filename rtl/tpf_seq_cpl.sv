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
    output logic [5:0]  release_slot      // valid with mu_cpl_valid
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

    // ONE COMPLETION PER CYCLE
    tpf_seq_arbiter #(.WIDTH(64)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (done),
        .advance (|done),
        .grant   (pick)
    );

    logic [5:0] picked_slot;
    logic [5:0] picked_id;

    tpf_seq_encoder #(.WIDTH(64)) u_slot_encoder (
        .onehot (pick),
        .index  (picked_slot)
    );

    always_comb begin
        for (int bit_number = 0; bit_number < 6; bit_number++) begin
            logic [63:0] column;
            for (int slot = 0; slot < 64; slot++) begin
                column[slot] = pick[slot] & slot_id[slot][bit_number];
            end
            picked_id[bit_number] = |column;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mu_cpl_valid <= 1'b0;
        end else begin
            mu_cpl_valid <= |done;
        end
    end

    always_ff @(posedge clk) begin
        if (|done) begin
            mu_cpl_id <= picked_id;
            mu_cpl_err <= |(pick & error);
            release_slot <= picked_slot;
        end
    end

endmodule
