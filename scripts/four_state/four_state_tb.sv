`timescale 1ns/1ps

// Four-state run of the whole tile from an unknown start, checking that no control output is unknown after reset.
module four_state_tb;

    localparam int FREE_CYCLES  = 20;    // clk cycles before reset, state unknown
    localparam int RESET_CYCLES = 80;    // eight apb_pclk cycles
    localparam int CHECK_DELAY  = 8;     // clk cycles after release before the first check
    localparam int APB_DELAY    = 4;     // apb_pclk cycles after release before the first check
    localparam int OUTPUTS      = 24;

    // CLOCKS
    logic clk = 1'b0;
    logic apb_pclk = 1'b0;

    always #0.5 clk = ~clk;
    always #5.0 apb_pclk = ~apb_pclk;

    // DUT
    logic         rst_n;
    logic         apb_presetn;
    logic [23:0]  scan_out;

    logic         mu0_rd_valid;
    logic         mu0_rd_ready;
    logic [9:0]   mu0_rd_line;
    logic         mu0_rsp_valid;
    logic [511:0] mu0_rsp_data;
    logic         mu1_rd_valid;
    logic         mu1_rd_ready;
    logic [9:0]   mu1_rd_line;
    logic         mu1_rsp_valid;
    logic [511:0] mu1_rsp_data;
    logic         mu_cpl_valid;
    logic [5:0]   mu_cpl_id;
    logic         mu_cpl_err;
    logic         mu_link_up;

    logic [3:0]        req_valid;
    logic [3:0][47:6]  req_addr;
    logic [3:0][21:0]  req_tag;
    logic [3:0]        crd_return;
    logic [3:0]        fill_valid;
    logic [3:0]        fill_ready;
    logic [3:0]        fill_beat;
    logic [3:0][21:0]  fill_tag;
    logic [3:0]        hit_valid;
    logic [3:0]        link_up;

    logic         dsc_valid;
    logic         dsc_ready;
    logic [127:0] dsc_data;
    logic         prb_valid;
    logic [47:6]  prb_addr;

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    // Fill data and hit_miss stay unknown: they are data qualified by their valid.
    tpf_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_in        (24'bx),
        .scan_out       (scan_out),
        .mu0_rd_valid   (mu0_rd_valid),
        .mu0_rd_ready   (mu0_rd_ready),
        .mu0_rd_line    (mu0_rd_line),
        .mu0_rsp_valid  (mu0_rsp_valid),
        .mu0_rsp_data   (mu0_rsp_data),
        .mu1_rd_valid   (mu1_rd_valid),
        .mu1_rd_ready   (mu1_rd_ready),
        .mu1_rd_line    (mu1_rd_line),
        .mu1_rsp_valid  (mu1_rsp_valid),
        .mu1_rsp_data   (mu1_rsp_data),
        .mu_cpl_valid   (mu_cpl_valid),
        .mu_cpl_id      (mu_cpl_id),
        .mu_cpl_err     (mu_cpl_err),
        .mu_link_up     (mu_link_up),
        .sl0_req_valid  (req_valid[0]),
        .sl0_req_addr   (req_addr[0]),
        .sl0_req_tag    (req_tag[0]),
        .sl0_crd_return (crd_return[0]),
        .sl0_fill_valid (fill_valid[0]),
        .sl0_fill_ready (fill_ready[0]),
        .sl0_fill_beat  (fill_beat[0]),
        .sl0_fill_tag   (fill_tag[0]),
        .sl0_fill_data  (256'bx),
        .sl0_hit_valid  (hit_valid[0]),
        .sl0_hit_miss   (1'bx),
        .sl0_link_up    (link_up[0]),
        .sl1_req_valid  (req_valid[1]),
        .sl1_req_addr   (req_addr[1]),
        .sl1_req_tag    (req_tag[1]),
        .sl1_crd_return (crd_return[1]),
        .sl1_fill_valid (fill_valid[1]),
        .sl1_fill_ready (fill_ready[1]),
        .sl1_fill_beat  (fill_beat[1]),
        .sl1_fill_tag   (fill_tag[1]),
        .sl1_fill_data  (256'bx),
        .sl1_hit_valid  (hit_valid[1]),
        .sl1_hit_miss   (1'bx),
        .sl1_link_up    (link_up[1]),
        .sl2_req_valid  (req_valid[2]),
        .sl2_req_addr   (req_addr[2]),
        .sl2_req_tag    (req_tag[2]),
        .sl2_crd_return (crd_return[2]),
        .sl2_fill_valid (fill_valid[2]),
        .sl2_fill_ready (fill_ready[2]),
        .sl2_fill_beat  (fill_beat[2]),
        .sl2_fill_tag   (fill_tag[2]),
        .sl2_fill_data  (256'bx),
        .sl2_hit_valid  (hit_valid[2]),
        .sl2_hit_miss   (1'bx),
        .sl2_link_up    (link_up[2]),
        .sl3_req_valid  (req_valid[3]),
        .sl3_req_addr   (req_addr[3]),
        .sl3_req_tag    (req_tag[3]),
        .sl3_crd_return (crd_return[3]),
        .sl3_fill_valid (fill_valid[3]),
        .sl3_fill_ready (fill_ready[3]),
        .sl3_fill_beat  (fill_beat[3]),
        .sl3_fill_tag   (fill_tag[3]),
        .sl3_fill_data  (256'bx),
        .sl3_hit_valid  (hit_valid[3]),
        .sl3_hit_miss   (1'bx),
        .sl3_link_up    (link_up[3]),
        .dsc_valid      (dsc_valid),
        .dsc_ready      (dsc_ready),
        .dsc_data       (dsc_data),
        .prb_valid      (prb_valid),
        .prb_ready      (1'b1),
        .prb_addr       (prb_addr),
        .apb_pclk       (apb_pclk),
        .apb_presetn    (apb_presetn),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr)
    );

    // CONTROL OUTPUT CHECK

    logic checking = 1'b0;
    logic apb_checking = 1'b0;
    int   unknown_count [OUTPUTS];
    int   samples = 0;

    initial begin
        for (int i = 0; i < OUTPUTS; i++) begin
            unknown_count[i] = 0;
        end
    end

    task automatic check(input int index, input string name, input logic unknown);
        if (unknown) begin
            if (unknown_count[index] == 0) begin
                $display("UNKNOWN %s first at %0.1f ns", name, $realtime);
            end
            unknown_count[index]++;
        end
    endtask

    // Outputs are sampled mid-cycle, where they hold the value that the next rising edge sees.
    always @(negedge clk) begin
        if (checking) begin
            samples++;
            check(0, "mu0_rd_ready", $isunknown(mu0_rd_ready));
            check(1, "mu0_rsp_valid", $isunknown(mu0_rsp_valid));
            check(2, "mu1_rd_ready", $isunknown(mu1_rd_ready));
            check(3, "mu1_rsp_valid", $isunknown(mu1_rsp_valid));
            check(4, "mu_cpl_valid", $isunknown(mu_cpl_valid));
            check(5, "mu_cpl_id", $isunknown(mu_cpl_id));
            check(6, "mu_cpl_err", $isunknown(mu_cpl_err));
            check(7, "mu_link_up", $isunknown(mu_link_up));
            for (int s = 0; s < 4; s++) begin
                check(8 + s, $sformatf("sl%0d_req_valid", s), $isunknown(req_valid[s]));
                check(12 + s, $sformatf("sl%0d_fill_ready", s), $isunknown(fill_ready[s]));
                check(16 + s, $sformatf("sl%0d_link_up", s), $isunknown(link_up[s]));
            end
            check(20, "dsc_ready", $isunknown(dsc_ready));
            check(21, "prb_valid", $isunknown(prb_valid));
        end
    end

    always @(negedge apb_pclk) begin
        if (apb_checking) begin
            check(22, "apb_pready", $isunknown(apb_pready));
            check(23, "apb_pslverr", $isunknown(apb_pslverr));
        end
    end

    // SLICES
    // Each slice returns both beats of every request in order, and counts a known request only.
    int requests = 0;
    int fills = 0;

    for (genvar s = 0; s < 4; s++) begin : g_slice
        logic [21:0] queue [0:255];
        int          head = 0;
        int          tail = 0;
        logic        second_beat = 1'b0;

        always @(posedge clk) begin
            if (req_valid[s] === 1'b1) begin
                queue[tail % 256] <= req_tag[s];
                tail <= tail + 1;
                requests++;
            end
            if (fill_valid[s] === 1'b1 && fill_ready[s] === 1'b1) begin
                fills++;
                if (second_beat) begin
                    head <= head + 1;
                end
                second_beat <= ~second_beat;
            end
        end

        always @(negedge clk) begin
            fill_valid[s] <= head != tail;
            fill_beat[s]  <= second_beat;
            fill_tag[s]   <= queue[head % 256];
        end
    end

    // COMPLETIONS AND READS
    int completions = 0;
    int errors = 0;
    int responses = 0;

    always @(posedge clk) begin
        if (checking && mu_cpl_valid === 1'b1) begin
            completions++;
            errors += (mu_cpl_err === 1'b1);
            $display("completion id %0d err %b at %0.1f ns", mu_cpl_id, mu_cpl_err, $realtime);
        end
        if (checking) begin
            responses += (mu0_rsp_valid === 1'b1) + (mu1_rsp_valid === 1'b1);
        end
    end

    task automatic read_lines(input int first, input int count);
        fork
            for (int i = 0; i < count; i++) begin
                @(negedge clk);
                mu0_rd_valid = 1'b1;
                mu0_rd_line = 10'(first + i);
                do @(posedge clk); while (mu0_rd_ready !== 1'b1);
                @(negedge clk);
                mu0_rd_valid = 1'b0;
                mu0_rd_line = 'x;
            end
            for (int i = 0; i < count; i++) begin
                @(negedge clk);
                mu1_rd_valid = 1'b1;
                mu1_rd_line = 10'(first + count - 1 - i);
                do @(posedge clk); while (mu1_rd_ready !== 1'b1);
                @(negedge clk);
                mu1_rd_valid = 1'b0;
                mu1_rd_line = 'x;
            end
        join
    endtask

    // APB
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 'x;
        @(posedge apb_pclk);
        #1;
        apb_penable = 1'b1;
        do @(posedge apb_pclk); while (apb_pready !== 1'b1);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'bx;
        apb_paddr = 'x;
        apb_pwdata = 'x;
    endtask

    // DESCRIPTORS
    function automatic logic [127:0] descriptor(
        input logic [47:0] base,
        input logic [31:0] stride,
        input logic [7:0]  rows_m1,
        input logic [1:0]  quarters_m1,
        input logic [9:0]  line,
        input logic [5:0]  id
    );
        return {22'd0, id, line, quarters_m1, rows_m1, stride, base};
    endfunction

    task automatic send_descriptor(input logic [127:0] data);
        @(negedge clk);
        dsc_valid = 1'b1;
        dsc_data = data;
        do @(posedge clk); while (dsc_ready !== 1'b1);
        @(negedge clk);
        dsc_valid = 1'b0;
        dsc_data = 'x;
    endtask

    // SEQUENCE
    initial begin
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        mu0_rd_valid = 1'b0;
        mu0_rd_line = 'x;
        mu1_rd_valid = 1'b0;
        mu1_rd_line = 'x;
        crd_return = '0;
        hit_valid = '0;
        dsc_valid = 1'b0;
        dsc_data = 'x;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'bx;
        apb_paddr = 'x;
        apb_pwdata = 'x;

        // Unknown state runs free, then both resets are applied together.
        repeat (FREE_CYCLES) @(negedge clk);
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        $display("reset released at %0.1f ns", $realtime);

        fork
            begin
                repeat (APB_DELAY) @(posedge apb_pclk);
                apb_checking = 1'b1;
            end
            begin
                repeat (CHECK_DELAY) @(posedge clk);
                checking = 1'b1;
            end
        join

        // Idle while the configuration set crosses after reset.
        repeat (400) @(negedge clk);

        // Credits for every slice.
        repeat (16) begin
            @(negedge clk);
            crd_return = 4'b1111;
        end
        @(negedge clk);
        crd_return = '0;

        // RUN, then a status read through the handshake and an access to an unmapped offset.
        apb_access(1'b1, 12'h000, 32'h1);
        apb_access(1'b0, 12'h100, 'x);
        apb_access(1'b0, 12'h01C, 'x);

        // Tiles: aligned rows, straddling rows and an illegal descriptor.
        send_descriptor(descriptor(48'h10_0000, 32'h40, 8'd7, 2'd3, 10'd0, 6'd5));
        send_descriptor(descriptor(48'h20_0010, 32'h80, 8'd3, 2'd3, 10'd16, 6'd6));
        send_descriptor(descriptor(48'h30_0008, 32'h40, 8'd0, 2'd0, 10'd32, 6'd7));

        fork
            begin : wait_completions
                wait (completions == 3);
            end
            begin
                repeat (2000) @(negedge clk);
                disable wait_completions;
            end
        join_any
        disable fork;

        read_lines(0, 8);
        repeat (50) @(negedge clk);

        finish_run();
    end

    task automatic finish_run();
        $display("samples %0d, requests %0d, fill beats %0d, completions %0d (%0d with error), read responses %0d",
            samples, requests, fills, completions, errors, responses);
        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_count[i] != 0) begin
                $display("UNKNOWN output %0d at %0d samples", i, unknown_count[i]);
            end
        end
        $display("FOUR_STATE_END");
        $finish;
    endtask

    // The traffic ends near 1 us, and a port whose ready stays unknown would wait for ever.
    initial begin
        #3us;
        $display("FOUR_STATE_TIMEOUT");
        finish_run();
    end

endmodule
