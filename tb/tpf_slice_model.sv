module tpf_slice_model
    import tpf_tb_pkg::*;
#(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         link_up,
    input  logic         req_valid,
    input  logic [41:0]  req_addr,
    input  logic [21:0]  req_tag,
    output logic         crd_return,
    output logic         fill_valid,
    input  logic         fill_ready,
    output logic         fill_beat,
    output logic [21:0]  fill_tag,
    output logic [255:0] fill_data,
    output logic         hit_valid,
    output logic         hit_miss
);

    localparam int REQUESTS = 128;
    localparam int BEATS = 32;

    // SETTINGS
    int  credit_total = 64;
    int  latency = 1;          // cycles a request waits before its lookup
    int  fill_percent = 100;   // chance of offering a beat in a cycle
    int  miss_percent = 0;
    bit  serve_hold = 1'b0;    // no lookups, so no credits come back
    bit  fill_hold = 1'b0;     // beats collect and are not offered
    bit  mix = 1'b1;           // beats of different lines interleave

    // REQUESTS HELD
    logic [41:0] request_addr [REQUESTS];
    logic [21:0] request_tag [REQUESTS];
    longint      request_time [REQUESTS];
    int          request_head = 0;
    int          request_tail = 0;

    // BEATS WAITING
    logic [41:0] beat_addr [BEATS];
    logic [21:0] beat_tag [BEATS];
    bit          beat_number [BEATS];
    int          beat_count = 0;

    int          owed = 0;
    int          credits_returned = 0;   // since link_up rose
    int          requests_taken = 0;     // since link_up rose
    bit          link_before = 1'b0;
    longint      cycle = 0;
    logic [31:0] random_state = 32'h0;
    int          errors = 0;

    // STATISTICS
    longint      requests_seen = 0;
    longint      beats_sent = 0;
    longint      stall_cycles = 0;
    longint      misses_sent = 0;

    initial begin
        crd_return = 1'b0;
        fill_valid = 1'b0;
        fill_beat = 1'b0;
        fill_tag = '0;
        fill_data = '0;
        hit_valid = 1'b0;
        hit_miss = 1'b0;
    end

    function automatic int unsigned roll(input int unsigned range);
        random_state = next_random(random_state);
        return random_state % range;
    endfunction

    function automatic void seed(input int value);
        random_state = 32'(value) * 32'h9E37_79B9 + 32'(INDEX + 1) * 32'h85EB_CA6B;
    endfunction

    function automatic void add_beat(input logic [41:0] address, input logic [21:0] tag, input bit beat);
        beat_addr[beat_count] = address;
        beat_tag[beat_count] = tag;
        beat_number[beat_count] = beat;
        beat_count++;
    endfunction

    function automatic void remove_beat(input int index);
        for (int i = index; i < beat_count - 1; i++) begin
            beat_addr[i] = beat_addr[i + 1];
            beat_tag[i] = beat_tag[i + 1];
            beat_number[i] = beat_number[i + 1];
        end
        beat_count--;
    endfunction

    function automatic bit idle();
        return request_head == request_tail && beat_count == 0 && !fill_valid;
    endfunction

    int presented = -1;

    always @(posedge clk) begin
        bit lookup;
        bit miss;
        bit first;
        int index;
        cycle++;

        // LINK
        if (!link_up) begin
            request_head = request_tail;
            beat_count = 0;
            presented = -1;
            owed = 0;
            credits_returned = 0;
            requests_taken = 0;
            fill_valid <= 1'b0;
            crd_return <= 1'b0;
            hit_valid <= 1'b0;
        end else begin
            if (!link_before)
                owed = credit_total;

            // TAKE REQUESTS
            if (req_valid) begin
                requests_seen++;
                requests_taken++;
                if (requests_taken > credits_returned) begin
                    errors++;
                    $display("ERROR: slice %0d took %0d requests since link_up rose against %0d credits returned",
                             INDEX, requests_taken, credits_returned);
                end
                if (request_tail - request_head >= REQUESTS) begin
                    errors++;
                    $display("ERROR: slice %0d holds more than %0d requests", INDEX, REQUESTS);
                end else begin
                    request_addr[request_tail % REQUESTS] = req_addr;
                    request_tag[request_tail % REQUESTS] = req_tag;
                    request_time[request_tail % REQUESTS] = cycle;
                    request_tail++;
                end
            end

            // FILL HANDSHAKE
            if (fill_valid && fill_ready) begin
                beats_sent++;
                remove_beat(presented);
                presented = -1;
            end else if (fill_valid) begin
                stall_cycles++;
            end

            // LOOKUP
            lookup = !serve_hold && request_head != request_tail && beat_count <= BEATS - 2
                     && cycle - request_time[request_head % REQUESTS] >= longint'(latency);
            miss = lookup && roll(100) < miss_percent;
            hit_valid <= lookup;
            hit_miss <= miss;
            if (miss)
                misses_sent++;
            if (lookup) begin
                first = mix ? 1'(roll(2)) : 1'b0;
                add_beat(request_addr[request_head % REQUESTS], request_tag[request_head % REQUESTS], first);
                add_beat(request_addr[request_head % REQUESTS], request_tag[request_head % REQUESTS], !first);
                request_head++;
                owed++;
            end

            // CREDIT RETURN
            crd_return <= owed > 0;
            if (owed > 0) begin
                owed--;
                credits_returned++;
            end

            // OFFER A BEAT
            if (presented < 0 && beat_count > 0 && !fill_hold && roll(100) < fill_percent) begin
                index = mix ? int'(roll(beat_count < 4 ? beat_count : 4)) : 0;
                presented = index;
                fill_valid <= 1'b1;
                fill_beat <= beat_number[index];
                fill_tag <= beat_tag[index];
                fill_data <= beat_data(beat_addr[index], beat_number[index]);
            end else if (presented < 0) begin
                fill_valid <= 1'b0;
            end
        end
        link_before = link_up;
    end

endmodule
