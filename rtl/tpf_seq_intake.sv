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
    input  logic [63:0]   release_onehot,  // zero without a release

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
    logic [63:0]  free_onehot;             // slot taken by the next accept
    logic [5:0]   free_slot;
    logic [63:0]  busy_kept;               // no descriptor accepted in this cycle
    logic [63:0]  busy_taken;              // free_slot taken in this cycle
    logic         free_kept_found;
    logic         free_taken_found;
    logic [63:0]  free_kept_onehot;
    logic [63:0]  free_taken_onehot;
    logic [5:0]   free_kept;
    logic [5:0]   free_taken;
    logic [6:0]   level_kept;

    logic         descriptor_clk;
    logic         descriptor_valid;
    logic [127:0] descriptor;
    logic [5:0]   descriptor_slot;

    assign accept = dsc_valid & dsc_ready;

    // SLOT ALLOCATION
    // dsc_valid arrives late in the cycle, so the next state is prepared for
    // both outcomes of the handshake and accept only selects between them.
    // The release and the slot to take are one-hot registers, so neither
    // outcome needs a decoder.
    assign busy_kept = busy & ~release_onehot;
    assign busy_taken = busy_kept | free_onehot;

    // FIRST FREE SLOT FOR EACH OUTCOME
    // Eight groups of eight: the lowest group with a free slot and, in every
    // group at once, its lowest free slot.
    logic [1:0][63:0] free_bits;
    logic [1:0]       free_found;
    logic [1:0][63:0] free_first;
    logic [1:0][5:0]  free_index;

    assign free_bits[0] = ~busy_kept;
    assign free_bits[1] = ~busy_taken;

    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
        logic [7:0]      group_any;
        logic [7:0]      group_below;
        logic [7:0]      group_first;
        logic [2:0]      group_index;
        logic [7:0][7:0] member_below;
        logic [7:0][7:0] member_first;
        logic [7:0][2:0] member_index;
        logic [2:0]      chosen_member;

        for (genvar group = 0; group < 8; group++) begin : g_group
            assign group_any[group] = |free_bits[outcome][8 * group +: 8];

            tpf_seq_prefix #(.WIDTH(8)) u_member_prefix (
                .bits  (free_bits[outcome][8 * group +: 8]),
                .below (member_below[group])
            );

            assign member_first[group] = free_bits[outcome][8 * group +: 8] & ~member_below[group];

            tpf_seq_encoder #(.WIDTH(8)) u_member_encoder (
                .onehot (member_first[group]),
                .index  (member_index[group])
            );
        end

        tpf_seq_prefix #(.WIDTH(8)) u_group_prefix (
            .bits  (group_any),
            .below (group_below)
        );

        assign group_first = group_any & ~group_below;

        tpf_seq_encoder #(.WIDTH(8)) u_group_encoder (
            .onehot (group_first),
            .index  (group_index)
        );

        always_comb begin
            chosen_member = '0;
            for (int group = 0; group < 8; group++) begin
                free_first[outcome][8 * group +: 8] = member_first[group] & {8{group_first[group]}};
                chosen_member = chosen_member | (member_index[group] & {3{group_first[group]}});
            end
        end

        assign free_found[outcome] = |group_any;
        assign free_index[outcome] = {group_index, chosen_member};
    end

    assign free_kept_found = free_found[0];
    assign free_kept_onehot = free_first[0];
    assign free_kept = free_index[0];
    assign free_taken_found = free_found[1];
    assign free_taken_onehot = free_first[1];
    assign free_taken = free_index[1];

    assign level_kept = queue_level - 7'(release_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= '0;
            free_onehot <= 64'd1;
            free_slot <= '0;
            dsc_ready <= 1'b0;
            queue_level <= '0;
        end else if (accept) begin
            busy <= busy_taken;
            free_onehot <= free_taken_onehot;
            free_slot <= free_taken;
            dsc_ready <= cfg_run & free_taken_found;
            queue_level <= level_kept + 7'd1;
        end else begin
            busy <= busy_kept;
            free_onehot <= free_kept_onehot;
            free_slot <= free_kept;
            dsc_ready <= cfg_run & free_kept_found;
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
