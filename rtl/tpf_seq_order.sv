// Arrival order of legal descriptors as a queue of slot numbers.
module tpf_seq_order (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       push,
    input  logic [5:0] push_slot,
    input  logic       pop,
    output logic       empty,
    output logic [5:0] head_slot
);

    logic [6:0] write_pointer;
    logic [6:0] read_pointer;
    logic [5:0] entry [0:63];

    assign empty = write_pointer == read_pointer;
    assign head_slot = entry[read_pointer[5:0]];

    // POINTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            write_pointer <= write_pointer + 7'(push);
            read_pointer <= read_pointer + 7'(pop);
        end
    end

    // ENTRIES
    for (genvar index = 0; index < 64; index++) begin : g_entry
        logic entry_clk;

        tpf_clock_gate u_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (push & (write_pointer[5:0] == 6'(index))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [5:0] stored_slot;

        always_ff @(posedge entry_clk) begin
            stored_slot <= push_slot;
        end

        assign entry[index] = stored_slot;
    end

endmodule
