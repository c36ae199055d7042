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

    logic         read_busy;
    logic [3:0]   write_enable;
    logic [7:0]   write_row;
    logic [511:0] write_data;
    logic [5:0]   write_slot;
    logic [3:0]   sram_ce;
    logic [3:0]   sram_we;
    logic [31:0]  sram_addr;
    logic [511:0] sram_wdata;
    logic [511:0] sram_rdata;

    // Scan chains are stitched after placement.
    logic [2:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out = '0;

    // FILL QUEUE AND WRITE STAGE

    tpf_bank_fill u_fill (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .fill_valid   (fill_valid),
        .fill_ready   (fill_ready),
        .fill_beat    (fill_beat),
        .fill_tag     (fill_tag),
        .fill_data    (fill_data),
        .fill_urgent  (fill_urgent),
        .read_busy    (read_busy),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data),
        .write_slot   (write_slot)
    );

    // READ PATH

    tpf_bank_read u_read (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .rd_valid     (rd_valid),
        .rd_row       (rd_row),
        .rsp_data     (rsp_data),
        .read_busy    (read_busy),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data),
        .sram_ce      (sram_ce),
        .sram_we      (sram_we),
        .sram_addr    (sram_addr),
        .sram_wdata   (sram_wdata),
        .sram_rdata   (sram_rdata)
    );

    // WRITE EVENTS

    tpf_bank_event u_event (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_enable (write_enable),
        .write_slot   (write_slot),
        .evt_valid    (evt_valid),
        .evt_slot     (evt_slot),
        .evt_count    (evt_count)
    );

    // SRAM COLUMNS

    tpf_sram_256x128 u_sram0 (
        .clk     (clk),
        .ce_in   (sram_ce[0]),
        .we_in   (sram_we[0]),
        .addr_in (sram_addr[7:0]),
        .wd_in   (sram_wdata[127:0]),
        .rd_out  (sram_rdata[127:0])
    );

    tpf_sram_256x128 u_sram1 (
        .clk     (clk),
        .ce_in   (sram_ce[1]),
        .we_in   (sram_we[1]),
        .addr_in (sram_addr[15:8]),
        .wd_in   (sram_wdata[255:128]),
        .rd_out  (sram_rdata[255:128])
    );

    tpf_sram_256x128 u_sram2 (
        .clk     (clk),
        .ce_in   (sram_ce[2]),
        .we_in   (sram_we[2]),
        .addr_in (sram_addr[23:16]),
        .wd_in   (sram_wdata[383:256]),
        .rd_out  (sram_rdata[383:256])
    );

    tpf_sram_256x128 u_sram3 (
        .clk     (clk),
        .ce_in   (sram_ce[3]),
        .we_in   (sram_we[3]),
        .addr_in (sram_addr[31:24]),
        .wd_in   (sram_wdata[511:384]),
        .rd_out  (sram_rdata[511:384])
    );

endmodule
