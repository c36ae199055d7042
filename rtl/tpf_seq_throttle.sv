// Per-slice credit counter, token bucket and miss-window rate reduction.
module tpf_seq_throttle (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    input  logic        credit_return,
    input  logic        hit_valid,
    input  logic        hit_miss,
    input  logic        issue,            // late in the cycle

    input  logic [4:0]  rate,
    input  logic [4:0]  reduced_rate,
    input  logic [7:0]  burst,
    input  logic [15:0] miss_threshold,
    input  logic        window_end,

    output logic        ok,
    output logic        miss,             // one cycle after the hit report
    output logic        throttled         // a window at reduced rate ended
);

    // ------------------------------------------------------------------
    // CREDITS
    // ------------------------------------------------------------------

    // A far slice's credit return reaches the pin late in the cycle, so it
    // goes straight into a flop and the counter adds it one cycle later. The
    // registered return is ORed into ok, so a credit can still be used in the
    // cycle after its return.
    logic       credit_in;
    logic [6:0] credits;                  // credits held, less the one in credit_in
    logic [6:0] credits_up;
    logic [6:0] credits_down;
    logic       one_or_more;              // credits plus credit_in at least 1
    logic       two_or_more;              // credits plus credit_in at least 2
    logic       credit_left;              // at least one credit after this cycle's issue

    assign credits_up = credits + 7'd1;
    assign credits_down = credits - 7'd1;
    assign one_or_more = (credits != 7'd0) | credit_in;
    assign two_or_more = (credits >= 7'd2) | ((credits != 7'd0) & credit_in);

    // The issue arrives late, so each outcome is prepared and it only selects.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
            credits <= '0;
            credit_left <= 1'b0;
        end else begin
            credit_in <= credit_return;
            case ({credit_in, issue})
                2'b10:   credits <= credits_up;
                2'b01:   credits <= credits_down;
                default: credits <= credits;
            endcase
            credit_left <= issue ? two_or_more : one_or_more;
        end
    end

    // ------------------------------------------------------------------
    // MISS WINDOW
    // ------------------------------------------------------------------

    logic [15:0] misses;
    logic        exceeded;
    logic        over;
    logic        reduced;
    logic        reduced_next;
    logic [15:0] threshold;

    // A local copy, so the shadow configuration does not feed the compare.
    always_ff @(posedge clk) begin
        threshold <= miss_threshold;
    end

    assign over = miss & (misses >= threshold);
    assign throttled = window_end & reduced;
    assign reduced_next = window_end ? (exceeded | over) : reduced;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            miss <= 1'b0;
            misses <= '0;
            exceeded <= 1'b0;
            reduced <= 1'b0;
        end else begin
            miss <= hit_valid & hit_miss;
            reduced <= reduced_next;
            if (window_end) begin
                misses <= '0;
                exceeded <= 1'b0;
            end else begin
                misses <= misses + 16'(miss);
                exceeded <= exceeded | over;
            end
        end
    end

    // ------------------------------------------------------------------
    // TOKEN BUCKET (sixteenths of a line)
    // ------------------------------------------------------------------

    // The rate and the capacity are held in local registers, so the shadow
    // configuration does not feed the bucket adders in the same cycle. The
    // rate follows reduced_next, so a window starts at its own rate.
    logic [4:0]  rate_in_force;
    logic [11:0] capacity;
    logic [11:0] tokens;
    logic [12:0] sum_idle;
    logic [12:0] sum_issue;
    logic [11:0] tokens_idle;
    logic [11:0] tokens_issue;
    logic        allowance;

    always_ff @(posedge clk) begin
        rate_in_force <= reduced_next ? reduced_rate : rate;
        capacity <= {burst, 4'b0000};
    end

    assign sum_idle = {1'b0, tokens} + {8'b0, rate_in_force};
    assign sum_issue = {1'b0, tokens} - 13'd16 + {8'b0, rate_in_force};
    assign tokens_idle = (sum_idle > {1'b0, capacity}) ? capacity : sum_idle[11:0];
    assign tokens_issue = (sum_issue > {1'b0, capacity}) ? capacity : sum_issue[11:0];

    // After reset the bucket is held full, from the shadow's BURST itself, since the set that
    // brings RUN may also bring BURST and the capacity register follows it one cycle late. From
    // the first cycle with RUN set it follows the rule, also while RUN is clear again.
    logic fresh;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fresh <= 1'b1;
        end else begin
            fresh <= fresh & ~run;
        end
    end

    always_ff @(posedge clk) begin
        if (fresh & ~run) begin
            tokens <= {burst, 4'b0000};
            allowance <= |burst;
        end else if (issue) begin
            tokens <= tokens_issue;
            allowance <= |tokens_issue[11:4];
        end else begin
            tokens <= tokens_idle;
            allowance <= |tokens_idle[11:4];
        end
    end

    // ------------------------------------------------------------------
    // CREDIT AND ALLOWANCE
    // ------------------------------------------------------------------

    assign ok = (credit_left | credit_in) & allowance;

endmodule
