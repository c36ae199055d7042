module tpf_apb_driver (
    input  logic        apb_pclk,
    input  logic        apb_presetn,
    output logic        apb_psel,
    output logic        apb_penable,
    output logic        apb_pwrite,
    output logic [11:0] apb_paddr,
    output logic [31:0] apb_pwdata,
    input  logic [31:0] apb_prdata,
    input  logic        apb_pready,
    input  logic        apb_pslverr
);

    localparam int WAIT_LIMIT = 2000;

    int errors = 0;
    bit hold_in_reset = 1'b0;   // a master not reset with the slave keeps its transfer
    int waited_last = 0;        // wait states of the last transfer
    realtime completed_last;    // the edge that ended the last transfer

    initial begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
    end

    // One transfer. Unless hold_in_reset is set, it ends early, with error
    // set, when apb_presetn falls.
    // Signals change 1 ns after a pclk edge, so that no simulator orders
    // them against the slave's sampling edge.
    task automatic transfer(
        input  bit          write,
        input  logic [11:0] address,
        input  logic [31:0] data,
        output logic [31:0] read_data,
        output bit          error
    );
        int waited;
        @(posedge apb_pclk);
        #1.0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 32'h0;
        @(posedge apb_pclk);
        #1.0;
        apb_penable = 1'b1;
        waited = 0;
        read_data = '0;
        error = 1'b1;
        forever begin
            @(posedge apb_pclk);
            if (!apb_presetn && !hold_in_reset)
                break;
            if (apb_pready) begin
                completed_last = $realtime;
                read_data = apb_prdata;
                error = apb_pslverr;
                break;
            end
            waited++;
            if (waited == WAIT_LIMIT) begin
                errors++;
                $display("ERROR: APB %s of %03h waited %0d cycles for pready", write ? "write" : "read",
                         address, WAIT_LIMIT);
            end
        end
        waited_last = waited;
        #1.0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        transfer(1'b1, address, data, unused, error);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        transfer(1'b0, address, 32'h0, data, error);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge apb_pclk);
    endtask

endmodule
