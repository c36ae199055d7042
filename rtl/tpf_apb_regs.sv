// APB register slave: configuration registers, their transfer to the clk domain and status reads from it.
module tpf_apb_regs (
    input  logic         apb_pclk,
    input  logic         apb_rst_n,          // synchronised apb_presetn
    input  logic         scan_en,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // CONFIGURATION TRANSFER
    output logic         xfer_req,
    input  logic         xfer_ack,           // clk domain
    input  logic         shadow_loaded,      // clk domain; low from a clk reset until a set arrives
    output logic         xfer_run,
    output logic [41:0]  xfer_hash_mask0,
    output logic [41:0]  xfer_hash_mask1,
    output logic [15:0]  xfer_miss_window,
    output logic [19:0]  xfer_rate,
    output logic [19:0]  xfer_reduced_rate,
    output logic [31:0]  xfer_burst,
    output logic [63:0]  xfer_miss_threshold,
    output logic [5:0]   xfer_progress_slot,

    // STATUS READ
    output logic         status_req,
    output logic [3:0]   status_index,       // word of the status block, offset bits 5:2
    input  logic         status_ack,         // clk domain
    input  logic [31:0]  status_word         // clk domain, stable while status_ack is high
);

    // Configuration words by offset bits 5:2. Word 7 is unmapped.
    function automatic logic [31:0] word_mask(input int w);
        case (w)
            0:       word_mask = 32'h0000_0001;   // CTRL
            1:       word_mask = 32'hFFFF_FFFF;   // HASH0_LO
            2:       word_mask = 32'h0000_03FF;   // HASH0_HI
            3:       word_mask = 32'hFFFF_FFFF;   // HASH1_LO
            4:       word_mask = 32'h0000_03FF;   // HASH1_HI
            5:       word_mask = 32'h0000_FFFF;   // MISS_WINDOW
            6:       word_mask = 32'h0000_003F;   // PROGRESS_SLOT
            8:       word_mask = 32'h00FF_1F1F;   // RATE_0
            9:       word_mask = 32'h00FF_1F1F;   // RATE_1
            10:      word_mask = 32'h00FF_1F1F;   // RATE_2
            11:      word_mask = 32'h00FF_1F1F;   // RATE_3
            12:      word_mask = 32'h0000_FFFF;   // MISS_THRESHOLD_0
            13:      word_mask = 32'h0000_FFFF;   // MISS_THRESHOLD_1
            14:      word_mask = 32'h0000_FFFF;   // MISS_THRESHOLD_2
            15:      word_mask = 32'h0000_FFFF;   // MISS_THRESHOLD_3
            default: word_mask = 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] word_reset(input int w);
        case (w)
            1:       word_reset = 32'h0000_0001;
            3:       word_reset = 32'h0000_0002;
            5:       word_reset = 32'h0000_0400;
            8:       word_reset = 32'h0010_0410;
            9:       word_reset = 32'h0010_0410;
            10:      word_reset = 32'h0010_0410;
            11:      word_reset = 32'h0010_0410;
            12:      word_reset = 32'h0000_FFFF;
            13:      word_reset = 32'h0000_FFFF;
            14:      word_reset = 32'h0000_FFFF;
            15:      word_reset = 32'h0000_FFFF;
            default: word_reset = 32'h0000_0000;
        endcase
    endfunction

    // DECODE

    logic       access;
    logic [3:0] word;
    logic       config_hit;
    logic       status_hit;
    logic       config_write;
    logic       status_read;
    logic       status_done;

    assign access = apb_psel & apb_penable;
    assign word   = apb_paddr[5:2];

    assign config_hit = (apb_paddr[11:6] == 6'h00) & (apb_paddr[1:0] == 2'b00) & (word != 4'd7);
    assign status_hit = (apb_paddr[11:6] == 6'h04) & (apb_paddr[1:0] == 2'b00) & (word != 4'd7);

    assign config_write = access & apb_pwrite & config_hit;
    assign status_read  = access & ~apb_pwrite & status_hit;

    // CONFIGURATION REGISTERS

    logic [15:0][31:0] config_word;

    for (genvar w = 0; w < 16; w++) begin : g_word
        localparam logic [31:0] WORD_MASK = word_mask(w);
        localparam logic [31:0] WORD_RESET = word_reset(w);

        if (WORD_MASK == 32'h0) begin : g_unmapped
            assign config_word[w] = '0;
        end else begin : g_mapped
            logic        word_write;
            logic        word_clk;
            logic [31:0] word_q;

            assign word_write = config_write & (word == 4'(w));

            tpf_clock_gate u_word_gate (
                .clk       (apb_pclk),
                .rst_n     (apb_rst_n),
                .enable    (word_write),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always_ff @(posedge word_clk) begin
                if (!apb_rst_n) begin
                    word_q <= WORD_RESET;
                end else begin
                    word_q <= apb_pwdata & WORD_MASK;
                end
            end

            assign config_word[w] = word_q;
        end
    end

    // TRANSFER HANDSHAKE

    logic xfer_ack_sync;
    logic loaded_sync;
    logic dirty;
    logic xfer_start;

    // After an APB reset the acknowledge reads busy until it has really been seen low.
    tpf_sync #(.RESET_VALUE(1'b1)) u_xfer_ack_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (xfer_ack),
        .q     (xfer_ack_sync)
    );

    tpf_sync #(.RESET_VALUE(1'b0)) u_loaded_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (shadow_loaded),
        .q     (loaded_sync)
    );

    assign xfer_start = dirty & ~xfer_req & ~xfer_ack_sync;

    // A write during a transfer, or shadows emptied by a clk reset, leave the set dirty for the next transfer.
    always_ff @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            dirty    <= 1'b1;
            xfer_req <= 1'b0;
        end else begin
            dirty <= config_write | ~loaded_sync | (dirty & ~xfer_start);
            if (xfer_start) begin
                xfer_req <= 1'b1;
            end else if (xfer_ack_sync) begin
                xfer_req <= 1'b0;
            end
        end
    end

    // TRANSFER REGISTER

    // No reset clears the transfer register, and its gate ignores reset, so a reset can never change a set while the clk side may capture it.
    logic xfer_clk;

    tpf_clock_gate u_xfer_gate (
        .clk       (apb_pclk),
        .rst_n     (1'b1),
        .enable    (xfer_start),
        .scan_en   (scan_en),
        .gated_clk (xfer_clk)
    );

    always_ff @(posedge xfer_clk) begin
        xfer_run            <= config_word[0][0];
        xfer_hash_mask0     <= {config_word[2][9:0], config_word[1]};
        xfer_hash_mask1     <= {config_word[4][9:0], config_word[3]};
        xfer_miss_window    <= config_word[5][15:0];
        xfer_rate           <= {config_word[11][4:0], config_word[10][4:0], config_word[9][4:0], config_word[8][4:0]};
        xfer_reduced_rate   <= {config_word[11][12:8], config_word[10][12:8], config_word[9][12:8], config_word[8][12:8]};
        xfer_burst          <= {config_word[11][23:16], config_word[10][23:16], config_word[9][23:16], config_word[8][23:16]};
        xfer_miss_threshold <= {config_word[15][15:0], config_word[14][15:0], config_word[13][15:0], config_word[12][15:0]};
        xfer_progress_slot  <= config_word[6][5:0];
    end

    // STATUS READ HANDSHAKE

    logic status_ack_sync;

    tpf_sync #(.RESET_VALUE(1'b1)) u_status_ack_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    // The request rises only after the previous acknowledge has fallen, and falls once the acknowledge is seen.
    logic status_taken;

    always_ff @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            status_req   <= 1'b0;
            status_taken <= 1'b0;
        end else begin
            status_taken <= status_req & status_ack_sync;
            if (status_req) begin
                if (status_ack_sync) begin
                    status_req <= 1'b0;
                end
            end else if (status_read & ~status_ack_sync & ~status_taken) begin
                status_req <= 1'b1;
            end
        end
    end

    always_ff @(posedge apb_pclk) begin
        if (status_read & ~status_req) begin
            status_index <= word;
        end
    end

    // The clk-domain word is stable while the acknowledge is high, and is taken into an APB register
    // so that apb_prdata starts from an apb_pclk flop.
    logic [31:0] status_data;

    always_ff @(posedge apb_pclk) begin
        if (status_req & status_ack_sync) begin
            status_data <= status_word;
        end
    end

    assign status_done = status_taken;

    // RESPONSE

    // No access completes while the slave is in reset. A write waits and takes effect in the first
    // cycle after it, where the word's reset value would otherwise win.
    assign apb_pready  = apb_rst_n & (~status_read | status_done);
    assign apb_pslverr = access & ~config_hit & ~(status_hit & ~apb_pwrite);

    always_comb begin
        if (status_done) begin
            apb_prdata = status_data;
        end else if (config_hit) begin
            apb_prdata = config_word[word];
        end else begin
            apb_prdata = '0;
        end
    end

endmodule
