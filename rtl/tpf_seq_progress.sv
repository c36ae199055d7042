// Progress record per slot in SRAM 2, written at each issue and read back for one selected slot.
module tpf_seq_progress #(
    parameter int NUM_CTX = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,

    // SLOT TAKEN OR FREED
    input  logic                     fresh_valid,
    input  logic [5:0]               fresh_slot,
    input  logic                     release_valid,
    input  logic [5:0]               release_slot,

    // ISSUED REQUEST, ONE CYCLE AFTER THE GRANT
    // Valid in that cycle alone, while the context still holds the request.
    input  logic                     issued,
    input  logic [5:0]               issued_slot,
    input  logic                     issued_row_end,
    input  logic [NUM_CTX-1:0]       issued_context,
    input  logic [NUM_CTX-1:0][7:0]  request_rows_before,
    input  logic [NUM_CTX-1:0][8:0]  request_lines_before,

    // SELECTED RECORD
    input  logic [5:0]               select,
    output logic [31:0]              record,

    // SRAM 2
    output logic                     read_enable,
    output logic [5:0]               read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]              read_data,      // bits 63:32 and 30:19 are written as zero
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                     write_enable,
    output logic [5:0]               write_address,
    output logic [63:0]              write_data
);

    // Record layout, as PROGRESS shows it: [8:0] rows fully issued,
    // [18:9] line requests issued, [31] the slot has issued.
    logic [63:0] fresh;                     // taken or freed, no record written since

    // ------------------------------------------------------------------
    // WRITE
    // ------------------------------------------------------------------

    // The granted context still holds the issued request in its buffer in
    // this cycle, because it refills only at the next edge.
    logic [7:0] rows_before;
    logic [8:0] lines_before;
    logic [8:0] rows_after;
    logic [9:0] lines_after;

    always_comb begin
        for (int bit_number = 0; bit_number < 8; bit_number++) begin
            logic [NUM_CTX-1:0] column;
            for (int context_index = 0; context_index < NUM_CTX; context_index++) begin
                column[context_index] = issued_context[context_index] & request_rows_before[context_index][bit_number];
            end
            rows_before[bit_number] = |column;
        end
        for (int bit_number = 0; bit_number < 9; bit_number++) begin
            logic [NUM_CTX-1:0] column;
            for (int context_index = 0; context_index < NUM_CTX; context_index++) begin
                column[context_index] = issued_context[context_index] & request_lines_before[context_index][bit_number];
            end
            lines_before[bit_number] = |column;
        end
    end

    assign rows_after = {1'b0, rows_before} + 9'(issued_row_end);
    assign lines_after = {1'b0, lines_before} + 10'd1;

    logic [18:0] write_record;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= issued;
        end
    end

    always_ff @(posedge clk) begin
        if (issued) begin
            write_address <= issued_slot;
            write_record <= {lines_after, rows_after};
        end
    end

    assign write_data = {32'b0, 1'b1, 12'b0, write_record};

    // ------------------------------------------------------------------
    // FRESH SLOTS
    // ------------------------------------------------------------------

    // A free slot counts as fresh too, so PROGRESS reads zero for it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fresh <= '1;
        end else begin
            for (int slot = 0; slot < 64; slot++) begin
                if ((fresh_valid && (fresh_slot == 6'(slot))) || (release_valid && (release_slot == 6'(slot)))) begin
                    fresh[slot] <= 1'b1;
                end else if (write_enable && (write_address == 6'(slot))) begin
                    fresh[slot] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // READ OF THE SELECTED SLOT
    // ------------------------------------------------------------------

    logic       written;                    // SRAM 2 took a write at the last edge
    logic [5:0] written_slot;
    logic [5:0] shown_slot;                 // slot of the last read
    logic       read_done;
    logic       read_fresh;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written <= 1'b0;
        end else begin
            written <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (write_enable) begin
            written_slot <= write_address;
        end
    end

    // The read waits one cycle after a write to the slot, because a read
    // and a write of one address at the same edge return the old word.
    assign read_enable = (written & (written_slot == select)) | (select != shown_slot);
    assign read_address = select;

    // A record read while its slot was fresh, or whose slot is fresh now,
    // shows as zero.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shown_slot <= '0;
            read_done <= 1'b0;
            read_fresh <= 1'b1;
            record <= '0;
        end else begin
            read_done <= read_enable;
            if (read_enable) begin
                shown_slot <= select;
                read_fresh <= fresh[select];
            end
            if (fresh[shown_slot]) begin
                record <= '0;
            end else if (read_done) begin
                record <= read_fresh ? 32'b0 : {read_data[31], 12'b0, read_data[18:0]};
            end
        end
    end

endmodule
