// Context loader: reads the oldest queued descriptor into a context whose walk has ended.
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

    logic [NUM_CTX-1:0] reserved;          // read issued, load pending
    logic [NUM_CTX-1:0] available;
    logic [NUM_CTX-1:0] available_below;
    logic [NUM_CTX-1:0] pick;
    logic [NUM_CTX-1:0] target;
    logic               read_pending;
    logic               start;

    assign available = cursor_free & ~reserved;

    tpf_seq_prefix #(.WIDTH(NUM_CTX)) u_prefix (
        .bits  (available),
        .below (available_below)
    );

    assign pick = available & ~available_below;
    assign start = ~order_empty & (|available);

    // READ
    assign order_pop = start;
    assign read_enable = start;
    assign read_address = order_head;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            target <= '0;
            reserved <= '0;
        end else begin
            read_pending <= start;
            target <= start ? pick : '0;
            reserved <= (reserved & ~load) | (start ? pick : '0);
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            load_slot <= order_head;
        end
    end

    // LOAD
    assign load = read_pending ? target : '0;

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
