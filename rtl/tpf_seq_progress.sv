// Progress record per slot in SRAM 2, kept by a read-modify-write pipeline.
module tpf_seq_progress (
    input  logic        clk,
    input  logic        rst_n,

    // NEW DESCRIPTOR
    input  logic        fresh_valid,
    input  logic [5:0]  fresh_slot,

    // ISSUED REQUEST
    input  logic        issued,
    input  logic [5:0]  issued_slot,
    input  logic        issued_row_end,
    input  logic        issued_last,

    // SRAM 2
    output logic        read_enable,
    output logic [5:0]  read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] read_data,      // bits 63:21 are written as zero
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        write_enable,
    output logic [5:0]  write_address,
    output logic [63:0] write_data
);

    // Record: [1:0] state (1 issuing, 2 all issued), [10:2] rows issued,
    // [20:11] lines issued. SRAM 2 is not written at intake, so a fresh
    // flop per slot makes the first update start from an empty record.
    localparam logic [1:0] STATE_ISSUING = 2'd1;
    localparam logic [1:0] STATE_ISSUED = 2'd2;

    logic [63:0] fresh;

    // READ
    assign read_enable = issued;
    assign read_address = issued_slot;

    logic       modify_valid;
    logic [5:0] modify_slot;
    logic       modify_row_end;
    logic       modify_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            modify_valid <= 1'b0;
        end else begin
            modify_valid <= issued;
        end
    end

    always_ff @(posedge clk) begin
        if (issued) begin
            modify_slot <= issued_slot;
            modify_row_end <= issued_row_end;
            modify_last <= issued_last;
        end
    end

    // MODIFY WITH BYPASS
    // The record being written now and the one written at the last edge are
    // both newer than what the SRAM returned.
    logic        written_valid;
    logic [5:0]  written_slot;
    logic [20:2] written_record;
    logic [20:0] write_record;
    logic [20:2] old_record;
    logic [20:0] new_record;

    always_comb begin
        if (write_enable && (write_address == modify_slot)) begin
            old_record = write_record[20:2];
        end else if (written_valid && (written_slot == modify_slot)) begin
            old_record = written_record;
        end else if (fresh[modify_slot]) begin
            old_record = '0;
        end else begin
            old_record = read_data[20:2];
        end
        new_record[1:0] = modify_last ? STATE_ISSUED : STATE_ISSUING;
        new_record[10:2] = old_record[10:2] + 9'(modify_row_end);
        new_record[20:11] = old_record[20:11] + 10'd1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fresh <= '0;
        end else begin
            for (int slot = 0; slot < 64; slot++) begin
                if (fresh_valid && (fresh_slot == 6'(slot))) begin
                    fresh[slot] <= 1'b1;
                end else if (modify_valid && (modify_slot == 6'(slot))) begin
                    fresh[slot] <= 1'b0;
                end
            end
        end
    end

    // WRITE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            written_valid <= 1'b0;
        end else begin
            write_enable <= modify_valid;
            written_valid <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (modify_valid) begin
            write_address <= modify_slot;
            write_record <= new_record;
        end
        if (write_enable) begin
            written_slot <= write_address;
            written_record <= write_record[20:2];
        end
    end

    assign write_data = {43'b0, write_record};

endmodule
