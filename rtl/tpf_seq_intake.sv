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
    logic [63:0]  release_onehot;
    logic [63:0]  taken_onehot;
    logic [63:0]  busy_kept;               // no descriptor accepted in this cycle
    logic [63:0]  busy_taken;              // free_slot taken in this cycle
    logic [5:0]   free_slot;
    logic [5:0]   free_kept;
    logic [5:0]   free_taken;
    logic [6:0]   level_kept;
    logic [63:0]  free_kept_below;
    logic [63:0]  free_taken_below;

    logic         descriptor_clk;
    logic         descriptor_valid;
    logic [127:0] descriptor;
    logic [5:0]   descriptor_slot;

    assign accept = dsc_valid & dsc_ready;

    // SLOT ALLOCATION
    // dsc_valid arrives late in the cycle, so the next state is prepared for
    // both outcomes of the handshake and accept only selects between them.
    always_comb begin
        release_onehot = '0;
        release_onehot[release_slot] = release_valid;
        taken_onehot = '0;
        taken_onehot[free_slot] = 1'b1;
    end

    assign busy_kept = busy & ~release_onehot;
    assign busy_taken = (busy | taken_onehot) & ~release_onehot;

    tpf_seq_prefix #(.WIDTH(64)) u_kept_prefix (
        .bits  (~busy_kept),
        .below (free_kept_below)
    );

    tpf_seq_encoder #(.WIDTH(64)) u_kept_encoder (
        .onehot (~busy_kept & ~free_kept_below),
        .index  (free_kept)
    );

    tpf_seq_prefix #(.WIDTH(64)) u_taken_prefix (
        .bits  (~busy_taken),
        .below (free_taken_below)
    );

    tpf_seq_encoder #(.WIDTH(64)) u_taken_encoder (
        .onehot (~busy_taken & ~free_taken_below),
        .index  (free_taken)
    );

    assign level_kept = queue_level - 7'(release_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= '0;
            free_slot <= '0;
            dsc_ready <= 1'b0;
            queue_level <= '0;
        end else if (accept) begin
            busy <= busy_taken;
            free_slot <= free_taken;
            dsc_ready <= cfg_run & ~(&busy_taken);
            queue_level <= level_kept + 7'd1;
        end else begin
            busy <= busy_kept;
            free_slot <= free_kept;
            dsc_ready <= cfg_run & ~(&busy_kept);
            queue_level <= level_kept;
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
