// Clock-domain side of the APB registers: configuration shadows and the holding register of status reads.
module tpf_cfg_shadow (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // CONFIGURATION TRANSFER (APB DOMAIN)
    input  logic          xfer_req,
    output logic          xfer_ack,
    output logic          shadow_loaded,
    input  logic          xfer_run,
    input  logic [41:0]   xfer_hash_mask0,
    input  logic [41:0]   xfer_hash_mask1,
    input  logic [15:0]   xfer_miss_window,
    input  logic [19:0]   xfer_rate,
    input  logic [19:0]   xfer_reduced_rate,
    input  logic [31:0]   xfer_burst,
    input  logic [63:0]   xfer_miss_threshold,
    input  logic [5:0]    xfer_progress_slot,

    // SHADOW CONFIGURATION
    output logic          cfg_run,
    output logic [41:0]   cfg_hash_mask0,
    output logic [41:0]   cfg_hash_mask1,
    output logic [15:0]   cfg_miss_window,
    output logic [19:0]   cfg_rate,
    output logic [19:0]   cfg_reduced_rate,
    output logic [31:0]   cfg_burst,
    output logic [63:0]   cfg_miss_threshold,
    output logic [5:0]    cfg_progress_slot,

    // STATUS READ (APB DOMAIN)
    input  logic          status_req,
    input  logic [3:0]    status_index,
    output logic          status_ack,
    output logic [31:0]   status_word,

    // STATUS COUNTERS
    input  logic [6:0]    sts_queue_level,
    input  logic [3:0]    sts_active,
    input  logic [31:0]   sts_issued,
    input  logic [31:0]   sts_probes,
    input  logic [31:0]   sts_probes_skipped,
    input  logic [31:0]   sts_completions,
    input  logic [31:0]   sts_errors,
    input  logic [127:0]  sts_misses,
    input  logic [127:0]  sts_throttled,
    input  logic [31:0]   sts_progress
);

    // CONFIGURATION CAPTURE

    logic xfer_req_sync;
    logic xfer_armed;
    logic xfer_capture;

    tpf_sync #(.RESET_VALUE(1'b0)) u_xfer_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (xfer_req),
        .q     (xfer_req_sync)
    );

    // A request already high when a clk reset ends may be left from power-up, before the APB
    // reset has cleared it, with a transfer register that holds no set. It is acknowledged but
    // not captured. The shadows then read empty to the APB side, which sends its set again.
    assign xfer_capture = xfer_req_sync & ~xfer_ack & xfer_armed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            xfer_ack      <= 1'b0;
            xfer_armed    <= 1'b0;
            shadow_loaded <= 1'b0;
        end else begin
            xfer_ack      <= xfer_req_sync;
            xfer_armed    <= xfer_armed | ~xfer_req_sync;
            shadow_loaded <= shadow_loaded | xfer_capture;
        end
    end

    logic shadow_clk;

    tpf_clock_gate u_shadow_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (xfer_capture),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        if (!rst_n) begin
            cfg_run            <= 1'b0;
            cfg_hash_mask0     <= '0;
            cfg_hash_mask1     <= '0;
            cfg_miss_window    <= '0;
            cfg_rate           <= '0;
            cfg_reduced_rate   <= '0;
            cfg_burst          <= '0;
            cfg_miss_threshold <= '0;
            cfg_progress_slot  <= '0;
        end else begin
            cfg_run            <= xfer_run;
            cfg_hash_mask0     <= xfer_hash_mask0;
            cfg_hash_mask1     <= xfer_hash_mask1;
            cfg_miss_window    <= xfer_miss_window;
            cfg_rate           <= xfer_rate;
            cfg_reduced_rate   <= xfer_reduced_rate;
            cfg_burst          <= xfer_burst;
            cfg_miss_threshold <= xfer_miss_threshold;
            cfg_progress_slot  <= xfer_progress_slot;
        end
    end

    // STATUS CAPTURE

    logic        status_req_sync;
    logic        status_capture;
    logic [31:0] status_select;

    tpf_sync #(.RESET_VALUE(1'b0)) u_status_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (status_req),
        .q     (status_req_sync)
    );

    // The word changes only at a capture, which needs the acknowledge low and the clk logic out of
    // reset. A reset can end the acknowledge but never raise it, so an acknowledged read keeps its
    // word through a clk reset until the APB side has taken it, and a read not yet acknowledged
    // waits for the reset to end. The acknowledge has no reset of its own: it follows the request,
    // which the APB reset clears.
    assign status_capture = status_req_sync & ~status_ack & rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_ack <= status_ack & status_req_sync;
        end else begin
            status_ack <= status_req_sync;
        end
    end

    always_comb begin
        case (status_index)
            4'd0:    status_select = {20'h0, sts_active, 1'b0, sts_queue_level};
            4'd1:    status_select = sts_issued;
            4'd2:    status_select = sts_probes;
            4'd3:    status_select = sts_probes_skipped;
            4'd4:    status_select = sts_completions;
            4'd5:    status_select = sts_errors;
            4'd6:    status_select = sts_progress;
            4'd8:    status_select = sts_misses[31:0];
            4'd9:    status_select = sts_misses[63:32];
            4'd10:   status_select = sts_misses[95:64];
            4'd11:   status_select = sts_misses[127:96];
            4'd12:   status_select = sts_throttled[31:0];
            4'd13:   status_select = sts_throttled[63:32];
            4'd14:   status_select = sts_throttled[95:64];
            4'd15:   status_select = sts_throttled[127:96];
            default: status_select = '0;
        endcase
    end

    // The holding register has no reset, so its gate follows the capture alone and samples the index only while it is held.
    logic status_clk;

    tpf_clock_gate u_status_gate (
        .clk       (clk),
        .rst_n     (1'b1),
        .enable    (status_capture),
        .scan_en   (scan_en),
        .gated_clk (status_clk)
    );

    always_ff @(posedge status_clk) begin
        status_word <= status_select;
    end

endmodule
