// Active descriptor context: request walk, precomputed next request and probe walk.
module tpf_seq_ctx #(
    parameter int PROBE_LEAD = 16
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // LOAD
    input  logic          offered,          // a staged descriptor waits for an idle context
    input  logic          load,
    input  logic [47:4]   load_base,
    input  logic [31:4]   load_stride,
    input  logic [7:0]    load_rows_m1,
    input  logic [1:0]    load_quarters_m1,
    input  logic [9:0]    load_line,
    input  logic [5:0]    load_slot,
    input  logic [47:4]   load_next_row_address,
    input  logic [47:6]   load_next_line,
    output logic          cursor_free,      // walk ended, the next descriptor may be read
    output logic          active,

    // MASKS IN FORCE
    input  logic [41:0]   hash_mask0,
    input  logic [41:0]   hash_mask1,
    input  logic          mask_change,

    // NEXT REQUEST
    output logic          request_valid,
    output logic [3:0]    request_slice,
    output logic [47:6]   request_address,
    output logic [21:0]   request_tag,
    output logic          request_row_end,
    output logic          request_generation,
    output logic [7:0]    request_rows_before,   // rows fully issued before this request
    output logic [8:0]    request_lines_before,  // line requests issued before this one
    input  logic          grant,
    input  logic          issued,           // granted in the cycle before

    // PROBE CANDIDATE
    output logic          probe_valid,
    output logic          probe_skip,       // candidate already requested
    output logic [47:6]   probe_address,
    output logic [4:0]    probe_lead,
    output logic          probe_generation,
    output logic          probe_issue,      // a request of the probe's descriptor was granted
    input  logic          probe_take,
    output logic [9:0]    probe_flush       // candidates of the old descriptor dropped at a load
);

    // ------------------------------------------------------------------
    // REQUEST WALK
    // ------------------------------------------------------------------

    logic [47:4] row_address;               // start of the row being walked
    logic [47:6] cursor_line;               // line of the next request
    logic        second;                    // second line of a straddling row is next
    logic [9:0]  row_line;
    logic [7:0]  rows_left;
    logic [31:4] stride;
    logic [1:0]  quarters_m1;
    logic [5:0]  slot;
    logic        more;
    logic        generation;
    logic [7:0]  rows_walked;
    logic [8:0]  lines_walked;
    logic        repeats;                   // the next request is to the line of the request before

    logic        buffer_valid;
    logic        fill;
    logic        walk_clk;
    logic        prepare;                   // the walk moved at the last edge

    // The loader brings the next addresses of a new descriptor, so the walk can move in the
    // cycle after a load.
    assign fill = more & ~buffer_valid & ~prepare;
    assign cursor_free = ~more;
    assign active = more | buffer_valid;

    // The load comes through the loader's priority over every context's state, too late for a
    // clock gate enable, whose gate is clocked about 200 ps before its registers. The gates open
    // whenever a staged descriptor waits and this context is idle, which the load implies, and
    // the registers behind them take the load on their data inputs.
    logic        may_load;

    assign may_load = offered & ~active;

    // Row shape
    logic [1:0]  first_quarter;
    logic [2:0]  end_quarter;               // first quarter plus length minus one
    logic        straddle;
    logic        row_end;
    logic        last;
    logic [3:0]  quarter_mask;

    assign first_quarter = row_address[5:4];
    assign end_quarter = {1'b0, first_quarter} + {1'b0, quarters_m1};
    assign straddle = end_quarter[2];
    assign row_end = second | ~straddle;
    assign last = row_end & (rows_left == 8'd0);

    // Line repeat
    // The next row starts on the last line of this row when the stride adds
    // no line to the row start, or exactly one after a straddling row.
    logic [1:0]  stride_lines;              // 0, 1, or 2 for two lines or more
    logic        quarter_carry;
    logic        row_repeats;

    assign stride_lines = (stride[31:7] != '0) ? 2'd2 : {1'b0, stride[6]};
    assign quarter_carry = ({1'b0, first_quarter} + {1'b0, stride[5:4]}) >= 3'd4;
    always_comb begin
        if (straddle) begin
            row_repeats = (stride_lines == 2'd0) ? quarter_carry : (stride_lines == 2'd1) & ~quarter_carry;
        end else begin
            row_repeats = (stride_lines == 2'd0) & ~quarter_carry;
        end
    end

    always_comb begin
        for (int quarter = 0; quarter < 4; quarter++) begin
            if (second) begin
                quarter_mask[quarter] = 3'(quarter) <= {1'b0, end_quarter[1:0]};
            end else begin
                quarter_mask[quarter] = (2'(quarter) >= first_quarter) & (3'(quarter) <= end_quarter);
            end
        end
    end

    // NEXT ADDRESSES
    // A context moves its walk at most every other cycle, so the next row
    // address and the next line are added up in the cycle after each move and
    // no adder is left in series with the walk select.
    logic [47:4] next_row_address;
    logic [47:6] next_line;
    logic        prepare_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prepare <= 1'b0;
        end else begin
            prepare <= fill;
        end
    end

    tpf_clock_gate u_prepare_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (may_load | prepare),
        .scan_en   (scan_en),
        .gated_clk (prepare_clk)
    );

    always_ff @(posedge prepare_clk) begin
        if (load) begin
            next_row_address <= load_next_row_address;
            next_line <= load_next_line;
        end else if (prepare) begin
            next_row_address <= row_address + {16'b0, stride};
            next_line <= cursor_line + 42'd1;
        end
    end

    // Walk registers
    tpf_clock_gate u_walk_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (may_load | fill),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
        if (load) begin
            row_address <= load_base;
            cursor_line <= load_base[47:6];
            second <= 1'b0;
            row_line <= load_line;
            rows_left <= load_rows_m1;
            stride <= load_stride;
            quarters_m1 <= load_quarters_m1;
            slot <= load_slot;
            rows_walked <= '0;
            lines_walked <= '0;
            repeats <= 1'b0;
        end else if (fill & straddle & ~second) begin
            cursor_line <= next_line;
            second <= 1'b1;
            lines_walked <= lines_walked + 9'd1;
            repeats <= 1'b0;
        end else if (fill) begin
            row_address <= next_row_address;
            cursor_line <= next_row_address[47:6];
            second <= 1'b0;
            row_line <= row_line + 10'd1;
            rows_left <= rows_left - 8'd1;
            rows_walked <= rows_walked + 8'd1;
            lines_walked <= lines_walked + 9'd1;
            repeats <= row_repeats;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            more <= 1'b0;
            generation <= 1'b0;
        end else if (load) begin
            more <= 1'b1;
            generation <= ~generation;
        end else if (fill & last) begin
            more <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // REQUEST BUFFER
    // ------------------------------------------------------------------

    logic buffer_clk;
    logic slice_valid;
    logic [3:0] slice_next;

    tpf_clock_gate u_buffer_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (fill),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        request_address <= cursor_line;
        request_tag <= {slot, row_line, first_quarter, quarter_mask};
        request_row_end <= row_end;
        request_generation <= generation;
        request_rows_before <= rows_walked;
        request_lines_before <= lines_walked;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
        end else begin
            buffer_valid <= fill | (buffer_valid & ~grant);
        end
    end

    // Slice is rehashed every cycle from the buffer, or from the walk while
    // the buffer fills. A mask change voids it for one cycle, so no request
    // leaves with a slice from masks that are no longer in force.
    tpf_seq_hash u_hash (
        .address (buffer_valid ? request_address : cursor_line),
        .mask0   (hash_mask0),
        .mask1   (hash_mask1),
        .slice   (slice_next)
    );

    always_ff @(posedge clk) begin
        request_slice <= slice_next;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slice_valid <= 1'b0;
        end else begin
            slice_valid <= ~mask_change & (fill | buffer_valid);
        end
    end

    assign request_valid = buffer_valid & slice_valid;

    // ------------------------------------------------------------------
    // PROBE WALK
    // ------------------------------------------------------------------

    logic [47:4] probe_row_address;
    logic        probe_second;
    logic [7:0]  probe_rows_left;
    logic        probe_more;
    logic        probe_repeats;             // same line as the request before
    logic [5:0]  index_lead;                // signed: probe index minus next request index
    logic        probe_pass;
    logic        probe_advance;
    logic        probe_walk_clk;

    logic        probe_straddle;
    logic        probe_last;
    logic        probe_prepare;             // the probe walk moved at the last edge
    logic        probe_ready;
    logic        probe_in_lead;

    assign probe_straddle = ({1'b0, probe_row_address[5:4]} + {1'b0, quarters_m1}) >= 3'd4;
    assign probe_last = (probe_second | ~probe_straddle) & (probe_rows_left == 8'd0);

    logic probe_quarter_carry;
    logic probe_row_repeats;

    assign probe_quarter_carry = ({1'b0, probe_row_address[5:4]} + {1'b0, stride[5:4]}) >= 3'd4;
    always_comb begin
        if (probe_straddle) begin
            probe_row_repeats = (stride_lines == 2'd0) ? probe_quarter_carry : (stride_lines == 2'd1) & ~probe_quarter_carry;
        end else begin
            probe_row_repeats = (stride_lines == 2'd0) & ~probe_quarter_carry;
        end
    end

    // A repeated line is no candidate. The walk passes it without a probe
    // or a count, but only inside the lead, so index_lead cannot overflow.
    assign probe_generation = generation;
    assign probe_issue = issued & (request_generation == generation);
    assign probe_ready = probe_more & ~probe_prepare;
    assign probe_in_lead = index_lead < 6'(PROBE_LEAD);
    assign probe_pass = probe_ready & probe_repeats & (index_lead[5] | probe_in_lead);
    assign probe_skip = probe_ready & ~probe_repeats & index_lead[5];
    assign probe_valid = probe_ready & ~probe_repeats & ~index_lead[5] & probe_in_lead;
    assign probe_lead = index_lead[4:0];
    assign probe_advance = probe_take | probe_skip | probe_pass;

    tpf_clock_gate u_probe_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (may_load | probe_advance),
        .scan_en   (scan_en),
        .gated_clk (probe_walk_clk)
    );

    // The probe walk also moves at most every other cycle. It prepares its
    // next addresses in the cycle after each move and after a load, so a new
    // descriptor's first probe comes a cycle after its load.
    logic [47:4] probe_next_row_address;
    logic [47:6] probe_next_line;
    logic        probe_prepare_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            probe_prepare <= 1'b0;
        end else begin
            probe_prepare <= load | probe_advance;
        end
    end

    tpf_clock_gate u_probe_prepare_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (probe_prepare),
        .scan_en   (scan_en),
        .gated_clk (probe_prepare_clk)
    );

    always_ff @(posedge probe_prepare_clk) begin
        probe_next_row_address <= probe_row_address + {16'b0, stride};
        probe_next_line <= probe_address + 42'd1;
    end

    // The probe walk repeats the request walk on its own registers.
    always_ff @(posedge probe_walk_clk) begin
        if (load) begin
            probe_row_address <= load_base;
            probe_address <= load_base[47:6];
            probe_second <= 1'b0;
            probe_rows_left <= load_rows_m1;
            probe_repeats <= 1'b0;
        end else if (probe_advance & probe_straddle & ~probe_second) begin
            probe_address <= probe_next_line;
            probe_second <= 1'b1;
            probe_repeats <= 1'b0;
        end else if (probe_advance) begin
            probe_row_address <= probe_next_row_address;
            probe_address <= probe_next_row_address[47:6];
            probe_second <= 1'b0;
            probe_rows_left <= probe_rows_left - 8'd1;
            probe_repeats <= probe_row_repeats;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            probe_more <= 1'b0;
            index_lead <= '0;
        end else if (load) begin
            probe_more <= 1'b1;
            index_lead <= '0;
        end else if (probe_advance) begin
            probe_more <= ~probe_last;
            index_lead <= index_lead + 6'd1 - 6'(probe_issue);
        end else begin
            index_lead <= index_lead - 6'(probe_issue);
        end
    end

    // ------------------------------------------------------------------
    // CANDIDATE ACCOUNT
    // ------------------------------------------------------------------

    // A load can come while the probe walk still has candidates of the old
    // descriptor, because a stalled probe port never holds back the request
    // walk. The request walk counts the candidates and the probe walk counts
    // those it ends, so the rest are counted as dropped in the cycle after the
    // load. The probe walk can run ahead, so the difference is signed.
    logic [10:0] unprobed;
    logic        counted;
    logic        ended;
    logic [9:0]  flush_count;
    logic        flush_ended;

    assign counted = fill & ~repeats;
    assign ended = probe_take | probe_skip;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unprobed <= '0;
            flush_count <= '0;
            flush_ended <= 1'b0;
        end else begin
            if (load) begin
                unprobed <= '0;
            end else begin
                unprobed <= unprobed + 11'(counted) - 11'(ended);
            end
            flush_count <= load ? unprobed[9:0] : '0;
            flush_ended <= load & ended;
        end
    end

    assign probe_flush = flush_count - 10'(flush_ended);

endmodule
