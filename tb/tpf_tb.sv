module tpf_tb;

    import tpf_tb_pkg::*;

    // CLOCKS
    real period_ns = 1.0;
    logic clk = 1'b0;
    logic apb_pclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The APB clock is asynchronous; its edges never meet a clk edge.
    initial begin
        #0.25;
        forever #5.0 apb_pclk = ~apb_pclk;
    end

    // DUT PORTS
    logic          rst_n = 1'b0;
    logic          apb_presetn = 1'b0;
    logic          scan_en = 1'b0;
    logic [23:0]   scan_in = '0;
    logic [23:0]   scan_out;

    logic          mu0_rd_valid;
    logic          mu0_rd_ready;
    logic [9:0]    mu0_rd_line;
    logic          mu0_rsp_valid;
    logic [511:0]  mu0_rsp_data;
    logic          mu1_rd_valid;
    logic          mu1_rd_ready;
    logic [9:0]    mu1_rd_line;
    logic          mu1_rsp_valid;
    logic [511:0]  mu1_rsp_data;
    logic          mu_cpl_valid;
    logic [5:0]    mu_cpl_id;
    logic          mu_cpl_err;
    logic          mu_link_up;

    logic          sl0_req_valid;
    logic [47:6]   sl0_req_addr;
    logic [21:0]   sl0_req_tag;
    logic          sl0_crd_return;
    logic          sl0_fill_valid;
    logic          sl0_fill_ready;
    logic          sl0_fill_beat;
    logic [21:0]   sl0_fill_tag;
    logic [255:0]  sl0_fill_data;
    logic          sl0_hit_valid;
    logic          sl0_hit_miss;
    logic          sl0_link_up;
    logic          sl1_req_valid;
    logic [47:6]   sl1_req_addr;
    logic [21:0]   sl1_req_tag;
    logic          sl1_crd_return;
    logic          sl1_fill_valid;
    logic          sl1_fill_ready;
    logic          sl1_fill_beat;
    logic [21:0]   sl1_fill_tag;
    logic [255:0]  sl1_fill_data;
    logic          sl1_hit_valid;
    logic          sl1_hit_miss;
    logic          sl1_link_up;
    logic          sl2_req_valid;
    logic [47:6]   sl2_req_addr;
    logic [21:0]   sl2_req_tag;
    logic          sl2_crd_return;
    logic          sl2_fill_valid;
    logic          sl2_fill_ready;
    logic          sl2_fill_beat;
    logic [21:0]   sl2_fill_tag;
    logic [255:0]  sl2_fill_data;
    logic          sl2_hit_valid;
    logic          sl2_hit_miss;
    logic          sl2_link_up;
    logic          sl3_req_valid;
    logic [47:6]   sl3_req_addr;
    logic [21:0]   sl3_req_tag;
    logic          sl3_crd_return;
    logic          sl3_fill_valid;
    logic          sl3_fill_ready;
    logic          sl3_fill_beat;
    logic [21:0]   sl3_fill_tag;
    logic [255:0]  sl3_fill_data;
    logic          sl3_hit_valid;
    logic          sl3_hit_miss;
    logic          sl3_link_up;

    logic          dsc_valid;
    logic          dsc_ready;
    logic [127:0]  dsc_data;
    logic          prb_valid;
    logic          prb_ready = 1'b0;
    logic [47:6]   prb_addr;

    logic          apb_psel;
    logic          apb_penable;
    logic          apb_pwrite;
    logic [11:0]   apb_paddr;
    logic [31:0]   apb_pwdata;
    logic [31:0]   apb_prdata;
    logic          apb_pready;
    logic          apb_pslverr;

    tpf_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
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
        .sl0_req_valid  (sl0_req_valid),
        .sl0_req_addr   (sl0_req_addr),
        .sl0_req_tag    (sl0_req_tag),
        .sl0_crd_return (sl0_crd_return),
        .sl0_fill_valid (sl0_fill_valid),
        .sl0_fill_ready (sl0_fill_ready),
        .sl0_fill_beat  (sl0_fill_beat),
        .sl0_fill_tag   (sl0_fill_tag),
        .sl0_fill_data  (sl0_fill_data),
        .sl0_hit_valid  (sl0_hit_valid),
        .sl0_hit_miss   (sl0_hit_miss),
        .sl0_link_up    (sl0_link_up),
        .sl1_req_valid  (sl1_req_valid),
        .sl1_req_addr   (sl1_req_addr),
        .sl1_req_tag    (sl1_req_tag),
        .sl1_crd_return (sl1_crd_return),
        .sl1_fill_valid (sl1_fill_valid),
        .sl1_fill_ready (sl1_fill_ready),
        .sl1_fill_beat  (sl1_fill_beat),
        .sl1_fill_tag   (sl1_fill_tag),
        .sl1_fill_data  (sl1_fill_data),
        .sl1_hit_valid  (sl1_hit_valid),
        .sl1_hit_miss   (sl1_hit_miss),
        .sl1_link_up    (sl1_link_up),
        .sl2_req_valid  (sl2_req_valid),
        .sl2_req_addr   (sl2_req_addr),
        .sl2_req_tag    (sl2_req_tag),
        .sl2_crd_return (sl2_crd_return),
        .sl2_fill_valid (sl2_fill_valid),
        .sl2_fill_ready (sl2_fill_ready),
        .sl2_fill_beat  (sl2_fill_beat),
        .sl2_fill_tag   (sl2_fill_tag),
        .sl2_fill_data  (sl2_fill_data),
        .sl2_hit_valid  (sl2_hit_valid),
        .sl2_hit_miss   (sl2_hit_miss),
        .sl2_link_up    (sl2_link_up),
        .sl3_req_valid  (sl3_req_valid),
        .sl3_req_addr   (sl3_req_addr),
        .sl3_req_tag    (sl3_req_tag),
        .sl3_crd_return (sl3_crd_return),
        .sl3_fill_valid (sl3_fill_valid),
        .sl3_fill_ready (sl3_fill_ready),
        .sl3_fill_beat  (sl3_fill_beat),
        .sl3_fill_tag   (sl3_fill_tag),
        .sl3_fill_data  (sl3_fill_data),
        .sl3_hit_valid  (sl3_hit_valid),
        .sl3_hit_miss   (sl3_hit_miss),
        .sl3_link_up    (sl3_link_up),
        .dsc_valid      (dsc_valid),
        .dsc_ready      (dsc_ready),
        .dsc_data       (dsc_data),
        .prb_valid      (prb_valid),
        .prb_ready      (prb_ready),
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

    // PORT GROUPS
    logic [3:0]        req_valid;
    logic [3:0][41:0]  req_addr;
    logic [3:0][21:0]  req_tag;
    logic [3:0]        crd_return;
    logic [3:0]        fill_valid;
    logic [3:0]        fill_ready;
    logic [3:0]        fill_beat;
    logic [3:0][21:0]  fill_tag;
    logic [3:0]        hit_valid;
    logic [3:0]        hit_miss;
    logic [3:0]        sl_link_up;
    logic [1:0]        rd_valid;
    logic [1:0]        rd_ready;
    logic [1:0][9:0]   rd_line;
    logic [1:0]        rsp_valid;
    logic [1:0][511:0] rsp_data;

    assign req_valid = {sl3_req_valid, sl2_req_valid, sl1_req_valid, sl0_req_valid};
    assign req_addr = {sl3_req_addr, sl2_req_addr, sl1_req_addr, sl0_req_addr};
    assign req_tag = {sl3_req_tag, sl2_req_tag, sl1_req_tag, sl0_req_tag};
    assign crd_return = {sl3_crd_return, sl2_crd_return, sl1_crd_return, sl0_crd_return};
    assign fill_valid = {sl3_fill_valid, sl2_fill_valid, sl1_fill_valid, sl0_fill_valid};
    assign fill_ready = {sl3_fill_ready, sl2_fill_ready, sl1_fill_ready, sl0_fill_ready};
    assign fill_beat = {sl3_fill_beat, sl2_fill_beat, sl1_fill_beat, sl0_fill_beat};
    assign fill_tag = {sl3_fill_tag, sl2_fill_tag, sl1_fill_tag, sl0_fill_tag};
    assign hit_valid = {sl3_hit_valid, sl2_hit_valid, sl1_hit_valid, sl0_hit_valid};
    assign hit_miss = {sl3_hit_miss, sl2_hit_miss, sl1_hit_miss, sl0_hit_miss};
    assign sl_link_up = {sl3_link_up, sl2_link_up, sl1_link_up, sl0_link_up};
    assign mu0_rd_valid = rd_valid[0];
    assign mu1_rd_valid = rd_valid[1];
    assign mu0_rd_line = rd_line[0];
    assign mu1_rd_line = rd_line[1];
    assign rd_ready = {mu1_rd_ready, mu0_rd_ready};
    assign rsp_valid = {mu1_rsp_valid, mu0_rsp_valid};
    assign rsp_data = {mu1_rsp_data, mu0_rsp_data};

    // MODELS
    logic measure_issue = 1'b0;
    logic measure_read = 1'b0;
    logic armed = 1'b0;

    tpf_slice_model #(.INDEX(0)) u_slice0 (
        .clk        (clk),
        .link_up    (sl0_link_up && armed),
        .req_valid  (sl0_req_valid),
        .req_addr   (sl0_req_addr),
        .req_tag    (sl0_req_tag),
        .crd_return (sl0_crd_return),
        .fill_valid (sl0_fill_valid),
        .fill_ready (sl0_fill_ready),
        .fill_beat  (sl0_fill_beat),
        .fill_tag   (sl0_fill_tag),
        .fill_data  (sl0_fill_data),
        .hit_valid  (sl0_hit_valid),
        .hit_miss   (sl0_hit_miss)
    );

    tpf_slice_model #(.INDEX(1)) u_slice1 (
        .clk        (clk),
        .link_up    (sl1_link_up && armed),
        .req_valid  (sl1_req_valid),
        .req_addr   (sl1_req_addr),
        .req_tag    (sl1_req_tag),
        .crd_return (sl1_crd_return),
        .fill_valid (sl1_fill_valid),
        .fill_ready (sl1_fill_ready),
        .fill_beat  (sl1_fill_beat),
        .fill_tag   (sl1_fill_tag),
        .fill_data  (sl1_fill_data),
        .hit_valid  (sl1_hit_valid),
        .hit_miss   (sl1_hit_miss)
    );

    tpf_slice_model #(.INDEX(2)) u_slice2 (
        .clk        (clk),
        .link_up    (sl2_link_up && armed),
        .req_valid  (sl2_req_valid),
        .req_addr   (sl2_req_addr),
        .req_tag    (sl2_req_tag),
        .crd_return (sl2_crd_return),
        .fill_valid (sl2_fill_valid),
        .fill_ready (sl2_fill_ready),
        .fill_beat  (sl2_fill_beat),
        .fill_tag   (sl2_fill_tag),
        .fill_data  (sl2_fill_data),
        .hit_valid  (sl2_hit_valid),
        .hit_miss   (sl2_hit_miss)
    );

    tpf_slice_model #(.INDEX(3)) u_slice3 (
        .clk        (clk),
        .link_up    (sl3_link_up && armed),
        .req_valid  (sl3_req_valid),
        .req_addr   (sl3_req_addr),
        .req_tag    (sl3_req_tag),
        .crd_return (sl3_crd_return),
        .fill_valid (sl3_fill_valid),
        .fill_ready (sl3_fill_ready),
        .fill_beat  (sl3_fill_beat),
        .fill_tag   (sl3_fill_tag),
        .fill_data  (sl3_fill_data),
        .hit_valid  (sl3_hit_valid),
        .hit_miss   (sl3_hit_miss)
    );

    tpf_mu_model u_mu (
        .clk      (clk),
        .rd_ready (rd_ready),
        .rd_valid (rd_valid),
        .rd_line  (rd_line)
    );

    tpf_dsc_source u_source (
        .clk       (clk),
        .dsc_ready (dsc_ready),
        .dsc_valid (dsc_valid),
        .dsc_data  (dsc_data)
    );

    tpf_apb_driver u_apb (
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr)
    );

    // CHECKERS
    tpf_model u_model (
        .clk           (clk),
        .rst_n         (rst_n),
        .link_up       (mu_link_up && armed),
        .dsc_valid     (dsc_valid && armed),
        .dsc_ready     (dsc_ready),
        .dsc_data      (dsc_data),
        .prb_valid     (prb_valid && armed),
        .prb_ready     (prb_ready),
        .prb_addr      (prb_addr),
        .req_valid     (req_valid & {4{armed}}),
        .req_addr      (req_addr),
        .req_tag       (req_tag),
        .crd_return    (crd_return),
        .fill_valid    (fill_valid),
        .fill_ready    (fill_ready),
        .fill_beat     (fill_beat),
        .fill_tag      (fill_tag),
        .hit_valid     (hit_valid),
        .hit_miss      (hit_miss),
        .rd_valid      (rd_valid & {2{armed}}),
        .rd_ready      (rd_ready),
        .rd_line       (rd_line),
        .rsp_valid     (rsp_valid & {2{armed}}),
        .rsp_data      (rsp_data),
        .cpl_valid     (mu_cpl_valid && armed),
        .cpl_id        (mu_cpl_id),
        .cpl_err       (mu_cpl_err),
        .apb_pclk      (apb_pclk),
        .apb_presetn   (apb_presetn),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .measure_issue (measure_issue),
        .measure_read  (measure_read)
    );

    tpf_reset_check u_reset_check (
        .clk        (clk),
        .rst_n      (rst_n || !armed),
        .mu_link_up (mu_link_up || !armed),
        .sl_link_up (sl_link_up | {4{!armed}}),
        .dsc_ready  (dsc_ready && armed),
        .fill_ready (fill_ready & {4{armed}}),
        .rd_ready   (rd_ready & {2{armed}}),
        .req_valid  (req_valid & {4{armed}}),
        .prb_valid  (prb_valid && armed),
        .cpl_valid  (mu_cpl_valid && armed),
        .rsp_valid  (rsp_valid & {2{armed}})
    );

    // PROBE PORT
    int          probe_percent = 100;
    logic [31:0] probe_random = 32'h1B87_3593;

    always @(posedge clk) begin
        probe_random = next_random(probe_random);
        prb_ready <= (probe_random % 100) < probe_percent;
    end

    // READS AFTER COMPLETION
    // In chase mode the matrix unit reads every line of a tile as soon as
    // its completion has been sampled.
    always @(negedge clk) begin
        while (u_model.done_head != u_model.done_tail) begin
            if (u_mu.mode == READ_CHASE || u_mu.mode == READ_LIST)
                u_mu.push(u_model.done_head % 2, u_model.done_line[u_model.done_head % 4096]);
            u_model.done_head++;
        end
    end

    // TEST STATE
    string       test_name = "workload";
    int          seed = 1;
    logic [31:0] random_state = 32'h0;
    int          errors = 0;
    int          next_id = 0;
    int          next_line = 0;
    longint      next_region = 0;
    longint      cycle_count = 0;

    always @(posedge clk)
        cycle_count++;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR: cycle %0d (%0t): %s", cycle_count, $realtime, message);
    endfunction

    function automatic int unsigned roll(input int unsigned range);
        random_state = next_random(random_state);
        return random_state % range;
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // DESCRIPTORS
    // Each descriptor reads its own 1 MB region, so the first line request
    // of every live descriptor differs and the model can bind slots to them.
    // The bits above and below the region number are random.
    function automatic logic [47:0] fresh_base(input int quarter);
        next_region++;
        return {12'(roll(4096)), 16'(next_region), 14'(roll(16384)), 2'(quarter), 4'h0};
    endfunction

    function automatic int take_lines(input int rows);
        int line;
        line = next_line;
        next_line = (next_line + rows) % 1024;
        return line;
    endfunction

    function automatic void send(
        input logic [47:0] base,
        input logic [31:0] stride,
        input int          rows,
        input int          quarters,
        input int          line
    );
        u_source.push(make_descriptor(base, stride, rows, quarters, line, next_id));
        next_id = (next_id + 1) % 64;
    endfunction

    function automatic void send_tile(input int rows, input int quarters, input int quarter, input logic [31:0] stride);
        send(fresh_base(quarter), stride, rows, quarters, take_lines(rows));
    endfunction

    function automatic void send_random_tile();
        int rows;
        int quarters;
        logic [31:0] stride;
        logic [127:0] word;
        rows = (roll(8) == 0) ? 1 + int'(roll(64)) : 1 + int'(roll(8));
        quarters = 1 + int'(roll(4));
        case (roll(6))
            0:       stride = 32'h0;
            1:       stride = 32'(16 * (1 + roll(8)));
            2:       stride = 32'hFFFF_FFF0 - 32'(16 * roll(4));
            default: stride = 32'(64 * (1 + roll(64)) + 16 * roll(4));
        endcase
        word = make_descriptor(fresh_base(int'(roll(4))), stride, rows, quarters, int'(roll(1024)), next_id);
        if (roll(30) == 0) begin
            case (roll(3))
                0:       word[106 + roll(22)] = 1'b1;
                1:       word[roll(4)] = 1'b1;
                default: word[48 + roll(4)] = 1'b1;
            endcase
        end
        u_source.push(word);
        next_id = (next_id + 1) % 64;
    endfunction

    // CONFIGURATION

    task automatic set_run(input bit run);
        u_apb.write(CTRL, {31'h0, run});
        @(negedge clk);
    endtask

    task automatic set_masks(input logic [41:0] mask0, input logic [41:0] mask1);
        u_apb.write(HASH0_LO, mask0[31:0]);
        u_apb.write(HASH0_HI, {22'h0, mask0[41:32]});
        u_apb.write(HASH1_LO, mask1[31:0]);
        u_apb.write(HASH1_HI, {22'h0, mask1[41:32]});
        @(negedge clk);
    endtask

    task automatic set_rate(input int slice, input int rate, input int reduced, input int burst);
        u_apb.write(RATE_BASE + 12'(4 * slice), {8'h0, 8'(burst), 3'h0, 5'(reduced), 3'h0, 5'(rate)});
        @(negedge clk);
    endtask

    // Masks change only with RUN clear, as software must.
    task automatic change_masks(input logic [41:0] mask0, input logic [41:0] mask1);
        set_run(1'b0);
        wait_settle();
        set_masks(mask0, mask1);
        set_run(1'b1);
    endtask

    task automatic wait_settle();
        #(CONFIG_SETTLE_NS + 10.0);
        @(negedge clk);
    endtask

    task automatic wait_intake(input int limit);
        int waited;
        waited = 0;
        while (!dsc_ready && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (!dsc_ready)
            fail($sformatf("dsc_ready not high within %0d cycles", limit));
    endtask

    function automatic bit slices_idle();
        return u_slice0.idle() && u_slice1.idle() && u_slice2.idle() && u_slice3.idle();
    endfunction

    // Waits until every tile has completed and every fill beat is taken.
    task automatic wait_tiles(input int limit, input string what);
        int waited;
        waited = 0;
        while (waited < limit && !(u_model.held() == 0 && u_source.waiting() == 0 && slices_idle())) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= limit) begin
            fail($sformatf("%s: not finished within %0d cycles (%0d descriptors live, %0d waiting, %0d requests to issue)",
                           what, limit, u_model.held(), u_source.waiting(), u_model.pending_requests()));
            u_model.describe_live();
        end
    endtask

    // Also waits for every read to return.
    task automatic wait_quiet(input int limit, input string what);
        int waited;
        wait_tiles(limit, what);
        waited = 0;
        while (waited < limit && !(u_model.quiet() && u_mu.idle())) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("%s: reads still outstanding after %0d cycles", what, limit));
    endtask

    // Reads every staging line once and compares the known quarters.
    task automatic sweep(input string what);
        longint start_count;
        start_count = u_model.quarters_checked;
        u_mu.start_sweep();
        wait_quiet(4000, what);
        u_mu.mode = READ_IDLE;
        $display("NOTE %s: sweep compared %0d quarters", what, u_model.quarters_checked - start_count);
    endtask

    task automatic read_status(input logic [11:0] offset, output logic [31:0] value);
        u_apb.read(offset, value);
        @(negedge clk);
    endtask

    task automatic expect_status(input logic [11:0] offset, input longint expected, input string name);
        logic [31:0] value;
        read_status(offset, value);
        if (value !== 32'(expected))
            fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
        else
            $display("NOTE %s = %0d", name, value);
    endtask

    task automatic expect_counters(input string what);
        logic [31:0] value;
        expect_status(ISSUED, u_model.issued_count, "ISSUED");
        expect_status(PROBES, u_model.probe_count, "PROBES");
        expect_status(COMPLETIONS, u_model.completion_count, "COMPLETIONS");
        expect_status(ERRORS, u_model.illegal_count, "ERRORS");
        for (int n = 0; n < 4; n++) begin
            expect_status(MISSES_BASE + 12'(4 * n), u_model.miss_count[n], $sformatf("MISSES_%0d", n));
            if (u_model.miss_count[n] == 0)
                expect_status(THROTTLED_BASE + 12'(4 * n), 0, $sformatf("THROTTLED_%0d", n));
        end
        read_status(STATUS, value);
        if (value[6:0] != 7'(u_model.held()) || value[11:8] != 4'h0 || value[31:12] != 0 || value[7] != 1'b0)
            fail($sformatf("%s: STATUS reads %08h with nothing held", what, value));

        expect_probes(what);
    endtask

    // Every candidate is sent once or skipped once, so outside resets the
    // two counters add up to the model's lines to probe.
    task automatic expect_probes(input string what);
        logic [31:0] sent;
        logic [31:0] skipped;
        longint sum;
        read_status(PROBES, sent);
        read_status(PROBES_SKIPPED, skipped);
        sum = longint'(sent) + longint'(skipped);
        $display("NOTE %s: %0d probes sent and %0d skipped for %0d lines to probe",
                 what, sent, skipped, u_model.probe_lines);
        if (sent !== 32'(u_model.probe_count))
            fail($sformatf("%s: PROBES reads %0d, expected %0d", what, sent, u_model.probe_count));
        if (sum != longint'(u_model.probe_lines))
            fail($sformatf("%s: %0d probes sent and %0d skipped for %0d lines to probe",
                           what, sent, skipped, u_model.probe_lines));
    endtask

    // START

    // Both resets, with RUN left clear.
    task automatic power_up();
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        wait_cycles(16);
        armed = 1'b1;
        wait_cycles(4);
        #0.3;
        apb_presetn = 1'b1;
        #2.1;
        rst_n = 1'b1;
        wait_cycles(8);
    endtask

    task automatic start_up();
        power_up();
        set_run(1'b1);
        wait_intake(2000);
    endtask

    task automatic clk_reset(input int length);
        #0.37;
        rst_n = 1'b0;
        wait_cycles(length);
        #0.21;
        rst_n = 1'b1;
        @(negedge clk);
    endtask

    // FIGURES

    task automatic print_latency();
        for (int b = 0; b < 4; b++)
            $display("FIGURE read_latency_bank%0d %0d", b, u_model.latency_max[b]);
    endtask

    function automatic int percent(input longint part, input longint whole);
        return whole == 0 ? 0 : int'((100 * part) / whole);
    endfunction

    // WORKLOAD
    // Long tiles keep every context busy, then one-row tiles test that
    // activation keeps issue at one per cycle. Both read ports offer a read
    // in every cycle throughout.

    task automatic test_workload();
        longint issue_cycles;
        longint issue_hits;
        start_up();
        u_mu.mode = READ_CHASE;
        u_mu.offer_percent = 100;
        measure_read = 1'b1;
        measure_issue = 1'b1;
        for (int i = 0; i < 96; i++)
            send_tile(16, 4, int'(roll(4)), 32'h0000_1000 + 32'(16 * roll(4)));
        wait_cycles(200);
        while (u_source.waiting() > 0)
            wait_cycles(1);
        issue_cycles = u_model.issue_cycles;
        issue_hits = u_model.issue_hits;
        $display("NOTE long tiles: %0d requests in %0d counted cycles", issue_hits, issue_cycles);
        for (int i = 0; i < 600; i++)
            send_tile(1, 1 + int'(roll(4)), int'(roll(4)), 32'h40);
        while (u_source.waiting() > 0)
            wait_cycles(1);
        $display("NOTE one-row tiles: %0d requests in %0d counted cycles",
                 u_model.issue_hits - issue_hits, u_model.issue_cycles - issue_cycles);
        wait_tiles(20000, "workload");
        measure_issue = 1'b0;
        u_mu.mode = READ_IDLE;
        wait_cycles(10);
        measure_read = 1'b0;
        $display("FIGURE issue_pct %0d", percent(u_model.issue_hits, u_model.issue_cycles));
        $display("FIGURE read_pct %0d", percent(u_model.read_lines, u_model.read_cycles));
        print_latency();
        sweep("workload");
    endtask

    // GEOMETRY

    // PROBE ORDER AND FAIRNESS
    // With every BURST at 0 nothing issues, so each of the twelve contexts
    // offers the candidates of the first 16 requests of its tile and all of
    // them are sent. Every tile repeats lines, so the walk must pass repeats
    // without a probe and still reach the end of the lead. The probes of one
    // tile leave in line order, and a tile with lines left to probe waits for
    // at most two probes of every other context. The contract leaves the
    // order between tiles free; the bound follows from the round-robin pick.
    localparam int PROBE_WAIT_LIMIT = 2 * NUM_CTX;

    bit          probe_watch = 1'b0;
    logic [15:0] watch_region [NUM_CTX];
    logic [41:0] watch_line [NUM_CTX];
    int          watch_sent [NUM_CTX];
    int          watch_expected [NUM_CTX];
    int          watch_waited [NUM_CTX];

    // Candidates among the first requests of a descriptor.
    function automatic int lead_candidates(input logic [127:0] word, input int requests);
        int count;
        int position;
        logic [63:0] request;
        logic [41:0] previous;
        count = 0;
        position = 0;
        for (int row = 0; row < descriptor_rows(word) && position < requests; row++) begin
            for (int second = 0; second < (row_straddles(word, row) ? 2 : 1) && position < requests; second++) begin
                request = row_request(word, row, second[0], 6'h0);
                if (position == 0 || request[63:22] != previous)
                    count++;
                previous = request[63:22];
                position++;
            end
        end
        return count;
    endfunction

    always @(posedge clk) begin
        int owner;
        if (probe_watch && prb_valid && prb_ready) begin
            owner = -1;
            for (int d = 0; d < NUM_CTX; d++) begin
                if (prb_addr[35:20] == watch_region[d])
                    owner = d;
            end
            if (owner < 0) begin
                fail($sformatf("probe %011h belongs to no watched tile", prb_addr));
            end else begin
                if (prb_addr !== watch_line[owner] + 42'(watch_sent[owner]))
                    fail($sformatf("tile %0d probed line %011h, expected %011h next", owner, prb_addr,
                                   watch_line[owner] + 42'(watch_sent[owner])));
                watch_sent[owner]++;
                watch_waited[owner] = 0;
                for (int d = 0; d < NUM_CTX; d++) begin
                    if (d != owner && watch_sent[d] > 0 && watch_sent[d] < watch_expected[d]) begin
                        watch_waited[d]++;
                        if (watch_waited[d] == PROBE_WAIT_LIMIT + 1)
                            fail($sformatf("tile %0d waited for more than %0d probes of other tiles",
                                           d, PROBE_WAIT_LIMIT));
                    end
                end
            end
        end
    end

    // Each shape has rows less than a line apart, so lines repeat, and rows
    // that cross into the next line without straddling. Their lines follow
    // each other, as the order check needs.
    task automatic test_probe_order();
        logic [47:0] base;
        logic [31:0] stride;
        int quarters;
        for (int n = 0; n < 4; n++)
            set_rate(n, 16, 4, 0);
        wait_settle();
        for (int d = 0; d < NUM_CTX; d++) begin
            case (d % 3)
                0: begin
                    base = fresh_base(2 * (d % 2));
                    stride = 32'h20;
                    quarters = 2;
                end
                1: begin
                    base = fresh_base(1 + (d % 2));
                    stride = 32'h10;
                    quarters = 1;
                end
                default: begin
                    base = fresh_base(d % 4);
                    stride = 32'h30;
                    quarters = 1;
                end
            endcase
            base[19:6] = '0;
            watch_region[d] = base[35:20];
            watch_line[d] = base[47:6];
            watch_sent[d] = 0;
            watch_expected[d] = lead_candidates(make_descriptor(base, stride, 64, quarters, 0, 0), PROBE_LEAD);
            watch_waited[d] = 0;
            send(base, stride, 64, quarters, take_lines(64));
        end
        probe_percent = 70;
        probe_watch = 1'b1;
        wait_cycles(800);
        probe_watch = 1'b0;
        probe_percent = 100;
        for (int d = 0; d < NUM_CTX; d++) begin
            if (watch_sent[d] != watch_expected[d])
                fail($sformatf("tile %0d sent %0d probes with nothing issued, expected %0d",
                               d, watch_sent[d], watch_expected[d]));
        end
        for (int n = 0; n < 4; n++)
            set_rate(n, 16, 4, 16);
        wait_quiet(20000, "probe order");
        expect_probes("probe order");
    endtask

    // REPEATED LINES
    // Rows less than a line apart, and rows one line apart that straddle,
    // from every start quarter and row length. Each context takes further
    // tiles afterwards, so a candidate that its request walk counted wrongly
    // is seen in PROBES_SKIPPED when the context loads again.
    task automatic send_repeat_tiles();
        for (int step = 0; step < 8; step++)
            for (int quarter = 0; quarter < 4; quarter++)
                for (int quarters = 1; quarters <= 4; quarters++)
                    send_tile(5, quarters, quarter, 32'(16 * step));
    endtask

    task automatic test_geometry();
        start_up();
        test_probe_order();
        next_line = 64;
        probe_percent = 60;
        send_repeat_tiles();
        wait_tiles(20000, "repeated lines");
        expect_probes("repeated lines");
        probe_percent = 100;
        for (int quarter = 0; quarter < 4; quarter++)
            for (int quarters = 1; quarters <= 4; quarters++)
                send_tile(4, quarters, quarter, 32'h0000_0200);
        for (int quarters = 1; quarters <= 4; quarters++)
            send_tile(12, quarters, 1, 32'h10);
        send_tile(8, 3, 2, 32'h30);
        send_tile(8, 4, 3, 32'h0);
        send_tile(8, 2, 1, 32'hFFFF_FFF0);
        send_tile(6, 4, 2, 32'h8000_0010);
        send_tile(1, 4, 0, 32'h40);
        send_tile(1, 2, 3, 32'h40);
        send_tile(256, 3, 1, 32'h50);
        send(48'hFFFF_FFFF_FF00, 32'h100, 4, 4, take_lines(4));
        send(48'hFFFF_FFFF_FFF0, 32'h40, 2, 2, take_lines(2));
        send(fresh_base(2), 32'h90, 60, 4, 1000);
        u_mu.mode = READ_CHASE;
        u_mu.offer_percent = 30;
        wait_tiles(20000, "geometry");
        u_mu.mode = READ_LIST;
        wait_quiet(2000, "geometry reads");
        sweep("geometry");
    endtask

    // ILLEGAL DESCRIPTORS

    task automatic test_illegal();
        logic [127:0] word;
        int illegal;
        start_up();
        illegal = 0;
        for (int bit_index = 0; bit_index < 30; bit_index++) begin
            word = make_descriptor(fresh_base(int'(roll(4))), 32'h100, 1 + int'(roll(4)), 1 + int'(roll(4)),
                                   take_lines(4), next_id);
            if (bit_index < 22)
                word[106 + bit_index] = 1'b1;
            else if (bit_index < 26)
                word[bit_index - 22] = 1'b1;
            else
                word[48 + bit_index - 26] = 1'b1;
            u_source.push(word);
            next_id = (next_id + 1) % 64;
            illegal++;
            send_tile(1 + int'(roll(3)), 1 + int'(roll(4)), int'(roll(4)), 32'h140);
        end
        wait_quiet(20000, "illegal");
        expect_status(ERRORS, illegal, "ERRORS");
        expect_status(COMPLETIONS, 2 * illegal, "COMPLETIONS");
        sweep("illegal");
    endtask

    // BACKPRESSURE

    task automatic set_serve_hold(input bit hold);
        u_slice0.serve_hold = hold;
        u_slice1.serve_hold = hold;
        u_slice2.serve_hold = hold;
        u_slice3.serve_hold = hold;
    endtask

    // PROGRESS RECORDS
    // Tiles load into contexts 0 to 11 in arrival order after a reset. The
    // tiles of contexts 2 and 11 straddle every row and issue more than 64
    // lines, so the line count needs its upper bits. RUN is cleared three
    // times to freeze issue, and every slot is read while the records stand
    // still.

    task automatic expect_progress(input string what, input int slots);
        logic [31:0] value;
        for (int slot = 0; slot < slots; slot++) begin
            u_apb.write(PROGRESS_SLOT, 32'(slot));
            read_status(PROGRESS, value);
            if (value !== u_model.progress(slot))
                fail($sformatf("%s: PROGRESS of slot %0d reads %08h, expected %08h",
                               what, slot, value, u_model.progress(slot)));
        end
    endtask

    task automatic test_progress();
        int rows;
        for (int i = 0; i < 14; i++) begin
            rows = (i == 2 || i == 11) ? 100 : 20 + 4 * i;
            send_tile(rows, 4, (i == 2 || i == 11) ? 1 : int'(roll(4)), 32'h0000_0440);
        end
        for (int stop = 0; stop < 3; stop++) begin
            wait_cycles(250);
            set_run(1'b0);
            wait_settle();
            for (int waited = 0; waited < 2000 && !slices_idle(); waited++)
                wait_cycles(1);
            wait_cycles(50);
            expect_progress($sformatf("stop %0d", stop), 16);
            set_run(1'b1);
        end
        wait_quiet(20000, "progress");
        expect_progress("after completion", 16);
        if (u_model.issued_count < 2 * 200)
            fail("the long tiles did not issue");
    endtask

    task automatic test_backpressure();
        logic [31:0] value;
        longint cycles;
        longint hits;
        int free_percent;
        int stalled_percent;
        longint stalls;
        start_up();
        test_progress();

        // full queue and no credits
        set_serve_hold(1'b1);
        for (int i = 0; i < 80; i++)
            send_tile(4, 1 + int'(roll(4)), int'(roll(4)), 32'h240);
        wait_cycles(600);
        if (u_model.held() != QUEUE_DEPTH)
            fail($sformatf("queue holds %0d descriptors, expected %0d", u_model.held(), QUEUE_DEPTH));
        if (dsc_ready)
            fail("dsc_ready high with a full queue");
        read_status(STATUS, value);
        if (value[6:0] != 7'(QUEUE_DEPTH) || value[11:8] != 4'(NUM_CTX))
            fail($sformatf("STATUS reads %08h with a full queue, expected %0d held and %0d active",
                           value, QUEUE_DEPTH, NUM_CTX));

        // progress records while no credit is left
        for (int slot = 0; slot < 64; slot++) begin
            u_apb.write(PROGRESS_SLOT, 32'(slot));
            read_status(PROGRESS, value);
            if (value !== u_model.progress(slot))
                fail($sformatf("PROGRESS of slot %0d reads %08h, expected %08h", slot, value, u_model.progress(slot)));
        end
        wait_cycles(300);
        set_serve_hold(1'b0);

        // fills stalled by reads of one bank
        u_mu.mode = READ_SAME_BANK;
        u_mu.bank = 2;
        stalls = u_slice0.stall_cycles + u_slice1.stall_cycles + u_slice2.stall_cycles + u_slice3.stall_cycles;
        wait_cycles(400);
        u_mu.mode = READ_RANDOM;
        u_mu.offer_percent = 50;
        wait_tiles(20000, "backpressure full queue");
        stalls = u_slice0.stall_cycles + u_slice1.stall_cycles + u_slice2.stall_cycles
                 + u_slice3.stall_cycles - stalls;
        $display("NOTE fill beats held by slN_fill_ready: %0d cycles", stalls);
        if (stalls == 0)
            fail("no fill beat waited for slN_fill_ready");

        // issue with the probe port free and with it stalled
        for (int phase = 0; phase < 2; phase++) begin
            probe_percent = (phase == 0) ? 100 : 0;
            cycles = u_model.issue_cycles;
            hits = u_model.issue_hits;
            measure_issue = 1'b1;
            for (int i = 0; i < 40; i++)
                send_tile(16, 4, int'(roll(4)), 32'h1040);
            wait_tiles(20000, "backpressure probes");
            measure_issue = 1'b0;
            if (phase == 0)
                free_percent = percent(u_model.issue_hits - hits, u_model.issue_cycles - cycles);
            else
                stalled_percent = percent(u_model.issue_hits - hits, u_model.issue_cycles - cycles);
        end
        probe_percent = 100;
        $display("NOTE issue %0d%% with probes taken, %0d%% with the probe port stalled",
                 free_percent, stalled_percent);
        if (stalled_percent < free_percent)
            fail("issue waited for the probe port");
        read_status(PROBES_SKIPPED, value);
        $display("NOTE PROBES_SKIPPED = %0d", value);
        if (value == 0)
            fail("no probe skipped although issue overtook a stalled probe port");
        expect_probes("backpressure");
        u_mu.mode = READ_IDLE;
        sweep("backpressure");
    endtask

    // A TILE LOADED BEHIND A WAITING REQUEST
    // Slice 0 has a BURST of 0 and the other slices their full allowance.
    // Twelve long tiles on slices 1 to 3 fill every context. Tile P then
    // sends row 0 to slice 1 and leaves row 1 waiting for slice 0 in its
    // context, whose walk has ended. Tile Q, all on slice 2, comes next and
    // must issue and complete once a context is free.
    task automatic test_blocked_context();
        logic [31:0] value;
        int rows;
        int waited;
        int sent;
        start_up();
        set_rate(0, 16, 4, 0);
        for (int i = 0; i < NUM_CTX; i++) begin
            rows = 40 + 6 * i;
            send(base_in_slice(1 + i % 3), 32'h100, rows, 4, take_lines(rows));
        end
        send(base_in_slice(1), 32'hC0, 2, 4, take_lines(2));
        send(base_in_slice(2), 32'h100, 10, 4, take_lines(10));

        // long tiles complete
        waited = 0;
        while (waited < 20000 && (u_source.waiting() > 0 || u_model.held() > 2)) begin
            wait_cycles(1);
            waited++;
        end
        if (u_model.held() > 2)
            fail($sformatf("the long tiles did not complete: %0d descriptors held", u_model.held()));

        // tile Q must follow
        waited = 0;
        while (waited < 4000 && u_model.held() > 1) begin
            wait_cycles(1);
            waited++;
        end
        read_status(STATUS, value);
        sent = 10 - (u_model.pending_requests() - 1);
        $display("NOTE tile behind a waiting request: STATUS %0d held and %0d active, %0d of 10 requests sent",
                 value[6:0], value[11:8], sent);
        if (u_model.held() > 1)
            fail($sformatf("tile Q sent %0d of 10 requests in %0d cycles after the long tiles completed (%0d held, %0d active)",
                           sent, waited, value[6:0], value[11:8]));

        set_rate(0, 16, 4, 16);
        wait_quiet(20000, "tile behind a waiting request");
    endtask

    // THROTTLE
    // Both masks are zero, so every request goes to slice 0 and its rate can
    // be counted at the port.

    function automatic longint slice_requests(input int slice);
        case (slice)
            0:       return u_slice0.requests_seen;
            1:       return u_slice1.requests_seen;
            2:       return u_slice2.requests_seen;
            default: return u_slice3.requests_seen;
        endcase
    endfunction

    task automatic count_rate(input int cycles, input int rate, input int burst, input string what, input int slice = 0);
        longint start_count;
        longint count;
        int expected;
        start_count = slice_requests(slice);
        wait_cycles(cycles);
        count = slice_requests(slice) - start_count;
        expected = cycles * rate / 16;
        $display("NOTE %s: %0d requests in %0d cycles, rate allows %0d", what, count, cycles, expected);
        if (count < expected - 3 || count > expected + burst + 2)
            fail($sformatf("%s: %0d requests in %0d cycles at %0d sixteenths a cycle", what, count, cycles, rate));
    endtask

    // REDUCED-RATE WINDOWS AT THE PORT
    // Slice 0 runs at 8 sixteenths with a burst of one line, so it takes a
    // request every other cycle, and at 2 while reduced, one every 8 cycles.
    // Each reduced stretch at the port must last a whole number of windows,
    // start on a window boundary and add exactly that number to THROTTLED_0.
    localparam int TIMES = 16384;

    longint request_time [TIMES];
    int     request_times = 0;
    bit     record_slice0 = 1'b0;

    always @(posedge clk) begin
        if (record_slice0 && sl0_req_valid && request_times < TIMES) begin
            request_time[request_times] = cycle_count;
            request_times++;
        end
    end

    task automatic keep_slice0_busy(input int cycles);
        for (int waited = 0; waited < cycles; waited += 50) begin
            while (u_source.waiting() < 4)
                send_tile(16, 4, 0, 32'h40);
            wait_cycles(50);
        end
    endtask

    task automatic test_windows(input int window, input int first_misses, input int second_misses);
        logic [31:0] throttled_start;
        logic [31:0] throttled_end;
        longint first_start;
        longint second_start;
        longint stretch_start [8];
        longint stretch_length [8];
        int stretches;
        int windows;
        int first;
        int gaps;
        longint length;
        int count;
        longint offset;
        u_apb.write(MISS_WINDOW, 32'(window));
        u_apb.write(MISS_THRESHOLD_BASE, 32'd3);
        set_rate(0, 8, 2, 1);
        keep_slice0_busy(2 * window + 600);
        read_status(THROTTLED_BASE, throttled_start);

        request_times = 0;
        record_slice0 = 1'b1;
        keep_slice0_busy(300);
        first_start = cycle_count;
        u_slice0.miss_percent = 100;
        keep_slice0_busy(first_misses);
        u_slice0.miss_percent = 0;
        keep_slice0_busy(2 * window + 300);
        second_start = cycle_count;
        u_slice0.miss_percent = 100;
        keep_slice0_busy(second_misses);
        u_slice0.miss_percent = 0;
        keep_slice0_busy(2 * window + 300);
        record_slice0 = 1'b0;
        read_status(THROTTLED_BASE, throttled_end);

        // stretches of longer gaps
        stretches = 0;
        windows = 0;
        first = -1;
        gaps = 0;
        for (int i = 1; i < request_times; i++) begin
            if (request_time[i] - request_time[i - 1] >= 3) begin
                if (first < 0)
                    first = i;
                gaps++;
            end else if (request_time[i] - request_time[i - 1] != 2) begin
                fail($sformatf("window %0d: slice 0 request gap of %0d cycles at cycle %0d",
                               window, request_time[i] - request_time[i - 1], request_time[i]));
            end
            if (first >= 0 && (request_time[i] - request_time[i - 1] < 3 || i == request_times - 1)) begin
                length = request_time[i] - request_time[first - 1];
                count = int'((length + longint'(window) / 2) / longint'(window));
                $display("NOTE window %0d: reduced from cycle %0d for %0d cycles, %0d gaps",
                         window, request_time[first - 1], length, gaps);
                if (stretches < 8) begin
                    stretch_start[stretches] = request_time[first - 1];
                    stretch_length[stretches] = length;
                end
                stretches++;
                windows += count;
                if (count == 0 || length < longint'(count * window - 16) || length > longint'(count * window + 16))
                    fail($sformatf("window %0d: a reduced stretch of %0d cycles is no whole number of windows",
                                   window, length));
                first = -1;
                gaps = 0;
            end
        end
        if (stretches != 2) begin
            fail($sformatf("window %0d: %0d reduced stretches for two bursts of misses", window, stretches));
        end else begin
            if (stretch_start[0] < first_start || stretch_start[0] > first_start + window + 16
                || stretch_start[1] < second_start || stretch_start[1] > second_start + window + 16)
                fail($sformatf("window %0d: reduced stretches from cycles %0d and %0d after misses from %0d and %0d",
                               window, stretch_start[0], stretch_start[1], first_start, second_start));
            offset = (stretch_start[1] - stretch_start[0]) % window;
            if (offset > 16 && offset < window - 16)
                fail($sformatf("window %0d: the reduced stretches start %0d cycles apart, off the window grid",
                               window, stretch_start[1] - stretch_start[0]));
        end
        if (throttled_end - throttled_start !== 32'(windows))
            fail($sformatf("window %0d: THROTTLED_0 rose by %0d for %0d reduced windows at the port",
                           window, throttled_end - throttled_start, windows));
        else
            $display("NOTE window %0d: THROTTLED_0 rose by %0d", window, throttled_end - throttled_start);
    endtask

    // ONE-CYCLE WINDOWS
    // A MISS_WINDOW of 0 or 1 makes every cycle a window. With a threshold of
    // 0 each miss slows the window after it, so THROTTLED_0 must rise by
    // exactly as much as MISSES_0, whatever the phase of the window grid.
    task automatic test_short_windows(input int window);
        logic [31:0] misses_start;
        logic [31:0] misses_end;
        logic [31:0] throttled_start;
        logic [31:0] throttled_end;
        u_apb.write(MISS_WINDOW, 32'(window));
        u_apb.write(MISS_THRESHOLD_BASE, 32'd0);

        // the last long window must end first
        keep_slice0_busy(1100);
        read_status(MISSES_BASE, misses_start);
        read_status(THROTTLED_BASE, throttled_start);

        u_slice0.miss_percent = 100;
        keep_slice0_busy(300);
        u_slice0.miss_percent = 0;
        keep_slice0_busy(100);
        read_status(MISSES_BASE, misses_end);
        read_status(THROTTLED_BASE, throttled_end);
        $display("NOTE window %0d: MISSES_0 rose by %0d and THROTTLED_0 by %0d",
                 window, misses_end - misses_start, throttled_end - throttled_start);
        if (misses_end == misses_start)
            fail($sformatf("window %0d: no miss was reported", window));
        if (throttled_end - throttled_start !== misses_end - misses_start)
            fail($sformatf("window %0d: THROTTLED_0 rose by %0d for %0d one-cycle windows with a miss",
                           window, throttled_end - throttled_start, misses_end - misses_start));
    endtask

    task automatic test_throttle();
        logic [31:0] value;
        longint held_count;
        longint throttled_start;
        longint throttled_cycles;
        int windows;
        start_up();
        set_run(1'b0);
        wait_settle();
        set_masks(42'h0, 42'h0);
        set_rate(0, 4, 1, 2);
        set_run(1'b1);
        wait_intake(2000);

        // allowance
        for (int i = 0; i < 24; i++)
            send_tile(16, 4, 0, 32'h40);
        wait_cycles(100);
        count_rate(800, 4, 2, "rate 4");
        wait_quiet(20000, "throttle rate");

        // Allowance of the other slices. Every line address has bit 41 set and
        // the masks choose that bit for the slice under test. Rates stay at or
        // below 8, because one slice port takes at most half a line a cycle.
        // A BURST of 0 holds the slice until it is raised.
        for (int n = 1; n < 4; n++) begin
            set_rate(n, 4 + n, 1, 0);
            change_masks(n % 2 == 1 ? 42'h200_0000_0000 : 42'h0, n / 2 == 1 ? 42'h200_0000_0000 : 42'h0);
            for (int i = 0; i < 40; i++)
                send(fresh_base(0) | 48'h8000_0000_0000, 32'h40, 16, 4, take_lines(16));
            held_count = slice_requests(n);
            wait_cycles(200);
            set_run(1'b0);
            wait_settle();
            set_run(1'b1);
            wait_cycles(100);
            if (slice_requests(n) != held_count)
                fail($sformatf("slice %0d took %0d requests with a BURST of 0", n, slice_requests(n) - held_count));
            set_rate(n, 4 + n, 1, 2);
            wait_cycles(100);
            count_rate(600, 4 + n, 2, $sformatf("slice %0d rate %0d", n, 4 + n), n);
            wait_quiet(20000, "throttle rate of one slice");
        end
        change_masks(42'h0, 42'h0);

        // miss window
        u_apb.write(MISS_WINDOW, 32'd200);
        u_apb.write(MISS_THRESHOLD_BASE, 32'd5);
        set_rate(0, 8, 2, 2);
        for (int i = 0; i < 110; i++)
            send_tile(16, 4, 0, 32'h40);
        wait_cycles(100);
        count_rate(600, 8, 2, "rate 8 before misses");
        u_slice0.miss_percent = 100;
        throttled_start = cycle_count;
        wait_cycles(500);
        count_rate(1000, 2, 2, "reduced rate 2");
        u_slice0.miss_percent = 0;
        throttled_cycles = cycle_count - throttled_start;
        wait_cycles(500);
        count_rate(400, 8, 2, "rate 8 after misses");

        // misses below a high threshold change nothing
        read_status(THROTTLED_BASE, value);
        u_apb.write(MISS_THRESHOLD_BASE, 32'd1000);
        u_slice0.miss_percent = 100;
        wait_cycles(100);
        count_rate(600, 8, 2, "rate 8 with misses below the threshold");
        u_slice0.miss_percent = 0;
        expect_status(THROTTLED_BASE, value, "THROTTLED_0 with misses below the threshold");
        wait_quiet(20000, "throttle misses");
        read_status(THROTTLED_BASE, value);
        windows = int'(throttled_cycles / 200);
        $display("NOTE THROTTLED_0 = %0d after about %0d windows with misses", value, windows);
        if (int'(value) < windows - 2 || int'(value) > windows + 2)
            fail($sformatf("THROTTLED_0 reads %0d, expected %0d to %0d", value, windows - 2, windows + 2));
        for (int n = 1; n < 4; n++)
            expect_status(THROTTLED_BASE + 12'(4 * n), 0, $sformatf("THROTTLED_%0d", n));

        // windows of 600 cycles and the default 1024
        test_windows(600, 900, 500);
        test_windows(1024, 1500, 700);
        test_short_windows(0);
        test_short_windows(1);
        wait_quiet(20000, "throttle windows");

        // status registers and the register map
        expect_counters("throttle");
        u_apb.write(STATUS, 32'h1);
        u_apb.write(ISSUED, 32'h0);
        u_apb.read(12'h01C, value);
        u_apb.read(12'h040, value);
        u_apb.read(12'h11C, value);
        u_apb.read(12'hFFC, value);
        u_apb.write(HASH0_HI, 32'hFFFF_FFFF);
        u_apb.read(HASH0_HI, value);
        u_apb.write(RATE_BASE + 12'h4, 32'hFFFF_FFFF);
        u_apb.read(RATE_BASE + 12'h4, value);
        u_apb.read(MISS_WINDOW, value);
        expect_status(ISSUED, u_model.issued_count, "ISSUED after a write to it");
    endtask

    // TOKEN BUCKET AROUND RUN AND RESET
    // With a RATE of 0 each slice takes exactly BURST requests of a tile,
    // after power-up with RUN written last and again after a clk reset, whose
    // set brings RUN and BURST together. Each slice gets its own tile under
    // the default masks.

    task automatic expect_burst(input int burst, input string what);
        longint start_count [4];
        longint count;
        for (int n = 0; n < 4; n++) begin
            start_count[n] = slice_requests(n);
            send(base_in_slice(n), 32'h100, 30, 4, take_lines(30));
        end
        wait_cycles(300);
        for (int n = 0; n < 4; n++) begin
            count = slice_requests(n) - start_count[n];
            $display("NOTE %s: slice %0d took %0d requests at a RATE of 0", what, n, count);
            if (count != burst)
                fail($sformatf("%s: slice %0d took %0d requests at a RATE of 0 and a BURST of %0d",
                               what, n, count, burst));
        end
    endtask

    // Every line goes to slice 0. At a RATE of 1 the bucket is empty after a
    // while, and a request leaves every 16 cycles. RUN is then cleared and set
    // again three times, as for a mask change. The bucket keeps filling at
    // RATE while RUN is clear, so the requests over the whole stretch stay
    // within two of one per 16 cycles.
    task automatic test_bucket_run();
        longint start_count;
        longint start_cycle;
        longint count;
        longint expected;
        set_rate(0, 1, 1, 16);
        for (int i = 0; i < 3; i++)
            send_tile(64, 4, 0, 32'h40);
        wait_cycles(400);
        start_count = slice_requests(0);
        start_cycle = cycle_count;
        for (int i = 0; i < 3; i++) begin
            set_run(1'b0);
            set_run(1'b1);
            wait_cycles(100);
        end
        count = slice_requests(0) - start_count;
        expected = (cycle_count - start_cycle) / 16;
        $display("NOTE RUN cleared three times at a RATE of 1: %0d requests in %0d cycles, rate allows %0d",
                 count, cycle_count - start_cycle, expected);
        if (count < expected - 2 || count > expected + 2)
            fail($sformatf("RUN cleared three times: slice 0 took %0d requests in %0d cycles at a RATE of 1, expected %0d",
                           count, cycle_count - start_cycle, expected));
        set_rate(0, 16, 4, 16);
    endtask

    task automatic test_token_bucket();
        power_up();
        for (int n = 0; n < 4; n++)
            set_rate(n, 0, 0, 5);
        set_run(1'b1);
        wait_intake(2000);
        expect_burst(5, "after power-up");
        clk_reset(6);
        wait_intake(3000);
        expect_burst(5, "after a clk reset");
        for (int n = 0; n < 4; n++)
            set_rate(n, 16, 4, 16);
        wait_quiet(20000, "token bucket after reset");
        change_masks(42'h0, 42'h0);
        test_bucket_run();
        wait_quiet(20000, "token bucket around RUN");
    endtask

    // COLLISIONS

    task automatic fill_staging();
        for (int i = 0; i < 16; i++)
            send(fresh_base(0), 32'h40, 64, 4, 64 * i);
        wait_quiet(20000, "staging fill");
    endtask

    task automatic test_collision();
        longint collisions;
        start_up();
        fill_staging();
        collisions = u_model.collisions;
        u_mu.bank = 0;
        u_mu.mode = READ_SAME_BANK;
        wait_cycles(300);
        u_mu.bank = 3;
        wait_cycles(200);
        u_mu.mode = READ_ALTERNATE;
        wait_cycles(300);
        u_mu.mode = READ_FOLLOW;
        wait_cycles(300);
        u_mu.mode = READ_RANDOM;
        u_mu.offer_percent = 100;
        wait_cycles(300);
        u_mu.mode = READ_SAME_BANK;
        u_mu.bank = 1;
        u_mu.offer_percent = 60;
        wait_cycles(300);
        u_mu.mode = READ_IDLE;
        wait_quiet(200, "collision");
        $display("NOTE %0d read collisions", u_model.collisions - collisions);
        if (u_model.collisions == collisions)
            fail("no read collision happened");
    endtask

    // STARVATION

    task automatic test_starve();
        start_up();
        u_mu.bank = 0;
        u_mu.offer_percent = 100;
        u_mu.mode = READ_SAME_BANK;
        wait_cycles(20);
        for (int i = 0; i < 64; i++)
            send(fresh_base(int'(roll(4))), 32'h40, 1, 1 + int'(roll(4)), 4 * i);
        for (int i = 0; i < 8; i++)
            send(fresh_base(0), 32'h40, 8, 4, 256 + 8 * i);
        for (int waited = 0; waited < 20000 && (u_source.waiting() > 0 || u_model.held() > 0); waited++)
            wait_cycles(1);
        $display("NOTE reads held back for fills: %0d port cycles", u_model.urgent_holds);
        u_mu.mode = READ_IDLE;
        wait_quiet(2000, "starve");
        if (u_model.urgent_holds == 0)
            fail("reads were never held back for waiting fills");
        sweep("starve");
    endtask

    // WRITE EVENTS

    task automatic set_fill_hold(input bit hold);
        u_slice0.fill_hold = hold;
        u_slice1.fill_hold = hold;
        u_slice2.fill_hold = hold;
        u_slice3.fill_hold = hold;
    endtask

    // PARTNER BEATS OF TWO SLOTS
    // Seventeen one-line tiles take slots 0 to 16 while no slice serves.
    // The tiles of slots 0 and 16 pack into staging line 512 with the same
    // quarters, so their tags differ only in slot bit 4. Their lines come
    // from slices 1 and 2, and reads hold bank 0 so that all four beats
    // meet in its fill queue. Each beat must pair with its own line only.
    function automatic logic [47:0] base_in_slice(input int slice);
        return (fresh_base(0) & ~48'hC0) | 48'(64 * slice);
    endfunction

    task automatic test_slot_partners();
        set_serve_hold(1'b1);
        for (int i = 0; i <= 16; i++) begin
            if (i == 0)
                send(base_in_slice(2), 32'h40, 1, 4, 512);
            else if (i == 16)
                send(base_in_slice(1), 32'h40, 1, 4, 512);
            else
                send(base_in_slice(3 * (i % 2)), 32'h40, 1, 4, 601 + 4 * i);
        end
        for (int waited = 0; waited < 200 && u_source.waiting() > 0; waited++)
            wait_cycles(1);
        wait_cycles(20);
        u_slice1.mix = 1'b0;
        u_slice2.mix = 1'b0;
        set_fill_hold(1'b1);
        set_serve_hold(1'b0);
        for (int waited = 0; waited < 200 && !(u_slice1.beat_count == 2 && u_slice2.beat_count == 2); waited++)
            wait_cycles(1);
        if (u_slice1.beat_count != 2 || u_slice2.beat_count != 2)
            fail("the beats of slots 0 and 16 did not gather");
        u_mu.bank = 0;
        u_mu.offer_percent = 100;
        u_mu.mode = READ_SAME_BANK;
        wait_cycles(6);
        u_slice1.fill_hold = 1'b0;
        wait_cycles(5);
        u_slice2.fill_hold = 1'b0;
        wait_cycles(40);
        set_fill_hold(1'b0);
        u_mu.mode = READ_IDLE;
        wait_quiet(2000, "partner beats of two slots");
        u_slice1.mix = 1'b1;
        u_slice2.mix = 1'b1;
    endtask

    // TWO COMPLETIONS IN ONE GROUP AFTER ITS FIRST MEMBER
    // With the queue empty, nineteen one-line tiles take slots 0 to 18.
    // Slots 0 to 15 come from slice 0 and complete first, then slot 16 from
    // slice 1, which leaves the round-robin pointer of slots 16 to 23 on its
    // first member. Slots 17 and 18 come from slices 2 and 3, released in one
    // cycle, so they complete together and both wait above that pointer.
    task automatic test_completion_group();
        int slice;
        set_serve_hold(1'b1);
        for (int i = 0; i < 19; i++) begin
            slice = (i < 16) ? 0 : i - 15;
            send(base_in_slice(slice), 32'h40, 1, 4, 704 + i);
        end
        for (int waited = 0; waited < 200 && u_source.waiting() > 0; waited++)
            wait_cycles(1);
        wait_cycles(20);
        u_slice2.mix = 1'b0;
        u_slice3.mix = 1'b0;
        set_fill_hold(1'b1);
        set_serve_hold(1'b0);
        for (int waited = 0; waited < 300 && !(u_slice2.beat_count == 2 && u_slice3.beat_count == 2); waited++)
            wait_cycles(1);
        if (u_slice2.beat_count != 2 || u_slice3.beat_count != 2)
            fail("the beats of slots 17 and 18 did not gather");
        u_slice0.fill_hold = 1'b0;
        wait_cycles(100);
        u_slice1.fill_hold = 1'b0;
        wait_cycles(50);
        u_slice2.fill_hold = 1'b0;
        u_slice3.fill_hold = 1'b0;
        wait_quiet(2000, "two completions in one group");
        u_slice2.mix = 1'b1;
        u_slice3.mix = 1'b1;
    endtask

    task automatic test_events();
        int quarters;
        int waited;
        start_up();

        // four banks written in one cycle
        for (int round = 0; round < 24; round++) begin
            set_fill_hold(1'b1);
            quarters = 1 + round % 4;
            for (int n = 0; n < 4; n++)
                send((fresh_base(0) & ~48'hFF) | 48'(64 * n + 16 * (round / 4 % 4)), 32'h40, 1, quarters,
                     8 * round + n);
            waited = 0;
            while (waited < 200
                   && !(u_slice0.beat_count == 2 && u_slice1.beat_count == 2
                        && u_slice2.beat_count == 2 && u_slice3.beat_count == 2)) begin
                wait_cycles(1);
                waited++;
            end
            if (waited >= 200)
                fail("fill beats for four slices did not gather");
            u_slice0.mix = round % 2 == 0;
            u_slice1.mix = round % 2 == 0;
            u_slice2.mix = round % 2 == 0;
            u_slice3.mix = round % 2 == 0;
            set_fill_hold(1'b0);
            wait_quiet(500, "events four banks");
        end

        // merged pairs while reads hold the bank
        for (int round = 0; round < 8; round++) begin
            u_mu.bank = round % 4;
            u_mu.mode = READ_SAME_BANK;
            for (int i = 0; i < 6; i++)
                send(fresh_base(0), 32'h40, 1, 4, 256 + 32 * round + 4 * i + round % 4);
            wait_cycles(12);
            u_mu.mode = READ_IDLE;
            wait_quiet(500, "events merged pairs");
        end
        u_slice0.mix = 1'b1;
        u_slice1.mix = 1'b1;
        u_slice2.mix = 1'b1;
        u_slice3.mix = 1'b1;
        test_slot_partners();
        test_completion_group();
        sweep("events");
    endtask

    // CLK RESET

    // ONE-EDGE RESET IN A BURST OF COMPLETIONS
    // rst_n is low at one clk edge only, which gives the shortest internal
    // reset. It falls while completions leave back to back and while probes
    // wait at a stalled port. Afterwards no descriptor is offered, so no
    // probe may leave and every status counter must read zero.
    task automatic test_short_reset();
        int waited;
        set_fill_hold(1'b1);
        for (int i = 0; i < 40; i++)
            send_tile(1, 4, 0, 32'h40);
        probe_percent = 0;
        for (int i = 0; i < 4; i++)
            send_tile(64, 4, 1, 32'h80);
        waited = 0;
        while (waited < 3000 && (u_source.waiting() > 0 || u_model.pending_requests() > 200)) begin
            wait_cycles(1);
            waited++;
        end
        wait_cycles(100);
        set_fill_hold(1'b0);
        waited = 0;
        while (waited < 500 && !(mu_cpl_valid && u_model.completed_total > 8)) begin
            wait_cycles(1);
            waited++;
        end
        if (!mu_cpl_valid)
            fail("no burst of completions before the one-cycle reset");
        #0.1;
        rst_n = 1'b0;
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        probe_percent = 100;
        while (mu_link_up)
            @(negedge clk);
        while (!mu_link_up)
            @(negedge clk);
        wait_settle();
        wait_intake(3000);
        expect_counters("one-cycle reset");
        expect_status(PROBES_SKIPPED, 0, "PROBES_SKIPPED after a reset");
        for (int n = 0; n < 4; n++)
            expect_status(THROTTLED_BASE + 12'(4 * n), 0, $sformatf("THROTTLED_%0d after a reset", n));
        expect_status(STATUS, 0, "STATUS after a reset");
    endtask

    task automatic test_clk_reset();
        logic [31:0] value;
        longint rise;
        longint first_accept;
        longint first_read [2];
        longint accepted;
        longint reads [2];
        realtime read_done;
        realtime reset_end;
        start_up();

        // A slice with no misses must never be slowed, even at a threshold of one.
        u_apb.write(MISS_WINDOW, 32'd128);
        for (int n = 0; n < 4; n++)
            u_apb.write(MISS_THRESHOLD_BASE + 12'(4 * n), 32'd1);
        u_mu.mode = READ_RANDOM;
        u_mu.offer_percent = 100;
        for (int round = 0; round < 2; round++) begin
            for (int i = 0; i < 150; i++)
                send_tile(8, 1 + int'(roll(4)), int'(roll(4)), 32'h80 + 32'(16 * roll(4)));
            wait_cycles(500 + 150 * round);
            if (u_source.waiting() == 0)
                fail("no descriptor waits at the port when rst_n falls");
            accepted = u_source.sent;
            reads[0] = u_mu.accepted[0];
            reads[1] = u_mu.accepted[1];
            // every port is offered a transfer from the first cycle on
            fork
                begin
                    wait_cycles(2);
                    u_apb.read(MISSES_BASE, value);
                    read_done = $realtime;
                    if (value != 0)
                        fail($sformatf("MISSES_0 reads %0d after a clk reset", value));
                end
                begin
                    clk_reset(6 + 4 * round);
                    reset_end = $realtime;
                    while (!mu_link_up)
                        @(negedge clk);
                    rise = cycle_count;
                    first_accept = -1;
                    first_read[0] = -1;
                    first_read[1] = -1;
                    for (int waited = 0; waited < 3000; waited++) begin
                        if (first_accept < 0 && u_source.sent != accepted)
                            first_accept = cycle_count - rise;
                        for (int p = 0; p < 2; p++) begin
                            if (first_read[p] < 0 && u_mu.accepted[p] != reads[p])
                                first_read[p] = cycle_count - rise;
                        end
                        @(negedge clk);
                    end
                end
            join
            $display("NOTE clk reset %0d: first descriptor %0d, first reads %0d and %0d cycles after mu_link_up rose",
                     round, first_accept, first_read[0], first_read[1]);
            if (first_accept < 0 || first_read[0] < 0 || first_read[1] < 0)
                fail("a port took no transfer after the clk reset");
            if (read_done < reset_end)
                fail("a status read started in a clk reset completed before rst_n rose");
            wait_tiles(30000, "clk reset");
        end
        u_mu.mode = READ_IDLE;
        expect_counters("clk reset");
        test_short_reset();
        sweep("clk reset");
    endtask

    // ONE-EDGE RESET WHILE A SLICE RETURNS CREDITS
    // Slice 0 serves nothing, and after a clk reset returns its 64 credits
    // one per cycle. rst_n is then low for 1.0 ns across exactly one clk
    // edge. The slice stops returning credits at the edge at which it sees
    // link_up low, so a return that the tile counted after that edge would
    // let a 65th request through. Afterwards slice 0 must take exactly the
    // 64 requests of its own credits.
    task automatic test_single_edge_reset();
        longint taken;
        int low_cycles;
        int waited;
        power_up();
        set_masks(42'h0, 42'h0);
        set_run(1'b1);
        wait_intake(2000);
        u_slice0.serve_hold = 1'b1;
        clk_reset(6);
        while (!sl0_link_up)
            @(negedge clk);
        wait_cycles(10);
        if (!sl0_crd_return)
            fail("slice 0 returns no credit as the one-edge reset starts");
        #0.1;
        rst_n = 1'b0;
        #1.0;
        rst_n = 1'b1;

        waited = 0;
        while (sl0_link_up && waited < 20) begin
            @(negedge clk);
            waited++;
        end
        if (sl0_link_up)
            fail("the tile did not act on rst_n low across one clk edge");
        low_cycles = 0;
        while (!sl0_link_up) begin
            @(negedge clk);
            low_cycles++;
        end
        $display("NOTE link_up low for %0d cycles after rst_n low across one edge", low_cycles);

        taken = slice_requests(0);
        wait_intake(3000);
        for (int i = 0; i < 3; i++)
            send_tile(32, 4, 0, 32'h40);
        wait_cycles(300);
        taken = slice_requests(0) - taken;
        $display("NOTE slice 0 took %0d requests on the credits returned after the one-edge reset", taken);
        if (taken != 64)
            fail($sformatf("slice 0 took %0d requests after a one-edge reset, against its 64 credits", taken));
        u_slice0.serve_hold = 1'b0;
        wait_quiet(20000, "one-edge reset");
        expect_counters("one-edge reset");
    endtask

    // STATUS READ ACROSS A CLK RESET
    // A status read crosses to the clk domain, is captured and acknowledged
    // there, and the APB side takes the word one apb_pclk cycle after it has
    // seen the acknowledge. rst_n falls at 40 offsets 0.5 ns apart, from
    // before the capture to after the APB side has taken the word, so that
    // the clk reset starts in every phase of the handshake. It stays low for
    // 40 cycles, longer than the rest of the read. A read of ISSUED must
    // return the count from before the reset, or wait until the clk logic is
    // out of reset and return the count after it, which is 0 because nothing
    // issues in between.
    localparam int STATUS_STEPS = 40;
    localparam real STATUS_FIRST_NS = 15.0;

    realtime link_rise = 0.0;

    always @(posedge mu_link_up)
        link_rise = $realtime;

    task automatic test_status_reset();
        logic [31:0] value;
        logic [31:0] expected;
        realtime fall;
        real offset;
        int kept;
        int waited;
        start_up();
        kept = 0;
        waited = 0;
        for (int step = 0; step < STATUS_STEPS; step++) begin
            send_tile(13, 4, int'(roll(4)), 32'h40);
            wait_tiles(2000, "status read across a clk reset");
            expected = 32'(u_model.issued_count);
            offset = STATUS_FIRST_NS + 0.5 * step;
            fork
                u_apb.read(ISSUED, value);
                begin
                    @(posedge apb_pclk);
                    #(offset);
                    rst_n = 1'b0;
                    fall = $realtime;
                    wait_cycles(40);
                    #0.21;
                    rst_n = 1'b1;
                    while (link_rise < fall)
                        @(negedge clk);
                end
            join
            if (value === expected) begin
                kept++;
            end else if (value === 32'h0 && u_apb.completed_last > link_rise) begin
                waited++;
            end else begin
                fail($sformatf("rst_n fell %0.1f ns after a read of ISSUED started: read %0d at %0t, expected %0d, or 0 after mu_link_up rose at %0t",
                               offset, value, u_apb.completed_last, expected, link_rise));
            end
            wait_intake(3000);
        end
        $display("NOTE status reads across a clk reset: %0d kept the count, %0d waited for the reset to end",
                 kept, waited);
        wait_quiet(2000, "status read across a clk reset");
    endtask

    // APB RESET

    task automatic traffic(input int count);
        for (int i = 0; i < count; i++)
            send_tile(8, 1 + int'(roll(4)), int'(roll(4)), 32'(64 * (1 + roll(200)) + 16 * roll(4)));
    endtask

    task automatic test_apb_reset();
        logic [41:0] mask0;
        logic [41:0] mask1;
        start_up();
        change_masks(42'h2A5_5A5A_5A5A, 42'h15A_A5A5_A5A5);
        traffic(24);
        wait_cycles(400);

        // apb_presetn in the middle of the crossing
        set_run(1'b0);
        u_apb.write(HASH0_LO, 32'h0000_F00F);
        #13.0;
        apb_presetn = 1'b0;
        #31.0;
        apb_presetn = 1'b1;
        wait_settle();
        if (dsc_ready)
            fail("dsc_ready high after an APB reset restored RUN clear");
        wait_cycles(300);
        change_masks(42'h0F0_0000_0F0F, 42'h333_3333_3333);
        wait_quiet(20000, "apb reset in a transfer");

        // rst_n after one and after two writes
        for (int writes = 1; writes <= 2; writes++) begin
            set_run(1'b0);
            wait_settle();
            mask0 = {10'(roll(1024)), 32'(roll(32'hFFFF_FFFF))} | 42'h40;
            mask1 = {10'(roll(1024)), 32'(roll(32'hFFFF_FFFF))} | 42'h80;
            u_apb.write(HASH0_LO, mask0[31:0]);
            if (writes == 2)
                u_apb.write(HASH1_LO, mask1[31:0]);
            clk_reset(5);
            wait_settle();
            set_run(1'b1);
            wait_intake(3000);
            wait_settle();
            traffic(16);
            wait_quiet(20000, $sformatf("rst_n after %0d writes", writes));
        end

        // RUN cleared, masks changed, RUN set, with tiles in the contexts
        traffic(48);
        for (int change = 0; change < 4; change++) begin
            wait_cycles(150);
            mask0 = {10'(roll(1024)), 32'(roll(32'hFFFF_FFFF))};
            mask1 = {10'(roll(1024)), 32'(roll(32'hFFFF_FFFF))};
            change_masks(mask0, mask1);
        end
        wait_quiet(20000, "mask changes");
        sweep("apb reset");
    endtask

    // ACCESSES AS THE APB RESET ENDS
    // The master is not reset with the slave and keeps its transfer. The
    // slave's own reset ends two apb_pclk edges after apb_presetn rises, so a
    // write set up in the cycle of the release must wait one cycle, and a
    // write made in the reset must wait for its end. Both must take effect.
    task automatic test_apb_reset_access();
        logic [31:0] value;
        start_up();
        u_apb.hold_in_reset = 1'b1;

        // setup in the cycle of the release
        @(posedge apb_pclk);
        #1.0;
        apb_presetn = 1'b0;
        repeat (3)
            @(posedge apb_pclk);
        #2.0;
        fork
            u_apb.write(HASH0_LO, 32'h0F0F_3C3C);
            begin
                @(posedge apb_pclk);
                #0.2;
                apb_presetn = 1'b1;
            end
        join
        $display("NOTE write set up as apb_presetn rose: %0d wait states", u_apb.waited_last);
        if (u_apb.waited_last < 1)
            fail("a write set up as apb_presetn rose completed without a wait state, in the APB slave's reset");
        u_apb.read(HASH0_LO, value);
        if (value !== 32'h0F0F_3C3C)
            fail($sformatf("HASH0_LO reads %08h after a write set up as apb_presetn rose, expected 0F0F3C3C", value));

        // write made in the reset
        @(posedge apb_pclk);
        #1.0;
        apb_presetn = 1'b0;
        repeat (2)
            @(posedge apb_pclk);
        #2.0;
        fork
            u_apb.write(HASH1_LO, 32'h0000_0C30);
            begin
                repeat (4)
                    @(posedge apb_pclk);
                #0.2;
                apb_presetn = 1'b1;
            end
        join
        $display("NOTE write made in the APB reset: %0d wait states", u_apb.waited_last);
        u_apb.read(HASH1_LO, value);
        if (value !== 32'h0000_0C30)
            fail($sformatf("HASH1_LO reads %08h after a write made in the APB reset, expected 00000C30", value));
        u_apb.hold_in_reset = 1'b0;

        // the set with both masks arrives
        set_run(1'b1);
        wait_intake(3000);
        wait_settle();
        traffic(16);
        wait_quiet(20000, "accesses as the APB reset ends");
    endtask

    // RANDOM MIX

    task automatic randomize_slices();
        u_slice0.latency = int'(roll(8));
        u_slice1.latency = int'(roll(8));
        u_slice2.latency = int'(roll(8));
        u_slice3.latency = int'(roll(8));
        u_slice0.fill_percent = 40 + int'(roll(61));
        u_slice1.fill_percent = 40 + int'(roll(61));
        u_slice2.fill_percent = 40 + int'(roll(61));
        u_slice3.fill_percent = 40 + int'(roll(61));
        u_slice0.miss_percent = 5 + int'(roll(20));
        u_slice1.miss_percent = 5 + int'(roll(20));
        u_slice2.miss_percent = 5 + int'(roll(20));
        u_slice3.miss_percent = 5 + int'(roll(20));
    endtask

    task automatic test_random();
        start_up();
        u_apb.write(MISS_WINDOW, 32'(64 + roll(512)));
        // Slices 1 and 3 have thresholds above any window's misses.
        for (int n = 0; n < 4; n++) begin
            set_rate(n, 8 + int'(roll(9)), 2 + int'(roll(6)), 1 + int'(roll(16)));
            u_apb.write(MISS_THRESHOLD_BASE + 12'(4 * n), (n % 2 == 1) ? 32'(2000 + roll(2000)) : 32'(roll(40)));
        end
        for (int round = 0; round < 6; round++) begin
            randomize_slices();
            u_mu.mode = (roll(2) == 0) ? READ_CHASE : READ_SAME_BANK + int'(roll(3));
            u_mu.offer_percent = 20 + int'(roll(81));
            u_mu.bank = int'(roll(4));
            probe_percent = int'(roll(101));
            u_source.gap_percent = int'(roll(50));
            for (int i = 0; i < 40; i++)
                send_random_tile();
            wait_cycles(200 + int'(roll(300)));
            case (round)
                1:       change_masks({10'(roll(1024)), 32'(roll(32'hFFFF_FFFF))},
                                      {10'(roll(1024)), 32'(roll(32'hFFFF_FFFF))});
                3:       clk_reset(4 + int'(roll(8)));
                4: begin
                    set_serve_hold(1'b1);
                    wait_cycles(200);
                    set_serve_hold(1'b0);
                end
                default: wait_cycles(1);
            endcase
            wait_tiles(30000, $sformatf("random round %0d", round));
            u_mu.mode = READ_LIST;
            wait_quiet(100, "random reads");
        end
        probe_percent = 100;
        u_source.gap_percent = 0;
        expect_counters("random");
        expect_status(THROTTLED_BASE + 12'h4, 0, "THROTTLED_1 below its threshold");
        expect_status(THROTTLED_BASE + 12'hC, 0, "THROTTLED_3 below its threshold");
        sweep("random");
    endtask

    // WATCHDOG
    localparam longint CYCLE_LIMIT = 150000;

    initial begin
        wait (cycle_count == CYCLE_LIMIT);
        $display("ERROR: watchdog, %0s still running after %0d cycles", test_name, CYCLE_LIMIT);
        u_model.describe_live();
        $display("BENCH FAIL");
        $finish;
    end

    // MAIN

    initial begin
        int total;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = next_random(32'(seed) * 32'h9E37_79B9);
        u_slice0.seed(seed);
        u_slice1.seed(seed);
        u_slice2.seed(seed);
        u_slice3.seed(seed);
        u_mu.seed(seed);
        u_source.seed(seed);
        probe_random = 32'(seed) * 32'h1B87_3593 + 32'h1;
        $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

        // The bench may have no more than twelve runs, so the later tests of
        // an area follow its first in the same run. Each can also run alone.
        if (test_name == "workload")
            test_workload();
        else if (test_name == "geometry")
            test_geometry();
        else if (test_name == "illegal")
            test_illegal();
        else if (test_name == "backpressure") begin
            test_backpressure();
            test_blocked_context();
        end else if (test_name == "throttle") begin
            test_throttle();
            test_token_bucket();
        end else if (test_name == "collision")
            test_collision();
        else if (test_name == "starve")
            test_starve();
        else if (test_name == "events")
            test_events();
        else if (test_name == "clk_reset") begin
            test_clk_reset();
            test_single_edge_reset();
            test_status_reset();
        end else if (test_name == "apb_reset") begin
            test_apb_reset();
            test_apb_reset_access();
        end else if (test_name == "random")
            test_random();
        else if (test_name == "apb_reset_access")
            test_apb_reset_access();
        else if (test_name == "single_edge_reset")
            test_single_edge_reset();
        else if (test_name == "blocked_context")
            test_blocked_context();
        else if (test_name == "token_bucket")
            test_token_bucket();
        else if (test_name == "status_reset")
            test_status_reset();
        else
            fail($sformatf("unknown test %s", test_name));

        wait_quiet(2000, "end of test");
        expect_probes("end of test");
        if (u_model.requests_total == 0)
            fail("no line request was seen");
        total = errors + u_model.errors + u_reset_check.errors + u_apb.errors
                + u_slice0.errors + u_slice1.errors + u_slice2.errors + u_slice3.errors;
        $display("NOTE %0d descriptors, %0d requests, %0d probes, %0d fill beats, %0d completions, %0d reads, %0d quarters compared, %0d cycles",
                 u_model.accepted_total, u_model.requests_total, u_model.probes_total, u_model.fill_beats,
                 u_model.completed_total, u_model.reads_total, u_model.quarters_checked, cycle_count);
        for (int b = 0; b < 4 && test_name != "workload"; b++)
            $display("NOTE read latency to bank %0d at most %0d", b, u_model.latency_max[b]);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", total);
        $finish;
    end

endmodule
