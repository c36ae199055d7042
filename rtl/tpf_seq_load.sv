// Context loader: reads the oldest queued descriptor, prepares its first walk step and loads it into a context that holds no request.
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
    input  logic [127:0]       read_data,

    // CONTEXTS
    input  logic [NUM_CTX-1:0] cursor_free,
    input  logic [NUM_CTX-1:0] context_active,
    output logic               offered,
    output logic [NUM_CTX-1:0] load,
    output logic [47:4]        load_base,
    output logic [31:4]        load_stride,
    output logic [7:0]         load_rows_m1,
    output logic [1:0]         load_quarters_m1,
    output logic [9:0]         load_line,
    output logic [5:0]         load_slot,
    output logic [47:4]        load_next_row_address,
    output logic [47:6]        load_next_line,

    output logic [3:0]         active_count
);

    // A context whose walk has ended may still hold the old descriptor's last request, which can
    // wait on its slice for as long as the slice has no credit or allowance, so a descriptor is
    // loaded only into a context that holds no request. The read starts as soon as a walk has
    // ended, and the descriptor waits in the staging register with its next addresses already
    // added, so that the context can walk in the cycle after the load. That stage takes the place
    // of the cycle in which a context used to prepare them, so a context turns round as fast as
    // when it took a descriptor beside a waiting request.

    // The load follows registers alone. Loading also into the context whose last request the
    // arbiter grants at the same edge put the grant ahead of the contexts' clock gate enables,
    // 270 ps over the cycle after the clock tree, and the bench's issue rate runs lose no cycle
    // without it.

    // READ
    logic read_pending;                    // read data valid
    logic staged;
    logic idle_any;
    logic take;
    logic move;
    logic start;

    assign idle_any = |(~context_active);

    // A read waits while the last one's data and the staged descriptor both wait for a context.
    assign start = ~order_empty & (|cursor_free) & ~(read_pending & staged & ~idle_any);

    assign order_pop = start;
    assign read_enable = start;
    assign read_address = order_head;

    logic [5:0] read_slot;

    always_ff @(posedge clk) begin
        if (start) begin
            read_slot <= order_head;
        end
    end

    // STAGING
    logic [NUM_CTX-1:0] idle;
    logic [NUM_CTX-1:0] idle_below;

    assign idle = ~context_active;

    tpf_seq_prefix #(.WIDTH(NUM_CTX)) u_prefix (
        .bits  (idle),
        .below (idle_below)
    );

    assign take = staged & idle_any;
    assign move = read_pending & (~staged | take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            staged <= 1'b0;
        end else begin
            read_pending <= start | (read_pending & ~move);
            staged <= move | (staged & ~take);
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            load_base <= read_data[47:4];
            load_stride <= read_data[79:52];
            load_rows_m1 <= read_data[87:80];
            load_quarters_m1 <= read_data[89:88];
            load_line <= read_data[99:90];
            load_slot <= read_slot;
            load_next_row_address <= read_data[47:4] + {16'b0, read_data[79:52]};
            load_next_line <= read_data[47:6] + 42'd1;
        end
    end

    // LOAD
    assign offered = staged;
    assign load = take ? idle & ~idle_below : '0;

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
