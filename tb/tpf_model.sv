module tpf_model
    import tpf_tb_pkg::*;
(
    input logic              clk,
    input logic              rst_n,
    input logic              link_up,

    // DESCRIPTORS AND PROBES
    input logic              dsc_valid,
    input logic              dsc_ready,
    input logic [127:0]      dsc_data,
    input logic              prb_valid,
    input logic              prb_ready,
    input logic [41:0]       prb_addr,

    // SLICES
    input logic [3:0]        req_valid,
    input logic [3:0][41:0]  req_addr,
    input logic [3:0][21:0]  req_tag,
    input logic [3:0]        crd_return,
    input logic [3:0]        fill_valid,
    input logic [3:0]        fill_ready,
    input logic [3:0]        fill_beat,
    input logic [3:0][21:0]  fill_tag,
    input logic [3:0]        hit_valid,
    input logic [3:0]        hit_miss,

    // MATRIX UNIT
    input logic [1:0]        rd_valid,
    input logic [1:0]        rd_ready,
    input logic [1:0][9:0]   rd_line,
    input logic [1:0]        rsp_valid,
    input logic [1:0][511:0] rsp_data,
    input logic              cpl_valid,
    input logic [5:0]        cpl_id,
    input logic              cpl_err,

    // APB
    input logic              apb_pclk,
    input logic              apb_presetn,
    input logic              apb_psel,
    input logic              apb_penable,
    input logic              apb_pwrite,
    input logic [11:0]       apb_paddr,
    input logic [31:0]       apb_pwdata,
    input logic [31:0]       apb_prdata,
    input logic              apb_pready,
    input logic              apb_pslverr,

    // MEASUREMENT WINDOWS
    input logic              measure_issue,
    input logic              measure_read
);

    localparam int ENTRIES = 1024;
    localparam int VERSIONS = 1024;
    localparam int READS = 32;
    localparam int ERROR_PRINTS = 30;

    longint cycle = 0;
    int     errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= ERROR_PRINTS)
            $display("ERROR: cycle %0d (%0t): %s", cycle, $realtime, message);
    endfunction

    // DESCRIPTOR TABLE
    logic [127:0] entry_word [ENTRIES];
    bit           entry_live [ENTRIES];
    bit           entry_legal [ENTRIES];
    int           entry_slot [ENTRIES];
    int           entry_row [ENTRIES];
    bit           entry_second [ENTRIES];
    int           entry_issued [ENTRIES];
    int           entry_requests [ENTRIES];
    int           entry_quarters [ENTRIES];
    int           entry_received [ENTRIES];
    longint       entry_accepted [ENTRIES];
    int           slot_entry [64];
    int           oldest = 0;
    int           next_entry = 0;
    int           live_count = 0;

    // STAGING IMAGE
    // One record per staging quarter: the byte address of its data, whether
    // that is known, how many live descriptors will still write it, and a
    // write epoch that reads compare against their snapshot.
    logic [47:0]  stage_source [4096];
    bit           stage_known [4096];
    bit           stage_dirty [4096];
    int           stage_pending [4096];
    int           stage_epoch [4096];

    // LINES OF COMPLETED TILES
    int           done_line [4096];
    int           done_head = 0;
    int           done_tail = 0;

    // CONFIGURATION SETS
    bit           version_run [VERSIONS];
    logic [41:0]  version_mask0 [VERSIONS];
    logic [41:0]  version_mask1 [VERSIONS];
    realtime      version_time [VERSIONS];
    bit           version_reset [VERSIONS];
    int           version_last = 0;
    int           version_sure = 0;

    // APB REGISTERS AS WRITTEN
    bit           mirror_run;
    logic [41:0]  mirror_mask0;
    logic [41:0]  mirror_mask1;
    logic [15:0]  mirror_window;
    logic [5:0]   mirror_progress_slot;
    logic [3:0][4:0]  mirror_rate;
    logic [3:0][4:0]  mirror_reduced;
    logic [3:0][7:0]  mirror_burst;
    logic [3:0][15:0] mirror_threshold;

    // CREDITS
    int           credit [4];
    bit           credit_returned [4];

    // READ PORTS
    int           read_line [2][READS];
    longint       read_accept [2][READS];
    bit           read_issued [2][READS];
    bit           read_lost [2][READS];
    longint       read_due [2][READS];
    bit           read_known [2][READS][4];
    logic [47:0]  read_source [2][READS][4];
    int           read_epoch [2][READS][4];
    int           read_head [2];
    int           read_tail [2];
    bit           must_wait [2];

    // COUNTS SINCE THE LAST CLK RESET
    int           issued_count = 0;
    int           probe_count = 0;
    int           completion_count = 0;
    int           illegal_count = 0;
    int           probe_lines = 0;
    int           miss_count [4];
    int           request_count_slice [4];

    // FIGURES
    longint       issue_cycles = 0;
    longint       issue_hits = 0;
    longint       read_cycles = 0;
    longint       read_lines = 0;
    int           latency_max [4];
    longint       quarters_checked = 0;
    longint       collisions = 0;
    longint       fill_beats = 0;
    longint       accepted_total = 0;
    longint       completed_total = 0;
    longint       requests_total = 0;
    longint       probes_total = 0;
    longint       reads_total = 0;
    longint       urgent_holds = 0;

    bit           link_before = 1'b0;

    initial begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_live[e] = 1'b0;
            entry_slot[e] = -1;
        end
        for (int s = 0; s < 64; s++)
            slot_entry[s] = -1;
        for (int q = 0; q < 4096; q++) begin
            stage_source[q] = '0;
            stage_known[q] = 1'b0;
            stage_dirty[q] = 1'b0;
            stage_pending[q] = 0;
            stage_epoch[q] = 0;
        end
        for (int n = 0; n < 4; n++) begin
            credit[n] = 0;
            credit_returned[n] = 1'b0;
            miss_count[n] = 0;
            request_count_slice[n] = 0;
            latency_max[n] = 0;
        end
        for (int p = 0; p < 2; p++) begin
            read_head[p] = 0;
            read_tail[p] = 0;
            must_wait[p] = 1'b0;
        end
        set_mirror_defaults();
        version_run[0] = 1'b0;
        version_mask0[0] = mirror_mask0;
        version_mask1[0] = mirror_mask1;
        version_time[0] = 0.0;
        version_reset[0] = 1'b1;
    end

    // CONFIGURATION SETS

    function automatic void set_mirror_defaults();
        mirror_run = 1'b0;
        mirror_mask0 = 42'h1;
        mirror_mask1 = 42'h2;
        mirror_window = 16'h0400;
        mirror_progress_slot = 6'h0;
        for (int n = 0; n < 4; n++) begin
            mirror_rate[n] = 5'd16;
            mirror_reduced[n] = 5'd4;
            mirror_burst[n] = 8'd16;
            mirror_threshold[n] = 16'hFFFF;
        end
    endfunction

    function automatic void push_version(input bit run, input bit from_reset);
        int v;
        version_last++;
        v = version_last % VERSIONS;
        version_run[v] = run;
        version_mask0[v] = mirror_mask0;
        version_mask1[v] = mirror_mask1;
        version_time[v] = $realtime;
        version_reset[v] = from_reset;
        if (version_last - version_sure >= VERSIONS)
            version_sure = version_last - VERSIONS + 1;
    endfunction

    function automatic void settle_versions();
        while (version_sure < version_last
               && version_time[(version_sure + 1) % VERSIONS] + CONFIG_SETTLE_NS <= $realtime)
            version_sure++;
    endfunction

    // A request or probe may use any set from the newest one surely in force
    // up to the newest one written, provided that set has RUN.
    function automatic bit run_possible();
        for (int v = version_sure; v <= version_last; v++) begin
            if (version_run[v % VERSIONS])
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit slice_allowed(input int slice, input logic [41:0] line_address);
        int v;
        for (int i = version_sure; i <= version_last; i++) begin
            v = i % VERSIONS;
            if (version_run[v] && slice_of(line_address, version_mask0[v], version_mask1[v]) == 2'(slice))
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic logic [1:0] slice_now(input logic [41:0] line_address);
        int v;
        v = version_last % VERSIONS;
        return slice_of(line_address, version_mask0[v], version_mask1[v]);
    endfunction

    // APB
    // Config writes make a new set. The model checks every response that the
    // register map fixes; status values are compared by the test.
    function automatic bit config_offset(input logic [11:0] offset);
        if (offset <= PROGRESS_SLOT && offset[1:0] == 2'b00)
            return 1'b1;
        if (offset >= RATE_BASE && offset < MISS_THRESHOLD_BASE + 12'h10 && offset[1:0] == 2'b00)
            return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit status_offset(input logic [11:0] offset);
        if (offset >= STATUS && offset <= PROGRESS && offset[1:0] == 2'b00)
            return 1'b1;
        if (offset >= MISSES_BASE && offset < THROTTLED_BASE + 12'h10 && offset[1:0] == 2'b00)
            return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic [31:0] config_value(input logic [11:0] offset);
        int n;
        case (offset)
            CTRL:        return {31'h0, mirror_run};
            HASH0_LO:    return mirror_mask0[31:0];
            HASH0_HI:    return {22'h0, mirror_mask0[41:32]};
            HASH1_LO:    return mirror_mask1[31:0];
            HASH1_HI:    return {22'h0, mirror_mask1[41:32]};
            MISS_WINDOW: return {16'h0, mirror_window};
            PROGRESS_SLOT: return {26'h0, mirror_progress_slot};
            default: begin
                n = int'(offset[3:2]);
                if (offset < MISS_THRESHOLD_BASE)
                    return {8'h0, mirror_burst[n], 3'h0, mirror_reduced[n], 3'h0, mirror_rate[n]};
                return {16'h0, mirror_threshold[n]};
            end
        endcase
    endfunction

    function automatic void write_mirror(input logic [11:0] offset, input logic [31:0] data);
        int n;
        case (offset)
            CTRL:        mirror_run = data[0];
            HASH0_LO:    mirror_mask0[31:0] = data;
            HASH0_HI:    mirror_mask0[41:32] = data[9:0];
            HASH1_LO:    mirror_mask1[31:0] = data;
            HASH1_HI:    mirror_mask1[41:32] = data[9:0];
            MISS_WINDOW: mirror_window = data[15:0];
            PROGRESS_SLOT: mirror_progress_slot = data[5:0];
            default: begin
                n = int'(offset[3:2]);
                if (offset < MISS_THRESHOLD_BASE) begin
                    mirror_rate[n] = data[4:0];
                    mirror_reduced[n] = data[12:8];
                    mirror_burst[n] = data[23:16];
                end else begin
                    mirror_threshold[n] = data[15:0];
                end
            end
        endcase
    endfunction

    // The slave's own reset follows apb_presetn by two apb_pclk edges on both sides, so an access
    // may complete at the first two edges of a long apb_presetn pulse but not at the first two
    // edges after it. Pulses of one or two edges are not judged here.
    int apb_low_edges = 0;
    int apb_high_edges = 0;

    always @(posedge apb_pclk) begin
        bit slave_in_reset;
        if (!apb_presetn) begin
            if (apb_high_edges > 0)
                apb_low_edges = 0;
            apb_low_edges++;
            apb_high_edges = 0;
        end else begin
            apb_high_edges++;
        end
        slave_in_reset = apb_low_edges >= 3 && (!apb_presetn || apb_high_edges <= 2);
        if (slave_in_reset && apb_psel && apb_penable && apb_pready === 1'b1)
            fail($sformatf("APB %s of %03h completed while the APB slave was in reset",
                           apb_pwrite ? "write" : "read", apb_paddr));
    end

    bit apb_in_reset = 1'b0;

    always @(posedge apb_pclk) begin
        if (!apb_presetn) begin
            if (!apb_in_reset) begin
                set_mirror_defaults();
                push_version(1'b0, 1'b1);
            end else begin
                version_time[version_last % VERSIONS] = $realtime;
            end
            apb_in_reset = 1'b1;
        end else begin
            apb_in_reset = 1'b0;
            if (apb_psel && apb_penable && apb_pready) begin
                if (config_offset(apb_paddr)) begin
                    if (apb_pslverr)
                        fail($sformatf("APB pslverr on config offset %03h", apb_paddr));
                    if (apb_pwrite) begin
                        write_mirror(apb_paddr, apb_pwdata);
                        push_version(mirror_run, 1'b0);
                    end else if (apb_prdata !== config_value(apb_paddr)) begin
                        fail($sformatf("APB read of %03h gave %08h, expected %08h",
                                       apb_paddr, apb_prdata, config_value(apb_paddr)));
                    end
                end else if (status_offset(apb_paddr) && !apb_pwrite) begin
                    if (apb_pslverr)
                        fail($sformatf("APB pslverr on status read %03h", apb_paddr));
                end else if (!apb_pslverr) begin
                    fail($sformatf("APB %s of %03h completed without pslverr",
                                   apb_pwrite ? "write" : "read", apb_paddr));
                end
            end
        end
    end

    // DESCRIPTORS

    function automatic int quarter_index(input int line, input int quarter);
        return line * 4 + quarter;
    endfunction

    function automatic void stage_claim(input int e);
        logic [127:0] word;
        int q;
        word = entry_word[e];
        for (int row = 0; row < descriptor_rows(word); row++) begin
            for (int k = 0; k < descriptor_quarters(word); k++) begin
                q = quarter_index(row_line(word, row), k);
                if (stage_pending[q] > 0)
                    stage_dirty[q] = 1'b1;
                stage_pending[q]++;
                stage_epoch[q]++;
                stage_known[q] = 1'b0;
            end
        end
    endfunction

    function automatic void stage_release(input int e, input bit written);
        logic [127:0] word;
        int q;
        word = entry_word[e];
        for (int row = 0; row < descriptor_rows(word); row++) begin
            for (int k = 0; k < descriptor_quarters(word); k++) begin
                q = quarter_index(row_line(word, row), k);
                stage_pending[q]--;
                if (stage_pending[q] == 0) begin
                    stage_known[q] = written && !stage_dirty[q];
                    stage_source[q] = row_address(word, row) + 48'(16 * k);
                    stage_dirty[q] = 1'b0;
                end else begin
                    stage_dirty[q] = 1'b1;
                end
            end
        end
    endfunction

    function automatic void accept_descriptor(input logic [127:0] word);
        int e;
        e = next_entry % ENTRIES;
        if (entry_live[e])
            fail("model descriptor table overflow");
        if (live_count >= QUEUE_DEPTH)
            fail($sformatf("descriptor accepted with %0d held", live_count));
        entry_word[e] = word;
        entry_live[e] = 1'b1;
        entry_legal[e] = descriptor_legal(word);
        entry_slot[e] = -1;
        entry_row[e] = 0;
        entry_second[e] = 1'b0;
        entry_issued[e] = 0;
        entry_requests[e] = entry_legal[e] ? request_count(word) : 0;
        entry_quarters[e] = descriptor_rows(word) * descriptor_quarters(word);
        entry_received[e] = 0;
        entry_accepted[e] = cycle;
        next_entry++;
        live_count++;
        accepted_total++;
        if (entry_legal[e]) begin
            stage_claim(e);
            probe_lines += distinct_lines(word);
        end else begin
            illegal_count++;
        end
    endfunction

    // Lines to probe: requests less those to the line of the request before.
    function automatic int distinct_lines(input logic [127:0] word);
        int count;
        logic [63:0] request;
        logic [41:0] previous;
        count = 0;
        for (int row = 0; row < descriptor_rows(word); row++) begin
            for (int second = 0; second < (row_straddles(word, row) ? 2 : 1); second++) begin
                request = row_request(word, row, second[0], 6'h0);
                if (count == 0 || request[63:22] != previous)
                    count++;
                previous = request[63:22];
            end
        end
        return count;
    endfunction

    function automatic void retire(input int e, input bit written);
        if (entry_legal[e])
            stage_release(e, written);
        if (entry_slot[e] >= 0)
            slot_entry[entry_slot[e]] = -1;
        entry_slot[e] = -1;
        entry_live[e] = 1'b0;
        live_count--;
        while (oldest < next_entry && !entry_live[oldest % ENTRIES])
            oldest++;
    endfunction

    function automatic logic [63:0] next_request(input int e);
        return row_request(entry_word[e], entry_row[e], entry_second[e], 6'(entry_slot[e]));
    endfunction

    function automatic void advance(input int e);
        if (!entry_second[e] && row_straddles(entry_word[e], entry_row[e])) begin
            entry_second[e] = 1'b1;
        end else begin
            entry_second[e] = 1'b0;
            entry_row[e]++;
        end
        entry_issued[e]++;
    endfunction

    function automatic int bind_slot(input int slot, input logic [41:0] address, input logic [21:0] tag);
        int e;
        for (int i = oldest; i < next_entry; i++) begin
            e = i % ENTRIES;
            if (entry_live[e] && entry_legal[e] && entry_slot[e] < 0
                && row_request(entry_word[e], 0, 1'b0, 6'(slot)) == {address, tag}) begin
                entry_slot[e] = slot;
                slot_entry[slot] = e;
                return e;
            end
        end
        return -1;
    endfunction

    function automatic int active_entries();
        int count;
        int e;
        count = 0;
        for (int i = oldest; i < next_entry; i++) begin
            e = i % ENTRIES;
            if (entry_live[e] && entry_legal[e] && entry_issued[e] < entry_requests[e]
                && cycle - entry_accepted[e] >= 8)
                count++;
        end
        return count;
    endfunction

    // REQUESTS

    function automatic void check_request(input int slice, input logic [41:0] address, input logic [21:0] tag);
        int slot;
        int e;
        logic [63:0] expected;
        requests_total++;
        issued_count++;
        request_count_slice[slice]++;
        if (credit[slice] < 1)
            fail($sformatf("request to slice %0d without a credit", slice));
        credit[slice]--;
        if (!run_possible())
            fail($sformatf("request %011h while RUN is clear", address));
        else if (!slice_allowed(slice, address))
            fail($sformatf("request %011h sent to slice %0d, masks in force give slice %0d",
                           address, slice, slice_now(address)));
        slot = int'(tag[21:16]);
        e = slot_entry[slot];
        if (e < 0)
            e = bind_slot(slot, address, tag);
        if (e < 0) begin
            fail($sformatf("request %011h tag %06h matches no live descriptor", address, tag));
            return;
        end
        if (entry_issued[e] >= entry_requests[e]) begin
            fail($sformatf("extra request %011h tag %06h for slot %0d", address, tag, slot));
            return;
        end
        expected = next_request(e);
        if (expected != {address, tag})
            fail($sformatf("slot %0d row %0d%s: request %011h tag %06h, expected %011h tag %06h",
                           slot, entry_row[e], entry_second[e] ? " second line" : "",
                           address, tag, expected[63:22], expected[21:0]));
        advance(e);
    endfunction

    // PROBES

    // Returns how many requests ahead of issue the line is, at its nearest
    // in any live descriptor, or -1. Only candidates count, so a line that
    // repeats the line of the request before is never a probe's match.
    function automatic int probe_distance(input logic [41:0] address, input int limit);
        int e;
        int row;
        int nearest;
        bit second;
        logic [63:0] request;
        logic [63:0] previous;
        bit          first;
        nearest = -1;
        for (int i = oldest; i < next_entry; i++) begin
            e = i % ENTRIES;
            if (entry_live[e] && entry_legal[e]) begin
                row = entry_row[e];
                second = entry_second[e];
                // the request before the next one
                first = (row == 0) && !second;
                if (second)
                    previous = row_request(entry_word[e], row, 1'b0, 6'h0);
                else if (!first)
                    previous = row_request(entry_word[e], row - 1, row_straddles(entry_word[e], row - 1), 6'h0);
                for (int k = 0; k < limit && row < descriptor_rows(entry_word[e]); k++) begin
                    request = row_request(entry_word[e], row, second, 6'h0);
                    if (request[63:22] == address && (first || request[63:22] != previous[63:22]) && (nearest < 0 || k < nearest))
                        nearest = k;
                    previous = request;
                    first = 1'b0;
                    if (!second && row_straddles(entry_word[e], row)) begin
                        second = 1'b1;
                    end else begin
                        second = 1'b0;
                        row++;
                    end
                end
            end
        end
        return nearest;
    endfunction

    // FILLS AND COMPLETIONS

    function automatic void accept_fill(input int slice, input bit beat, input logic [21:0] tag);
        int e;
        int quarters;
        fill_beats++;
        quarters = (beat ? int'(tag[3]) + int'(tag[2]) : int'(tag[1]) + int'(tag[0]));
        if (quarters == 0)
            return;

        // A beat that carries no quarter of its row may arrive after the
        // tile has completed and its slot has been reused.
        e = slot_entry[int'(tag[21:16])];
        if (e < 0) begin
            fail($sformatf("fill beat with tag %06h of no live slot taken from slice %0d", tag, slice));
            return;
        end
        entry_received[e] += quarters;
    endfunction

    function automatic void check_completion(input logic [5:0] id, input bit err);
        int e;
        int waiting;
        completion_count++;
        completed_total++;
        waiting = -1;
        for (int i = oldest; i < next_entry; i++) begin
            e = i % ENTRIES;
            if (entry_live[e] && descriptor_id(entry_word[e]) == int'(id)) begin
                if (!entry_legal[e]
                    || (entry_issued[e] == entry_requests[e] && entry_received[e] == entry_quarters[e])) begin
                    if (err != !entry_legal[e])
                        fail($sformatf("completion of id %0d with err %0b, expected %0b", id, err, !entry_legal[e]));
                    for (int row = 0; row < descriptor_rows(entry_word[e]) && entry_legal[e]; row++) begin
                        if (done_tail - done_head < 4096) begin
                            done_line[done_tail % 4096] = row_line(entry_word[e], row);
                            done_tail++;
                        end
                    end
                    retire(e, 1'b1);
                    return;
                end
                if (waiting < 0)
                    waiting = e;
            end
        end
        if (waiting >= 0)
            fail($sformatf("completion of id %0d before its tile was delivered: %0d of %0d requests, %0d of %0d quarters",
                           id, entry_issued[waiting], entry_requests[waiting],
                           entry_received[waiting], entry_quarters[waiting]));
        else
            fail($sformatf("completion of id %0d that no live descriptor has", id));
    endfunction

    // READS
    // The read path is modelled as the arbitration that the contract fixes:
    // a held request first, then port 0 between two new ones. The model
    // gives each read its exact latency and the cycles in which a port's
    // ready must be low.

    function automatic void accept_read(input int port, input int line);
        int r;
        int q;
        reads_total++;
        if (must_wait[port]) begin
            fail($sformatf("port %0d accepted a read while its request lost or its hold was full", port));
            collisions++;
        end
        if (read_tail[port] - read_head[port] >= READS) begin
            fail($sformatf("port %0d has more than %0d reads in flight", port, READS));
            return;
        end
        r = read_tail[port] % READS;
        read_line[port][r] = line;
        read_accept[port][r] = cycle;
        read_issued[port][r] = 1'b0;
        read_lost[port][r] = 1'b0;
        read_due[port][r] = 0;
        for (int k = 0; k < 4; k++) begin
            q = quarter_index(line, k);
            read_known[port][r][k] = stage_known[q] && stage_pending[q] == 0;
            read_source[port][r][k] = stage_source[q];
            read_epoch[port][r][k] = stage_epoch[q];
        end
        read_tail[port]++;
    endfunction

    function automatic int oldest_waiting(input int port);
        for (int i = read_head[port]; i < read_tail[port]; i++) begin
            if (!read_issued[port][i % READS] && read_accept[port][i % READS] < cycle)
                return i % READS;
        end
        return -1;
    endfunction

    function automatic void arbitrate();
        int candidate [2];
        bit lose [2];
        int bank [2];
        for (int p = 0; p < 2; p++) begin
            candidate[p] = oldest_waiting(p);
            lose[p] = 1'b0;
            bank[p] = (candidate[p] >= 0) ? read_line[p][candidate[p]] % 4 : -1;
            must_wait[p] = (candidate[p] >= 0) && read_lost[p][candidate[p]];
        end
        if (candidate[0] >= 0 && candidate[1] >= 0 && bank[0] == bank[1]) begin
            if (read_lost[1][candidate[1]] && !read_lost[0][candidate[0]])
                lose[0] = 1'b1;
            else
                lose[1] = 1'b1;
            collisions++;
        end
        for (int p = 0; p < 2; p++) begin
            if (candidate[p] >= 0) begin
                if (lose[p]) begin
                    read_lost[p][candidate[p]] = 1'b1;
                    must_wait[p] = 1'b1;
                end else begin
                    read_issued[p][candidate[p]] = 1'b1;
                    read_due[p][candidate[p]] = cycle + 4;
                end
            end
        end
    endfunction

    function automatic void check_response(input int port, input logic [511:0] data);
        int r;
        int q;
        int latency;
        int bank;
        logic [127:0] expected;
        if (read_head[port] == read_tail[port]) begin
            fail($sformatf("port %0d returned a line that no read asked for", port));
            return;
        end
        r = read_head[port] % READS;
        latency = int'(cycle - read_accept[port][r]);
        bank = read_line[port][r] % 4;
        if (!read_issued[port][r] || cycle != read_due[port][r])
            fail($sformatf("port %0d line %0d returned after %0d cycles, expected %0d",
                           port, read_line[port][r], latency,
                           read_issued[port][r] ? int'(read_due[port][r] - read_accept[port][r]) : -1));
        if (latency > latency_max[bank])
            latency_max[bank] = latency;
        for (int k = 0; k < 4; k++) begin
            q = quarter_index(read_line[port][r], k);
            if (read_known[port][r][k] && read_epoch[port][r][k] == stage_epoch[q]) begin
                expected = quarter_data(read_source[port][r][k]);
                quarters_checked++;
                if (data[128*k +: 128] !== expected)
                    fail($sformatf("port %0d line %0d quarter %0d: read %032h, expected %032h (bytes from %012h)",
                                   port, read_line[port][r], k, data[128*k +: 128], expected,
                                   read_source[port][r][k]));
            end
        end
        read_head[port]++;
    endfunction

    function automatic void check_overdue();
        int r;
        for (int p = 0; p < 2; p++) begin
            if (read_head[p] != read_tail[p]) begin
                r = read_head[p] % READS;
                if (cycle - read_accept[p][r] > 6) begin
                    fail($sformatf("port %0d line %0d accepted at cycle %0d not returned within 6 cycles",
                                   p, read_line[p][r], read_accept[p][r]));
                    read_head[p]++;
                end
            end
        end
    endfunction

    // CLK RESET
    // The matrix unit and the slices take everything outstanding as lost
    // when link_up falls. Quarters that a lost tile may have written become
    // unknown.

    function automatic void link_lost();
        int e;
        for (int i = oldest; i < next_entry; i++) begin
            e = i % ENTRIES;
            if (entry_live[e])
                retire(e, 1'b0);
        end
        oldest = next_entry;
        for (int s = 0; s < 64; s++)
            slot_entry[s] = -1;
        for (int p = 0; p < 2; p++) begin
            read_head[p] = read_tail[p];
            must_wait[p] = 1'b0;
        end
        for (int n = 0; n < 4; n++) begin
            credit[n] = 0;
            credit_returned[n] = 1'b0;
            miss_count[n] = 0;
        end
        issued_count = 0;
        probe_count = 0;
        completion_count = 0;
        illegal_count = 0;
        probe_lines = 0;
    endfunction

    // EVERY CLK EDGE

    always @(posedge clk) begin
        int requests_now;
        bit counted;
        cycle++;
        settle_versions();

        if (!rst_n && !version_reset[version_last % VERSIONS])
            push_version(1'b0, 1'b1);
        else if (!rst_n)
            version_time[version_last % VERSIONS] = $realtime;
        else if (version_reset[version_last % VERSIONS] && apb_presetn)
            push_version(mirror_run, 1'b0);

        // Probes are judged before this edge's request, which left with them
        // at the same launching edge, so the lead is counted one longer.
        if (prb_valid && prb_ready) begin
            probe_count++;
            probes_total++;
            if (!run_possible())
                fail($sformatf("probe %011h while RUN is clear", prb_addr));
            else if (probe_distance(prb_addr, PROBE_LEAD + 1) < 0)
                fail($sformatf("probe %011h is no candidate of the next %0d requests of a live descriptor (nearest %0d ahead)",
                               prb_addr, PROBE_LEAD, probe_distance(prb_addr, 512)));
        end

        counted = measure_issue && active_entries() >= 2;
        for (int n = 0; n < 4; n++) begin
            if (credit[n] < 1)
                counted = 1'b0;
        end

        requests_now = 0;
        for (int n = 0; n < 4; n++) begin
            if (req_valid[n]) begin
                requests_now++;
                check_request(n, req_addr[n], req_tag[n]);
            end
        end
        if (requests_now > 1)
            fail($sformatf("%0d requests in one cycle", requests_now));
        if (counted) begin
            issue_cycles++;
            if (requests_now > 0)
                issue_hits++;
        end

        for (int n = 0; n < 4; n++) begin
            if (credit_returned[n])
                credit[n]++;
            credit_returned[n] = crd_return[n] && link_up;
            if (credit[n] > QUEUE_DEPTH)
                fail($sformatf("slice %0d holds %0d credits", n, credit[n]));
            if (hit_valid[n] && hit_miss[n] && link_up)
                miss_count[n]++;
            if (fill_valid[n] && fill_ready[n])
                accept_fill(n, fill_beat[n], fill_tag[n]);
        end

        for (int p = 0; p < 2; p++) begin
            if (rsp_valid[p])
                check_response(p, rsp_data[p]);
        end
        check_overdue();
        arbitrate();
        for (int p = 0; p < 2; p++) begin
            if (rd_valid[p] && rd_ready[p])
                accept_read(p, int'(rd_line[p]));
            else if (rd_valid[p] && link_up && !must_wait[p])
                urgent_holds++;
        end
        if (measure_read) begin
            read_cycles++;
            read_lines += int'(rsp_valid[0]) + int'(rsp_valid[1]);
        end

        if (cpl_valid)
            check_completion(cpl_id, cpl_err);

        if (dsc_valid && dsc_ready)
            accept_descriptor(dsc_data);

        if (link_before && !link_up)
            link_lost();
        link_before = link_up;
    end

    // QUERIES FOR THE TEST

    function automatic bit quiet();
        return live_count == 0 && read_head[0] == read_tail[0] && read_head[1] == read_tail[1];
    endfunction

    function automatic int held();
        return live_count;
    endfunction

    function automatic int pending_requests();
        int count;
        int e;
        count = 0;
        for (int i = oldest; i < next_entry; i++) begin
            e = i % ENTRIES;
            if (entry_live[e])
                count += entry_requests[e] - entry_issued[e];
        end
        return count;
    endfunction

    // PROGRESS of a slot: rows fully issued, line requests issued, and
    // whether the slot has issued since it took its descriptor.
    function automatic logic [31:0] progress(input int slot);
        int e;
        e = slot_entry[slot];
        if (e < 0 || entry_issued[e] == 0)
            return 32'h0;
        return {1'b1, 12'h0, 10'(entry_issued[e]), 9'(entry_row[e])};
    endfunction

    function automatic logic [41:0] mask(input int which);
        return which == 0 ? mirror_mask0 : mirror_mask1;
    endfunction

    task automatic describe_live();
        int e;
        for (int i = oldest; i < next_entry; i++) begin
            e = i % ENTRIES;
            if (entry_live[e])
                $display("  live id %0d slot %0d legal %0b: %0d of %0d requests, %0d of %0d quarters",
                         descriptor_id(entry_word[e]), entry_slot[e], entry_legal[e],
                         entry_issued[e], entry_requests[e], entry_received[e], entry_quarters[e]);
        end
    endtask

endmodule
