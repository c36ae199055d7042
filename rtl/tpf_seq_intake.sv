// Descriptor intake: slot allocation, legality check and queue write.
module tpf_seq_intake (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          cfg_run,

    // DESCRIPTOR PORT
    input  logic          dsc_valid,
    output logic          dsc_ready,
    input  logic [127:0]  dsc_data,

    // SLOT RELEASE FROM COMPLETION
    input  logic          release_valid,
    input  logic [5:0]    release_slot,

    // QUEUE WRITE (SRAM 0 AND 1)
    output logic          write_enable,
    output logic [5:0]    write_address,
    output logic [127:0]  write_data,

    // SLOT LOAD
    output logic          load_valid,
    output logic [5:0]    load_slot,
    output logic [10:0]   load_count,      // quarters to be written
    output logic [5:0]    load_id,
    output logic          load_error,

    output logic [6:0]    queue_level
);

    logic         accept;
    logic [63:0]  busy;
    logic [63:0]  busy_next;
    logic [63:0]  allocate;
    logic [63:0]  release_onehot;
    logic [63:0]  free_below;
    logic [63:0]  first_free;
    logic [5:0]   free_slot;
    logic [5:0]   free_slot_next;

    logic         descriptor_clk;
    logic         descriptor_valid;
    logic [127:0] descriptor;
    logic [5:0]   descriptor_slot;

    assign accept = dsc_valid & dsc_ready;

    // SLOT ALLOCATION
    always_comb begin
        allocate = '0;
        allocate[free_slot] = accept;
        release_onehot = '0;
        release_onehot[release_slot] = release_valid;
    end

    assign busy_next = (busy | allocate) & ~release_onehot;

    tpf_seq_prefix #(.WIDTH(64)) u_free_prefix (
        .bits  (~busy_next),
        .below (free_below)
    );

    assign first_free = ~busy_next & ~free_below;

    tpf_seq_encoder #(.WIDTH(64)) u_free_encoder (
        .onehot (first_free),
        .index  (free_slot_next)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= '0;
            free_slot <= '0;
            dsc_ready <= 1'b0;
            queue_level <= '0;
        end else begin
            busy <= busy_next;
            free_slot <= free_slot_next;
            dsc_ready <= cfg_run & ~(&busy_next);
            queue_level <= queue_level + 7'(accept) - 7'(release_valid);
        end
    end

    // DESCRIPTOR REGISTER
    tpf_clock_gate u_descriptor_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
        descriptor <= dsc_data;
        descriptor_slot <= free_slot;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            descriptor_valid <= 1'b0;
        end else begin
            descriptor_valid <= accept;
        end
    end

    // QUEUE WRITE
    assign write_enable = descriptor_valid;
    assign write_address = descriptor_slot;
    assign write_data = descriptor;

    // CHECK AND QUARTER COUNT
    logic        illegal;
    logic [8:0]  rows;
    logic [10:0] quarters;

    assign illegal = (|descriptor[127:106]) | (|descriptor[3:0]) | (|descriptor[51:48]);
    assign rows = {1'b0, descriptor[87:80]} + 9'd1;

    always_comb begin
        case (descriptor[89:88])
            2'd0:    quarters = {2'b0, rows};
            2'd1:    quarters = {1'b0, rows, 1'b0};
            2'd2:    quarters = {1'b0, rows, 1'b0} + {2'b0, rows};
            default: quarters = {rows, 2'b0};
        endcase
    end

    assign load_valid = descriptor_valid;
    assign load_slot = descriptor_slot;
    assign load_count = illegal ? 11'd0 : quarters;
    assign load_id = descriptor[105:100];
    assign load_error = illegal;

endmodule
