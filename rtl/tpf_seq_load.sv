// Context loader: reads the oldest queued descriptor into a context that holds no request.
module tpf_seq_load #(
    parameter int NUM_CTX = 8
) (
    input  logic               clk,
    input  logic               rst_n,

    // ARRIVAL ORDER
    input  logic               order_empty,
    input  logic [5:0]         order_head,
    output logic               order_pop,

    // QUEUE READ (SRAM 0 AND 1)
    output logic               read_enable,
    output logic [5:0]         read_address,

    // CONTEXTS
    input  logic [NUM_CTX-1:0] cursor_free,
    input  logic [NUM_CTX-1:0] context_active,
    output logic [NUM_CTX-1:0] load,
    output logic [5:0]         load_slot,

    output logic [3:0]         active_count
);

    // A context whose walk has ended may still hold the old descriptor's last request, which can
    // wait on its slice for as long as the slice has no credit or allowance. The read starts on a
    // context whose walk has ended, so that a context can take its next descriptor in the cycle
    // after its last request leaves, but the load goes only to a context that holds no request. Until one does, the read data is held and
    // the load waits, and a held load moves to the first context that is idle.
    logic [NUM_CTX-1:0] idle;
    logic [NUM_CTX-1:0] target;            // read issued, load pending
    logic [NUM_CTX-1:0] available;
    logic [NUM_CTX-1:0] available_idle;
    logic [NUM_CTX-1:0] available_below;
    logic [NUM_CTX-1:0] idle_below;
    logic [NUM_CTX-1:0] pick;
    logic [NUM_CTX-1:0] pick_idle;
    logic               read_pending;
    logic               held;
    logic               start;

    assign idle = ~context_active;
    assign available = cursor_free & ~target;
    assign available_idle = available & idle;

    tpf_seq_prefix #(.WIDTH(NUM_CTX)) u_prefix (
        .bits  (available),
        .below (available_below)
    );

    tpf_seq_prefix #(.WIDTH(NUM_CTX)) u_idle_prefix (
        .bits  (available_idle),
        .below (idle_below)
    );

    // Idle contexts first
    assign pick_idle = available_idle & ~idle_below;
    assign pick = (|available_idle) ? pick_idle : available & ~available_below;

    assign held = read_pending & ~(|(target & idle));
    assign start = ~order_empty & ~held & (|available);

    // READ
    assign order_pop = start;
    assign read_enable = start;
    assign read_address = order_head;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            target <= '0;
        end else begin
            read_pending <= start | held;
            if (start) begin
                target <= pick;
            end else if (held & (|available_idle)) begin
                target <= pick_idle;
            end else if (!held) begin
                target <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            load_slot <= order_head;
        end
    end

    // LOAD
    assign load = read_pending ? target & idle : '0;

    // ACTIVE CONTEXTS
    logic [3:0] active_sum;

    always_comb begin
        active_sum = '0;
        for (int index = 0; index < NUM_CTX; index++) begin
            active_sum = active_sum + 4'(context_active[index]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_count <= '0;
        end else begin
            active_count <= active_sum;
        end
    end

endmodule
