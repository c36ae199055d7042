// Sequencer partition: descriptor queue, contexts, issue, throttle, probes and completion.
module tpf_seq #(
    parameter int NUM_CTX = 8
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

    // STATUS COUNTERS
    output logic [6:0]    sts_queue_level,
    output logic [3:0]    sts_active,
    output logic [31:0]   sts_issued,
    output logic [31:0]   sts_probes,
    output logic [31:0]   sts_probes_skipped,
    output logic [31:0]   sts_completions,
    output logic [31:0]   sts_errors,
    output logic [127:0]  sts_misses,          // slice N at [32N+31:32N]
    output logic [127:0]  sts_throttled        // slice N at [32N+31:32N]
);
endmodule
