// Staging bank partition: fill queue, quarter rotation, four SRAM columns and the read path.
module tpf_bank (
    input  logic         clk,
    input  logic         rst_n,            // registered synchronous reset from the top
    input  logic         scan_en,
    input  logic [2:0]   scan_in,
    output logic [2:0]   scan_out,

    // FILL
    input  logic         fill_valid,
    output logic         fill_ready,       // register output
    input  logic         fill_beat,
    input  logic [21:0]  fill_tag,
    input  logic [255:0] fill_data,
    output logic         fill_urgent,      // oldest fill has waited too long; register output

    // READ
    input  logic         rd_valid,
    input  logic [7:0]   rd_row,
    output logic [511:0] rsp_data,         // line of the read sampled at E1, valid after E3

    // WRITE EVENTS
    output logic         evt_valid,
    output logic [5:0]   evt_slot,
    output logic [2:0]   evt_count
);
endmodule
