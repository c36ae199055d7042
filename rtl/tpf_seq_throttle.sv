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

    // CREDITS
    logic [6:0] credits;
    logic       credit_ok;

    // The issue arrives late, so both outcomes are prepared and it only selects.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= '0;
            credit_ok <= 1'b0;
        end else begin
            credits <= credits + 7'(credit_return) - 7'(issue);
            credit_ok <= credit_return | (credits >= 7'd2) | ((credits == 7'd1) & ~issue);
        end
    end

    // TOKEN BUCKET (sixteenths of a line)
    logic        reduced;
    logic [4:0]  rate_in_force;
    logic [11:0] capacity;
    logic [11:0] tokens;
    logic [12:0] sum_idle;
    logic [12:0] sum_issue;
    logic [11:0] tokens_idle;
    logic [11:0] tokens_issue;
    logic        allowance;

    assign rate_in_force = reduced ? reduced_rate : rate;
    assign capacity = {burst, 4'b0000};
    assign sum_idle = {1'b0, tokens} + {8'b0, rate_in_force};
    assign sum_issue = {1'b0, tokens} - 13'd16 + {8'b0, rate_in_force};
    assign tokens_idle = (sum_idle > {1'b0, capacity}) ? capacity : sum_idle[11:0];
    assign tokens_issue = (sum_issue > {1'b0, capacity}) ? capacity : sum_issue[11:0];

    // The bucket is held full while RUN is clear, which also fills it after reset.
    always_ff @(posedge clk) begin
        if (!run) begin
            tokens <= capacity;
            allowance <= |capacity[11:4];
        end else if (issue) begin
            tokens <= tokens_issue;
            allowance <= |tokens_issue[11:4];
        end else begin
            tokens <= tokens_idle;
            allowance <= |tokens_idle[11:4];
        end
    end

    assign ok = credit_ok & allowance;

    // MISS WINDOW
    logic [15:0] misses;
    logic        exceeded;
    logic        over;

    assign over = miss & (misses >= miss_threshold);
    assign throttled = window_end & reduced;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            miss <= 1'b0;
            misses <= '0;
            exceeded <= 1'b0;
            reduced <= 1'b0;
        end else begin
            miss <= hit_valid & hit_miss;
            if (window_end) begin
                misses <= '0;
                exceeded <= 1'b0;
                reduced <= exceeded | over;
            end else begin
                misses <= misses + 16'(miss);
                exceeded <= exceeded | over;
            end
        end
    end

endmodule
