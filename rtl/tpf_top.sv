// Tile prefetch sequencer and staging buffer: sequencer, four staging banks, crossbars and APB registers.
module tpf_top (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic [23:0]   scan_in,
    output logic [23:0]   scan_out,

    // MATRIX UNIT
    input  logic          mu0_rd_valid,
    output logic          mu0_rd_ready,
    input  logic [9:0]    mu0_rd_line,
    output logic          mu0_rsp_valid,
    output logic [511:0]  mu0_rsp_data,
    input  logic          mu1_rd_valid,
    output logic          mu1_rd_ready,
    input  logic [9:0]    mu1_rd_line,
    output logic          mu1_rsp_valid,
    output logic [511:0]  mu1_rsp_data,
    output logic          mu_cpl_valid,
    output logic [5:0]    mu_cpl_id,
    output logic          mu_cpl_err,
    output logic          mu_link_up,

    // LLC SLICES
    output logic          sl0_req_valid,
    output logic [47:6]   sl0_req_addr,
    output logic [21:0]   sl0_req_tag,
    input  logic          sl0_crd_return,
    input  logic          sl0_fill_valid,
    output logic          sl0_fill_ready,
    input  logic          sl0_fill_beat,
    input  logic [21:0]   sl0_fill_tag,
    input  logic [255:0]  sl0_fill_data,
    input  logic          sl0_hit_valid,
    input  logic          sl0_hit_miss,
    output logic          sl0_link_up,
    output logic          sl1_req_valid,
    output logic [47:6]   sl1_req_addr,
    output logic [21:0]   sl1_req_tag,
    input  logic          sl1_crd_return,
    input  logic          sl1_fill_valid,
    output logic          sl1_fill_ready,
    input  logic          sl1_fill_beat,
    input  logic [21:0]   sl1_fill_tag,
    input  logic [255:0]  sl1_fill_data,
    input  logic          sl1_hit_valid,
    input  logic          sl1_hit_miss,
    output logic          sl1_link_up,
    output logic          sl2_req_valid,
    output logic [47:6]   sl2_req_addr,
    output logic [21:0]   sl2_req_tag,
    input  logic          sl2_crd_return,
    input  logic          sl2_fill_valid,
    output logic          sl2_fill_ready,
    input  logic          sl2_fill_beat,
    input  logic [21:0]   sl2_fill_tag,
    input  logic [255:0]  sl2_fill_data,
    input  logic          sl2_hit_valid,
    input  logic          sl2_hit_miss,
    output logic          sl2_link_up,
    output logic          sl3_req_valid,
    output logic [47:6]   sl3_req_addr,
    output logic [21:0]   sl3_req_tag,
    input  logic          sl3_crd_return,
    input  logic          sl3_fill_valid,
    output logic          sl3_fill_ready,
    input  logic          sl3_fill_beat,
    input  logic [21:0]   sl3_fill_tag,
    input  logic [255:0]  sl3_fill_data,
    input  logic          sl3_hit_valid,
    input  logic          sl3_hit_miss,
    output logic          sl3_link_up,

    // DESCRIPTORS AND PROBES
    input  logic          dsc_valid,
    output logic          dsc_ready,
    input  logic [127:0]  dsc_data,
    output logic          prb_valid,
    input  logic          prb_ready,
    output logic [47:6]   prb_addr,

    // APB
    input  logic          apb_pclk,
    input  logic          apb_presetn,
    input  logic          apb_psel,
    input  logic          apb_penable,
    input  logic          apb_pwrite,
    input  logic [11:0]   apb_paddr,
    input  logic [31:0]   apb_pwdata,
    output logic [31:0]   apb_prdata,
    output logic          apb_pready,
    output logic          apb_pslverr
);

    // RESETS

    logic reset_sync_n;
    logic apb_rst_n;

    tpf_reset_sync u_reset_sync (
        .clk           (clk),
        .reset_async_n (rst_n),
        .reset_n       (reset_sync_n)
    );

    tpf_reset_sync u_apb_reset_sync (
        .clk           (apb_pclk),
        .reset_async_n (apb_presetn),
        .reset_n       (apb_rst_n)
    );

    // One registered copy per partition and one for the top's own logic; keep stops synthesis from merging them.
    (* keep *) logic       top_rst_n;
    (* keep *) logic       seq_rst_n;
    (* keep *) logic [3:0] bank_rst_n;

    always_ff @(posedge clk) begin
        top_rst_n  <= reset_sync_n;
        seq_rst_n  <= reset_sync_n;
        bank_rst_n <= {4{reset_sync_n}};
    end

    // LINK STATUS

    // Low from the first reset edge of the clk logic until the edge after its last.
    (* keep *) logic [3:0] slice_link_up;
    (* keep *) logic       matrix_link_up;

    always_ff @(posedge clk) begin
        slice_link_up  <= {4{top_rst_n}};
        matrix_link_up <= top_rst_n;
    end

    assign sl0_link_up = slice_link_up[0];
    assign sl1_link_up = slice_link_up[1];
    assign sl2_link_up = slice_link_up[2];
    assign sl3_link_up = slice_link_up[3];
    assign mu_link_up  = matrix_link_up;

    // SCAN

    // Chains 16 to 22 (clk) and 23 (apb_pclk) are the top's own and are stitched after placement.
    logic [7:0] unused_scan_in;

    assign unused_scan_in  = scan_in[23:16];
    assign scan_out[23:16] = '0;

    // FILL CROSSBAR

    logic [3:0]        slice_fill_valid;
    logic [3:0]        slice_fill_ready;
    logic [3:0]        slice_fill_beat;
    logic [3:0][21:0]  slice_fill_tag;
    logic [3:0][255:0] slice_fill_data;
    logic [3:0]        bank_fill_valid;
    logic [3:0]        bank_fill_ready;
    logic [3:0]        bank_fill_beat;
    logic [3:0][21:0]  bank_fill_tag;
    logic [3:0][255:0] bank_fill_data;
    logic [3:0]        bank_fill_urgent;

    assign slice_fill_valid = {sl3_fill_valid, sl2_fill_valid, sl1_fill_valid, sl0_fill_valid};
    assign slice_fill_beat  = {sl3_fill_beat, sl2_fill_beat, sl1_fill_beat, sl0_fill_beat};
    assign slice_fill_tag   = {sl3_fill_tag, sl2_fill_tag, sl1_fill_tag, sl0_fill_tag};
    assign slice_fill_data  = {sl3_fill_data, sl2_fill_data, sl1_fill_data, sl0_fill_data};
    assign sl0_fill_ready   = slice_fill_ready[0];
    assign sl1_fill_ready   = slice_fill_ready[1];
    assign sl2_fill_ready   = slice_fill_ready[2];
    assign sl3_fill_ready   = slice_fill_ready[3];

    tpf_fill_xbar u_fill_xbar (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .scan_en          (scan_en),
        .slice_fill_valid (slice_fill_valid),
        .slice_fill_ready (slice_fill_ready),
        .slice_fill_beat  (slice_fill_beat),
        .slice_fill_tag   (slice_fill_tag),
        .slice_fill_data  (slice_fill_data),
        .bank_fill_valid  (bank_fill_valid),
        .bank_fill_ready  (bank_fill_ready),
        .bank_fill_beat   (bank_fill_beat),
        .bank_fill_tag    (bank_fill_tag),
        .bank_fill_data   (bank_fill_data)
    );

    // READ PORTS AND ARBITRATION

    logic             fill_urgent;
    logic [1:0]       request_valid;
    logic [1:0][9:0]  request_line;
    logic [1:0]       request_held;
    logic [1:0]       lose;
    logic [1:0]       issue_valid;
    logic [1:0][1:0]  issue_bank;
    logic [3:0]       bank_rd_valid;
    logic [3:0][7:0]  bank_rd_row;

    // Reads stop at both ports while any bank's oldest fill starves.
    assign fill_urgent = |bank_fill_urgent;

    tpf_read_port u_read_port0 (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .rd_valid      (mu0_rd_valid),
        .rd_ready      (mu0_rd_ready),
        .rd_line       (mu0_rd_line),
        .link_up       (matrix_link_up),
        .fill_urgent   (fill_urgent),
        .request_valid (request_valid[0]),
        .request_line  (request_line[0]),
        .request_held  (request_held[0]),
        .lose          (lose[0])
    );

    tpf_read_port u_read_port1 (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .rd_valid      (mu1_rd_valid),
        .rd_ready      (mu1_rd_ready),
        .rd_line       (mu1_rd_line),
        .link_up       (matrix_link_up),
        .fill_urgent   (fill_urgent),
        .request_valid (request_valid[1]),
        .request_line  (request_line[1]),
        .request_held  (request_held[1]),
        .lose          (lose[1])
    );

    tpf_read_arb u_read_arb (
        .request_valid (request_valid),
        .request_line  (request_line),
        .request_held  (request_held),
        .lose          (lose),
        .issue_valid   (issue_valid),
        .issue_bank    (issue_bank),
        .bank_rd_valid (bank_rd_valid),
        .bank_rd_row   (bank_rd_row)
    );

    // READ RETURN

    logic [3:0][511:0] bank_rsp_data;
    logic [1:0]        rsp_valid;
    logic [1:0][511:0] rsp_data;

    tpf_rsp_xbar u_rsp_xbar (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .issue_valid   (issue_valid),
        .issue_bank    (issue_bank),
        .bank_rsp_data (bank_rsp_data),
        .rsp_valid     (rsp_valid),
        .rsp_data      (rsp_data)
    );

    assign mu0_rsp_valid = rsp_valid[0];
    assign mu0_rsp_data  = rsp_data[0];
    assign mu1_rsp_valid = rsp_valid[1];
    assign mu1_rsp_data  = rsp_data[1];

    // STAGING BANKS

    logic [3:0]      bank_evt_valid;
    logic [3:0][5:0] bank_evt_slot;
    logic [3:0][2:0] bank_evt_count;

    tpf_bank u_bank0 (
        .clk         (clk),
        .rst_n       (bank_rst_n[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[2:0]),
        .scan_out    (scan_out[2:0]),
        .fill_valid  (bank_fill_valid[0]),
        .fill_ready  (bank_fill_ready[0]),
        .fill_beat   (bank_fill_beat[0]),
        .fill_tag    (bank_fill_tag[0]),
        .fill_data   (bank_fill_data[0]),
        .fill_urgent (bank_fill_urgent[0]),
        .rd_valid    (bank_rd_valid[0]),
        .rd_row      (bank_rd_row[0]),
        .rsp_data    (bank_rsp_data[0]),
        .evt_valid   (bank_evt_valid[0]),
        .evt_slot    (bank_evt_slot[0]),
        .evt_count   (bank_evt_count[0])
    );

    tpf_bank u_bank1 (
        .clk         (clk),
        .rst_n       (bank_rst_n[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5:3]),
        .scan_out    (scan_out[5:3]),
        .fill_valid  (bank_fill_valid[1]),
        .fill_ready  (bank_fill_ready[1]),
        .fill_beat   (bank_fill_beat[1]),
        .fill_tag    (bank_fill_tag[1]),
        .fill_data   (bank_fill_data[1]),
        .fill_urgent (bank_fill_urgent[1]),
        .rd_valid    (bank_rd_valid[1]),
        .rd_row      (bank_rd_row[1]),
        .rsp_data    (bank_rsp_data[1]),
        .evt_valid   (bank_evt_valid[1]),
        .evt_slot    (bank_evt_slot[1]),
        .evt_count   (bank_evt_count[1])
    );

    tpf_bank u_bank2 (
        .clk         (clk),
        .rst_n       (bank_rst_n[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[8:6]),
        .scan_out    (scan_out[8:6]),
        .fill_valid  (bank_fill_valid[2]),
        .fill_ready  (bank_fill_ready[2]),
        .fill_beat   (bank_fill_beat[2]),
        .fill_tag    (bank_fill_tag[2]),
        .fill_data   (bank_fill_data[2]),
        .fill_urgent (bank_fill_urgent[2]),
        .rd_valid    (bank_rd_valid[2]),
        .rd_row      (bank_rd_row[2]),
        .rsp_data    (bank_rsp_data[2]),
        .evt_valid   (bank_evt_valid[2]),
        .evt_slot    (bank_evt_slot[2]),
        .evt_count   (bank_evt_count[2])
    );

    tpf_bank u_bank3 (
        .clk         (clk),
        .rst_n       (bank_rst_n[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:9]),
        .scan_out    (scan_out[11:9]),
        .fill_valid  (bank_fill_valid[3]),
        .fill_ready  (bank_fill_ready[3]),
        .fill_beat   (bank_fill_beat[3]),
        .fill_tag    (bank_fill_tag[3]),
        .fill_data   (bank_fill_data[3]),
        .fill_urgent (bank_fill_urgent[3]),
        .rd_valid    (bank_rd_valid[3]),
        .rd_row      (bank_rd_row[3]),
        .rsp_data    (bank_rsp_data[3]),
        .evt_valid   (bank_evt_valid[3]),
        .evt_slot    (bank_evt_slot[3]),
        .evt_count   (bank_evt_count[3])
    );

    // APB REGISTERS

    logic         xfer_req;
    logic         xfer_ack;
    logic         shadow_loaded;
    logic         xfer_run;
    logic [41:0]  xfer_hash_mask0;
    logic [41:0]  xfer_hash_mask1;
    logic [15:0]  xfer_miss_window;
    logic [19:0]  xfer_rate;
    logic [19:0]  xfer_reduced_rate;
    logic [31:0]  xfer_burst;
    logic [63:0]  xfer_miss_threshold;
    logic [5:0]   xfer_progress_slot;
    logic         status_req;
    logic [3:0]   status_index;
    logic         status_ack;
    logic [31:0]  status_word;

    tpf_apb_regs u_apb_regs (
        .apb_pclk            (apb_pclk),
        .apb_rst_n           (apb_rst_n),
        .scan_en             (scan_en),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .xfer_req            (xfer_req),
        .xfer_ack            (xfer_ack),
        .shadow_loaded       (shadow_loaded),
        .xfer_run            (xfer_run),
        .xfer_hash_mask0     (xfer_hash_mask0),
        .xfer_hash_mask1     (xfer_hash_mask1),
        .xfer_miss_window    (xfer_miss_window),
        .xfer_rate           (xfer_rate),
        .xfer_reduced_rate   (xfer_reduced_rate),
        .xfer_burst          (xfer_burst),
        .xfer_miss_threshold (xfer_miss_threshold),
        .xfer_progress_slot  (xfer_progress_slot),
        .status_req          (status_req),
        .status_index        (status_index),
        .status_ack          (status_ack),
        .status_word         (status_word)
    );

    // CLK-SIDE SHADOWS AND STATUS

    logic          cfg_run;
    logic [41:0]   cfg_hash_mask0;
    logic [41:0]   cfg_hash_mask1;
    logic [15:0]   cfg_miss_window;
    logic [19:0]   cfg_rate;
    logic [19:0]   cfg_reduced_rate;
    logic [31:0]   cfg_burst;
    logic [63:0]   cfg_miss_threshold;
    logic [5:0]    cfg_progress_slot;
    logic [6:0]    sts_queue_level;
    logic [3:0]    sts_active;
    logic [31:0]   sts_issued;
    logic [31:0]   sts_probes;
    logic [31:0]   sts_probes_skipped;
    logic [31:0]   sts_completions;
    logic [31:0]   sts_errors;
    logic [127:0]  sts_misses;
    logic [127:0]  sts_throttled;
    logic [31:0]   sts_progress;

    tpf_cfg_shadow u_cfg_shadow (
        .clk                 (clk),
        .rst_n               (top_rst_n),
        .scan_en             (scan_en),
        .xfer_req            (xfer_req),
        .xfer_ack            (xfer_ack),
        .shadow_loaded       (shadow_loaded),
        .xfer_run            (xfer_run),
        .xfer_hash_mask0     (xfer_hash_mask0),
        .xfer_hash_mask1     (xfer_hash_mask1),
        .xfer_miss_window    (xfer_miss_window),
        .xfer_rate           (xfer_rate),
        .xfer_reduced_rate   (xfer_reduced_rate),
        .xfer_burst          (xfer_burst),
        .xfer_miss_threshold (xfer_miss_threshold),
        .xfer_progress_slot  (xfer_progress_slot),
        .cfg_run             (cfg_run),
        .cfg_hash_mask0      (cfg_hash_mask0),
        .cfg_hash_mask1      (cfg_hash_mask1),
        .cfg_miss_window     (cfg_miss_window),
        .cfg_rate            (cfg_rate),
        .cfg_reduced_rate    (cfg_reduced_rate),
        .cfg_burst           (cfg_burst),
        .cfg_miss_threshold  (cfg_miss_threshold),
        .cfg_progress_slot   (cfg_progress_slot),
        .status_req          (status_req),
        .status_index        (status_index),
        .status_ack          (status_ack),
        .status_word         (status_word),
        .sts_queue_level     (sts_queue_level),
        .sts_active          (sts_active),
        .sts_issued          (sts_issued),
        .sts_probes          (sts_probes),
        .sts_probes_skipped  (sts_probes_skipped),
        .sts_completions     (sts_completions),
        .sts_errors          (sts_errors),
        .sts_misses          (sts_misses),
        .sts_throttled       (sts_throttled),
        .sts_progress        (sts_progress)
    );

    // SEQUENCER

    logic       seq_cpl_valid;
    logic [5:0] seq_cpl_id;
    logic       seq_cpl_err;

    tpf_seq u_seq (
        .clk                (clk),
        .rst_n              (seq_rst_n),
        .scan_en            (scan_en),
        .scan_in            (scan_in[15:12]),
        .scan_out           (scan_out[15:12]),
        .dsc_valid          (dsc_valid),
        .dsc_ready          (dsc_ready),
        .dsc_data           (dsc_data),
        .prb_valid          (prb_valid),
        .prb_ready          (prb_ready),
        .prb_addr           (prb_addr),
        .mu_cpl_valid       (seq_cpl_valid),
        .mu_cpl_id          (seq_cpl_id),
        .mu_cpl_err         (seq_cpl_err),
        .sl0_req_valid      (sl0_req_valid),
        .sl0_req_addr       (sl0_req_addr),
        .sl0_req_tag        (sl0_req_tag),
        .sl0_crd_return     (sl0_crd_return),
        .sl0_hit_valid      (sl0_hit_valid),
        .sl0_hit_miss       (sl0_hit_miss),
        .sl1_req_valid      (sl1_req_valid),
        .sl1_req_addr       (sl1_req_addr),
        .sl1_req_tag        (sl1_req_tag),
        .sl1_crd_return     (sl1_crd_return),
        .sl1_hit_valid      (sl1_hit_valid),
        .sl1_hit_miss       (sl1_hit_miss),
        .sl2_req_valid      (sl2_req_valid),
        .sl2_req_addr       (sl2_req_addr),
        .sl2_req_tag        (sl2_req_tag),
        .sl2_crd_return     (sl2_crd_return),
        .sl2_hit_valid      (sl2_hit_valid),
        .sl2_hit_miss       (sl2_hit_miss),
        .sl3_req_valid      (sl3_req_valid),
        .sl3_req_addr       (sl3_req_addr),
        .sl3_req_tag        (sl3_req_tag),
        .sl3_crd_return     (sl3_crd_return),
        .sl3_hit_valid      (sl3_hit_valid),
        .sl3_hit_miss       (sl3_hit_miss),
        .bank0_evt_valid    (bank_evt_valid[0]),
        .bank0_evt_slot     (bank_evt_slot[0]),
        .bank0_evt_count    (bank_evt_count[0]),
        .bank1_evt_valid    (bank_evt_valid[1]),
        .bank1_evt_slot     (bank_evt_slot[1]),
        .bank1_evt_count    (bank_evt_count[1]),
        .bank2_evt_valid    (bank_evt_valid[2]),
        .bank2_evt_slot     (bank_evt_slot[2]),
        .bank2_evt_count    (bank_evt_count[2]),
        .bank3_evt_valid    (bank_evt_valid[3]),
        .bank3_evt_slot     (bank_evt_slot[3]),
        .bank3_evt_count    (bank_evt_count[3]),
        .cfg_run            (cfg_run),
        .cfg_hash_mask0     (cfg_hash_mask0),
        .cfg_hash_mask1     (cfg_hash_mask1),
        .cfg_miss_window    (cfg_miss_window),
        .cfg_rate           (cfg_rate),
        .cfg_reduced_rate   (cfg_reduced_rate),
        .cfg_burst          (cfg_burst),
        .cfg_miss_threshold (cfg_miss_threshold),
        .cfg_progress_slot  (cfg_progress_slot),
        .sts_queue_level    (sts_queue_level),
        .sts_active         (sts_active),
        .sts_issued         (sts_issued),
        .sts_probes         (sts_probes),
        .sts_probes_skipped (sts_probes_skipped),
        .sts_completions    (sts_completions),
        .sts_errors         (sts_errors),
        .sts_misses         (sts_misses),
        .sts_throttled      (sts_throttled),
        .sts_progress       (sts_progress)
    );

    // COMPLETIONS

    // Registered once more at the north edge, one cycle after the sequencer sends them.
    logic       cpl_valid_q;
    logic [5:0] cpl_id_q;
    logic       cpl_err_q;

    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            cpl_valid_q <= 1'b0;
        end else begin
            cpl_valid_q <= seq_cpl_valid;
        end
    end

    always_ff @(posedge clk) begin
        cpl_id_q  <= seq_cpl_id;
        cpl_err_q <= seq_cpl_err;
    end

    assign mu_cpl_valid = cpl_valid_q;
    assign mu_cpl_id    = cpl_id_q;
    assign mu_cpl_err   = cpl_err_q;

endmodule
