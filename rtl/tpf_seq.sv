// Sequencer partition: descriptor queue, contexts, issue, throttle, probes and completion.
module tpf_seq #(
    parameter int NUM_CTX = 12
) (
    input  logic          clk,
    input  logic          rst_n,           // registered synchronous reset from the top
    input  logic          scan_en,
    input  logic [3:0]    scan_in,
    output logic [3:0]    scan_out,

    // DESCRIPTORS
    input  logic          dsc_valid,
    output logic          dsc_ready,       // register output
    input  logic [127:0]  dsc_data,

    // PROBES
    output logic          prb_valid,
    input  logic          prb_ready,
    output logic [47:6]   prb_addr,

    // COMPLETIONS
    output logic          mu_cpl_valid,
    output logic [5:0]    mu_cpl_id,
    output logic          mu_cpl_err,

    // SLICE REQUESTS, CREDITS AND HIT FEEDBACK
    output logic          sl0_req_valid,
    output logic [47:6]   sl0_req_addr,
    output logic [21:0]   sl0_req_tag,
    input  logic          sl0_crd_return,
    input  logic          sl0_hit_valid,
    input  logic          sl0_hit_miss,
    output logic          sl1_req_valid,
    output logic [47:6]   sl1_req_addr,
    output logic [21:0]   sl1_req_tag,
    input  logic          sl1_crd_return,
    input  logic          sl1_hit_valid,
    input  logic          sl1_hit_miss,
    output logic          sl2_req_valid,
    output logic [47:6]   sl2_req_addr,
    output logic [21:0]   sl2_req_tag,
    input  logic          sl2_crd_return,
    input  logic          sl2_hit_valid,
    input  logic          sl2_hit_miss,
    output logic          sl3_req_valid,
    output logic [47:6]   sl3_req_addr,
    output logic [21:0]   sl3_req_tag,
    input  logic          sl3_crd_return,
    input  logic          sl3_hit_valid,
    input  logic          sl3_hit_miss,

    // BANK WRITE EVENTS
    input  logic          bank0_evt_valid,
    input  logic [5:0]    bank0_evt_slot,
    input  logic [2:0]    bank0_evt_count,
    input  logic          bank1_evt_valid,
    input  logic [5:0]    bank1_evt_slot,
    input  logic [2:0]    bank1_evt_count,
    input  logic          bank2_evt_valid,
    input  logic [5:0]    bank2_evt_slot,
    input  logic [2:0]    bank2_evt_count,
    input  logic          bank3_evt_valid,
    input  logic [5:0]    bank3_evt_slot,
    input  logic [2:0]    bank3_evt_count,

    // SHADOW CONFIGURATION
    input  logic          cfg_run,
    input  logic [41:0]   cfg_hash_mask0,
    input  logic [41:0]   cfg_hash_mask1,
    input  logic [15:0]   cfg_miss_window,
    input  logic [19:0]   cfg_rate,            // slice N at [5N+4:5N]
    input  logic [19:0]   cfg_reduced_rate,    // slice N at [5N+4:5N]
    input  logic [31:0]   cfg_burst,           // slice N at [8N+7:8N]
    input  logic [63:0]   cfg_miss_threshold,  // slice N at [16N+15:16N]
    input  logic [5:0]    cfg_progress_slot,

    // STATUS COUNTERS
    output logic [6:0]    sts_queue_level,
    output logic [3:0]    sts_active,
    output logic [31:0]   sts_issued,
    output logic [31:0]   sts_probes,
    output logic [31:0]   sts_probes_skipped,
    output logic [31:0]   sts_completions,
    output logic [31:0]   sts_errors,
    output logic [127:0]  sts_misses,          // slice N at [32N+31:32N]
    output logic [127:0]  sts_throttled,       // slice N at [32N+31:32N]
    output logic [31:0]   sts_progress
);

    localparam int PROBE_LEAD = 16;

    // The scan chains are stitched after synthesis.
    assign scan_out = '0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] scan_in_unread;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_in_unread = scan_in;

    // ------------------------------------------------------------------
    // CONFIGURATION IN FORCE
    // ------------------------------------------------------------------

    logic        run;
    logic [41:0] hash_mask0;
    logic [41:0] hash_mask1;
    logic        mask_change;

    tpf_seq_config u_config (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_run        (cfg_run),
        .cfg_hash_mask0 (cfg_hash_mask0),
        .cfg_hash_mask1 (cfg_hash_mask1),
        .run            (run),
        .hash_mask0     (hash_mask0),
        .hash_mask1     (hash_mask1),
        .mask_change    (mask_change)
    );

    // ------------------------------------------------------------------
    // INTAKE AND QUEUE
    // ------------------------------------------------------------------

    logic         queue_write_enable;
    logic [5:0]   queue_write_address;
    logic [127:0] queue_write_data;
    logic         queue_read_enable;
    logic [5:0]   queue_read_address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] queue_read_data;         // a context needs no id or reserved bits
    /* verilator lint_on UNUSEDSIGNAL */

    logic         slot_load_valid;
    logic [5:0]   slot_load_slot;
    logic [10:0]  slot_load_count;
    logic [5:0]   slot_load_id;
    logic         slot_load_error;
    logic [5:0]   release_slot;
    logic [63:0]  release_onehot;

    tpf_seq_intake u_intake (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cfg_run        (cfg_run),
        .dsc_valid      (dsc_valid),
        .dsc_ready      (dsc_ready),
        .dsc_data       (dsc_data),
        .release_valid  (mu_cpl_valid),
        .release_onehot (release_onehot),
        .write_enable   (queue_write_enable),
        .write_address  (queue_write_address),
        .write_data     (queue_write_data),
        .load_valid     (slot_load_valid),
        .load_slot      (slot_load_slot),
        .load_count     (slot_load_count),
        .load_id        (slot_load_id),
        .load_error     (slot_load_error),
        .queue_level    (sts_queue_level)
    );

    // Descriptor bits 63:0
    tpf_rf_64x64 u_rf0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_enable   (queue_read_enable),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[63:0]),
        .write_enable  (queue_write_enable),
        .write_address (queue_write_address),
        .write_data    (queue_write_data[63:0]),
        .write_mask    ('1)
    );

    // Descriptor bits 127:64
    tpf_rf_64x64 u_rf1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_enable   (queue_read_enable),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[127:64]),
        .write_enable  (queue_write_enable),
        .write_address (queue_write_address),
        .write_data    (queue_write_data[127:64]),
        .write_mask    ('1)
    );

    logic       order_empty;
    logic [5:0] order_head;
    logic       order_pop;

    tpf_seq_order u_order (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (slot_load_valid & ~slot_load_error),
        .push_slot (slot_load_slot),
        .pop       (order_pop),
        .empty     (order_empty),
        .head_slot (order_head)
    );

    // ------------------------------------------------------------------
    // CONTEXTS
    // ------------------------------------------------------------------

    logic [NUM_CTX-1:0]       cursor_free;
    logic [NUM_CTX-1:0]       context_active;
    logic [NUM_CTX-1:0]       context_load;
    logic                     context_offered;
    logic [5:0]               context_load_slot;
    logic [47:4]              context_load_base;
    logic [31:4]              context_load_stride;
    logic [7:0]               context_load_rows_m1;
    logic [1:0]               context_load_quarters_m1;
    logic [9:0]               context_load_line;
    logic [47:4]              context_load_next_row_address;
    logic [47:6]              context_load_next_line;

    logic [NUM_CTX-1:0]       request_valid;
    logic [NUM_CTX-1:0][3:0]  request_slice;
    logic [NUM_CTX-1:0][41:0] request_address;
    logic [NUM_CTX-1:0][21:0] request_tag;
    logic [NUM_CTX-1:0]       request_row_end;
    logic [NUM_CTX-1:0]       request_generation;
    logic [NUM_CTX-1:0][7:0]  request_rows_before;
    logic [NUM_CTX-1:0][8:0]  request_lines_before;
    logic [NUM_CTX-1:0]       grant;
    logic [NUM_CTX-1:0]       issued_context;    // grant of the cycle before

    logic [NUM_CTX-1:0]       probe_valid;
    logic [NUM_CTX-1:0]       probe_skip;
    logic [NUM_CTX-1:0][41:0] probe_address;
    logic [NUM_CTX-1:0][4:0]  probe_lead;
    logic [NUM_CTX-1:0]       probe_generation;
    logic [NUM_CTX-1:0]       probe_issue;
    logic [NUM_CTX-1:0]       probe_take;
    logic [NUM_CTX-1:0][9:0]  probe_flush;

    tpf_seq_load #(.NUM_CTX(NUM_CTX)) u_load (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .order_empty           (order_empty),
        .order_head            (order_head),
        .order_pop             (order_pop),
        .read_enable           (queue_read_enable),
        .read_address          (queue_read_address),
        .read_data             (queue_read_data),
        .cursor_free           (cursor_free),
        .context_active        (context_active),
        .offered               (context_offered),
        .load                  (context_load),
        .load_base             (context_load_base),
        .load_stride           (context_load_stride),
        .load_rows_m1          (context_load_rows_m1),
        .load_quarters_m1      (context_load_quarters_m1),
        .load_line             (context_load_line),
        .load_slot             (context_load_slot),
        .load_next_row_address (context_load_next_row_address),
        .load_next_line        (context_load_next_line),
        .active_count          (sts_active)
    );

    for (genvar index = 0; index < NUM_CTX; index++) begin : g_ctx
        tpf_seq_ctx #(.PROBE_LEAD(PROBE_LEAD)) u_ctx (
            .clk                   (clk),
            .rst_n                 (rst_n),
            .scan_en               (scan_en),
            .offered               (context_offered),
            .load                  (context_load[index]),
            .load_base             (context_load_base),
            .load_stride           (context_load_stride),
            .load_rows_m1          (context_load_rows_m1),
            .load_quarters_m1      (context_load_quarters_m1),
            .load_line             (context_load_line),
            .load_slot             (context_load_slot),
            .load_next_row_address (context_load_next_row_address),
            .load_next_line        (context_load_next_line),
            .cursor_free           (cursor_free[index]),
            .active                (context_active[index]),
            .hash_mask0            (hash_mask0),
            .hash_mask1            (hash_mask1),
            .mask_change           (mask_change),
            .request_valid         (request_valid[index]),
            .request_slice         (request_slice[index]),
            .request_address       (request_address[index]),
            .request_tag           (request_tag[index]),
            .request_row_end       (request_row_end[index]),
            .request_generation    (request_generation[index]),
            .request_rows_before   (request_rows_before[index]),
            .request_lines_before  (request_lines_before[index]),
            .grant                 (grant[index]),
            .issued                (issued_context[index]),
            .probe_valid           (probe_valid[index]),
            .probe_skip            (probe_skip[index]),
            .probe_address         (probe_address[index]),
            .probe_lead            (probe_lead[index]),
            .probe_generation      (probe_generation[index]),
            .probe_issue           (probe_issue[index]),
            .probe_take            (probe_take[index]),
            .probe_flush           (probe_flush[index])
        );
    end

    // ------------------------------------------------------------------
    // ISSUE AND THROTTLE
    // ------------------------------------------------------------------

    logic [3:0]         slice_ok;
    logic [3:0]         slice_issue;
    logic [3:0]         req_valid;
    logic [3:0][41:0]   req_address;
    logic [3:0][21:0]   req_tag;
    logic               issued;
    logic [5:0]         issued_slot;
    logic               issued_row_end;

    tpf_seq_issue #(.NUM_CTX(NUM_CTX)) u_issue (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .run             (run),
        .request_valid   (request_valid),
        .request_slice   (request_slice),
        .request_address (request_address),
        .request_tag     (request_tag),
        .request_row_end (request_row_end),
        .grant           (grant),
        .slice_ok        (slice_ok),
        .slice_issue     (slice_issue),
        .req_valid       (req_valid),
        .req_address     (req_address),
        .req_tag         (req_tag),
        .issued          (issued),
        .issued_slot     (issued_slot),
        .issued_row_end  (issued_row_end),
        .issued_context  (issued_context)
    );

    assign sl0_req_valid = req_valid[0];
    assign sl0_req_addr = req_address[0];
    assign sl0_req_tag = req_tag[0];
    assign sl1_req_valid = req_valid[1];
    assign sl1_req_addr = req_address[1];
    assign sl1_req_tag = req_tag[1];
    assign sl2_req_valid = req_valid[2];
    assign sl2_req_addr = req_address[2];
    assign sl2_req_tag = req_tag[2];
    assign sl3_req_valid = req_valid[3];
    assign sl3_req_addr = req_address[3];
    assign sl3_req_tag = req_tag[3];

    logic       window_end;
    logic [3:0] credit_return;
    logic [3:0] hit_valid;
    logic [3:0] hit_miss;
    logic [3:0] miss;
    logic [3:0] throttled;

    assign credit_return = {sl3_crd_return, sl2_crd_return, sl1_crd_return, sl0_crd_return};
    assign hit_valid = {sl3_hit_valid, sl2_hit_valid, sl1_hit_valid, sl0_hit_valid};
    assign hit_miss = {sl3_hit_miss, sl2_hit_miss, sl1_hit_miss, sl0_hit_miss};

    tpf_seq_window u_window (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_miss_window (cfg_miss_window),
        .window_end      (window_end)
    );

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        tpf_seq_throttle u_throttle (
            .clk            (clk),
            .rst_n          (rst_n),
            .run            (run),
            .credit_return  (credit_return[slice]),
            .hit_valid      (hit_valid[slice]),
            .hit_miss       (hit_miss[slice]),
            .issue          (slice_issue[slice]),
            .rate           (cfg_rate[5 * slice +: 5]),
            .reduced_rate   (cfg_reduced_rate[5 * slice +: 5]),
            .burst          (cfg_burst[8 * slice +: 8]),
            .miss_threshold (cfg_miss_threshold[16 * slice +: 16]),
            .window_end     (window_end),
            .ok             (slice_ok[slice]),
            .miss           (miss[slice]),
            .throttled      (throttled[slice])
        );

        tpf_seq_counter u_misses (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .step    (miss[slice]),
            .count   (sts_misses[32 * slice +: 32])
        );

        tpf_seq_counter u_throttled (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .step    (throttled[slice]),
            .count   (sts_throttled[32 * slice +: 32])
        );
    end

    // ------------------------------------------------------------------
    // PROBES
    // ------------------------------------------------------------------

    logic       probe_sent;
    logic [9:0] probe_skipped;

    tpf_seq_probe #(.NUM_CTX(NUM_CTX)) u_probe (
        .clk                  (clk),
        .rst_n                (rst_n),
        .run                  (run),
        .candidate_valid      (probe_valid),
        .candidate_skip       (probe_skip),
        .candidate_address    (probe_address),
        .candidate_lead       (probe_lead),
        .candidate_generation (probe_generation),
        .candidate_issue      (probe_issue),
        .candidate_flush      (probe_flush),
        .take                 (probe_take),
        .issued               (issued_context),
        .request_generation   (request_generation),
        .prb_valid            (prb_valid),
        .prb_ready            (prb_ready),
        .prb_addr             (prb_addr),
        .sent                 (probe_sent),
        .skipped              (probe_skipped)
    );

    // ------------------------------------------------------------------
    // COMPLETION AND PROGRESS
    // ------------------------------------------------------------------

    tpf_seq_cpl u_cpl (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .load_valid     (slot_load_valid),
        .load_slot      (slot_load_slot),
        .load_count     (slot_load_count),
        .load_id        (slot_load_id),
        .load_error     (slot_load_error),
        .event_valid    ({bank3_evt_valid, bank2_evt_valid, bank1_evt_valid, bank0_evt_valid}),
        .event_slot     ({bank3_evt_slot, bank2_evt_slot, bank1_evt_slot, bank0_evt_slot}),
        .event_count    ({bank3_evt_count, bank2_evt_count, bank1_evt_count, bank0_evt_count}),
        .mu_cpl_valid   (mu_cpl_valid),
        .mu_cpl_id      (mu_cpl_id),
        .mu_cpl_err     (mu_cpl_err),
        .release_slot   (release_slot),
        .release_onehot (release_onehot)
    );

    logic        progress_read_enable;
    logic [5:0]  progress_read_address;
    logic [63:0] progress_read_data;
    logic        progress_write_enable;
    logic [5:0]  progress_write_address;
    logic [63:0] progress_write_data;

    tpf_seq_progress #(.NUM_CTX(NUM_CTX)) u_progress (
        .clk                  (clk),
        .rst_n                (rst_n),
        .fresh_valid          (slot_load_valid),
        .fresh_slot           (slot_load_slot),
        .release_valid        (mu_cpl_valid),
        .release_slot         (release_slot),
        .issued               (issued),
        .issued_slot          (issued_slot),
        .issued_row_end       (issued_row_end),
        .issued_context       (issued_context),
        .request_rows_before  (request_rows_before),
        .request_lines_before (request_lines_before),
        .select               (cfg_progress_slot),
        .record               (sts_progress),
        .read_enable          (progress_read_enable),
        .read_address         (progress_read_address),
        .read_data            (progress_read_data),
        .write_enable         (progress_write_enable),
        .write_address        (progress_write_address),
        .write_data           (progress_write_data)
    );

    // Progress records
    tpf_rf_64x64 u_rf2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_enable   (progress_read_enable),
        .read_address  (progress_read_address),
        .read_data     (progress_read_data),
        .write_enable  (progress_write_enable),
        .write_address (progress_write_address),
        .write_data    (progress_write_data),
        .write_mask    ('1)
    );

    // ------------------------------------------------------------------
    // STATUS COUNTERS
    // ------------------------------------------------------------------

    tpf_seq_counter u_issued (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (issued),
        .count   (sts_issued)
    );

    tpf_seq_counter u_probes (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (probe_sent),
        .count   (sts_probes)
    );

    tpf_seq_counter #(.STEP_WIDTH(10)) u_probes_skipped (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (probe_skipped),
        .count   (sts_probes_skipped)
    );

    tpf_seq_counter u_completions (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (mu_cpl_valid),
        .count   (sts_completions)
    );

    tpf_seq_counter u_errors (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (slot_load_valid & slot_load_error),
        .count   (sts_errors)
    );

endmodule
