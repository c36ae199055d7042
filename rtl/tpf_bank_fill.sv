// Fill queue of a staging bank: four beats, paired by line and written rotated into the SRAM columns.
module tpf_bank_fill (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // FILL
    input  logic         fill_valid,
    output logic         fill_ready,       // register output
    input  logic         fill_beat,
    input  logic [21:0]  fill_tag,
    input  logic [255:0] fill_data,
    output logic         fill_urgent,      // register output

    // SRAM WRITE
    input  logic         read_busy,        // a read owns the SRAMs in this cycle
    output logic [3:0]   write_enable,     // one per SRAM column
    output logic [7:0]   write_row,
    output logic [511:0] write_data,       // column k at [128k+127:128k]
    output logic [5:0]   write_slot
);

    localparam int DEPTH = 4;

    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_beat;
    logic [21:0]      entry_tag [DEPTH];
    logic [255:0]     entry_data [DEPTH];
    logic [DEPTH-1:0][DEPTH-1:0] entry_older;     // [i][j]: entry j arrived before entry i
    logic [DEPTH-1:0][DEPTH-1:0] entry_partner;   // [i][j]: entry j holds the other beat of entry i's line

    logic [DEPTH-1:0] pop;
    logic [DEPTH-1:0] valid_next;

    // INTAKE

    logic             accept;
    logic             has_quarters;
    logic [DEPTH-1:0] free_first;
    logic [DEPTH-1:0] allocate;
    logic [DEPTH-1:0] tag_match;

    assign accept = fill_valid & fill_ready;

    // A beat that carries no quarter of the row is accepted and dropped.
    assign has_quarters = fill_beat ? |fill_tag[3:2] : |fill_tag[1:0];

    assign free_first[0] = ~entry_valid[0];
    assign free_first[1] = entry_valid[0] & ~entry_valid[1];
    assign free_first[2] = &entry_valid[1:0] & ~entry_valid[2];
    assign free_first[3] = &entry_valid[2:0] & ~entry_valid[3];

    assign allocate = (accept & has_quarters) ? free_first : '0;

    always_comb begin
        for (int j = 0; j < DEPTH; j++) begin
            tag_match[j] = entry_valid[j] & (entry_tag[j] == fill_tag) & (entry_beat[j] != fill_beat);
        end
    end

    // QUEUE ENTRIES

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic entry_clk;

        tpf_clock_gate u_entry_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .enable    (allocate[e]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic         beat_q;
        logic [21:0]  tag_q;
        logic [255:0] data_q;

        always_ff @(posedge entry_clk) begin
            beat_q <= fill_beat;
            tag_q  <= fill_tag;
            data_q <= fill_data;
        end

        assign entry_beat[e] = beat_q;
        assign entry_tag[e]  = tag_q;
        assign entry_data[e] = data_q;
    end

    // ORDER AND PAIRING

    // One flop per pair of entries. A new entry is younger than every other.
    for (genvar i = 0; i < DEPTH; i++) begin : g_row
        assign entry_older[i][i]   = 1'b0;
        assign entry_partner[i][i] = 1'b0;

        for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
            logic first_older;
            logic paired;

            always_ff @(posedge clk) begin
                if (allocate[j]) begin
                    first_older <= 1'b1;
                    paired      <= tag_match[i];
                end else if (allocate[i]) begin
                    first_older <= 1'b0;
                    paired      <= tag_match[j];
                end
            end

            assign entry_older[j][i]   = first_older;
            assign entry_older[i][j]   = ~first_older;
            assign entry_partner[i][j] = paired;
            assign entry_partner[j][i] = paired;
        end
    end

    // WRITE STAGE

    logic [DEPTH-1:0] head;
    logic [DEPTH-1:0] partner;
    logic             has_partner;
    logic             write_cycle;
    logic             head_beat;
    logic [21:0]      head_tag;
    logic [255:0]     head_data;
    logic [255:0]     partner_data;
    logic [3:0]       head_qmask;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            head[i] = entry_valid[i] & ~|(entry_older[i] & entry_valid);
        end
        for (int j = 0; j < DEPTH; j++) begin
            partner[j] = 1'b0;
            for (int i = 0; i < DEPTH; i++) begin
                partner[j] = partner[j] | (head[i] & entry_partner[i][j]);
            end
            partner[j] = partner[j] & entry_valid[j];
        end
    end

    always_comb begin
        head_beat    = 1'b0;
        head_tag     = '0;
        head_data    = '0;
        partner_data = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head_beat    = head_beat | (head[i] & entry_beat[i]);
            head_tag     = head_tag | ({22{head[i]}} & entry_tag[i]);
            head_data    = head_data | ({256{head[i]}} & entry_data[i]);
            partner_data = partner_data | ({256{partner[i]}} & entry_data[i]);
        end
    end

    assign head_qmask  = head_tag[3:0];
    assign has_partner = |partner;
    assign write_cycle = |entry_valid & ~read_busy;
    assign pop = write_cycle ? (head | partner) : '0;

    // Column k takes source quarter (k + rot) mod 4, from the head or from its partner.
    for (genvar k = 0; k < 4; k++) begin : g_column
        logic [1:0] quarter;
        logic       from_head;

        assign quarter = 2'(k) + head_tag[5:4];
        assign from_head = (quarter[1] == head_beat);
        assign write_enable[k] = write_cycle & head_qmask[quarter] & (from_head | has_partner);

        always_comb begin
            case ({from_head, quarter[0]})
                2'b11:   write_data[128*k +: 128] = head_data[255:128];
                2'b10:   write_data[128*k +: 128] = head_data[127:0];
                2'b01:   write_data[128*k +: 128] = partner_data[255:128];
                default: write_data[128*k +: 128] = partner_data[127:0];
            endcase
        end
    end

    assign write_row  = head_tag[15:8];
    assign write_slot = head_tag[21:16];

    // VALID AND READY

    assign valid_next = (entry_valid & ~pop) | allocate;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
            fill_ready  <= 1'b0;
        end else begin
            entry_valid <= valid_next;
            fill_ready  <= ~&valid_next;
        end
    end

    // FILL STARVATION

    logic [4:0] wait_count;

    // Counts cycles in which beats wait and reads hold the SRAMs; saturates at 16.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= '0;
        end else if (~|entry_valid | write_cycle) begin
            wait_count <= '0;
        end else if (~wait_count[4]) begin
            wait_count <= wait_count + 5'd1;
        end
    end

    assign fill_urgent = wait_count[4];

endmodule
