module tpf_mu_model
    import tpf_tb_pkg::*;
(
    input  logic            clk,
    input  logic [1:0]      rd_ready,
    output logic [1:0]      rd_valid,
    output logic [1:0][9:0] rd_line
);

    localparam int LIST_SIZE = 2048;

    // SETTINGS
    int  mode = READ_IDLE;
    int  offer_percent = 100;
    int  bank = 0;
    int  line_low = 0;
    int  line_high = 1024;

    int  list_line [2][LIST_SIZE];
    int  list_head [2];
    int  list_tail [2];
    int  sweep_next [2];
    int  last_bank [2];

    longint      cycle = 0;
    longint      accepted [2];
    logic [31:0] random_state = 32'h2545_F491;

    initial begin
        rd_valid = '0;
        rd_line = '0;
        for (int p = 0; p < 2; p++) begin
            list_head[p] = 0;
            list_tail[p] = 0;
            sweep_next[p] = p;
            last_bank[p] = 0;
            accepted[p] = 0;
        end
    end

    function automatic int unsigned roll(input int unsigned range);
        random_state = next_random(random_state);
        return random_state % range;
    endfunction

    function automatic void seed(input int value);
        random_state = 32'(value) * 32'h2545_F491 + 32'h6A09_E667;
    endfunction

    function automatic void push(input int port, input int line);
        list_line[port][list_tail[port] % LIST_SIZE] = line;
        list_tail[port]++;
    endfunction

    function automatic void start_sweep();
        sweep_next[0] = 0;
        sweep_next[1] = 1;
        mode = READ_SWEEP;
    endfunction

    function automatic bit idle();
        return rd_valid == 2'b00
               && (mode == READ_IDLE
                   || (mode == READ_LIST && list_head[0] == list_tail[0] && list_head[1] == list_tail[1])
                   || (mode == READ_SWEEP && sweep_next[0] >= 1024 && sweep_next[1] >= 1024));
    endfunction

    function automatic int in_bank(input int which);
        return int'(roll(256)) * 4 + which;
    endfunction

    // Returns the next line to offer on a port, or -1 for none.
    function automatic int choose(input int port);
        int line;
        if (mode == READ_CHASE && list_head[port] != list_tail[port]) begin
            line = list_line[port][list_head[port] % LIST_SIZE];
            list_head[port]++;
            return line;
        end
        if (mode != READ_LIST && mode != READ_SWEEP && roll(100) >= offer_percent)
            return -1;
        case (mode)
            READ_CHASE:     line = int'(roll(1024));
            READ_RANDOM:    line = line_low + int'(roll(line_high - line_low));
            READ_SAME_BANK: line = in_bank(bank);
            READ_ALTERNATE: line = in_bank(int'(cycle % 2));
            READ_FOLLOW:    line = (port == 0) ? int'(roll(1024)) : in_bank(last_bank[0]);
            READ_LIST: begin
                if (list_head[port] == list_tail[port])
                    return -1;
                line = list_line[port][list_head[port] % LIST_SIZE];
                list_head[port]++;
            end
            READ_SWEEP: begin
                if (sweep_next[port] >= 1024)
                    return -1;
                line = sweep_next[port];
                sweep_next[port] += 2;
            end
            default:   line = -1;
        endcase
        return line;
    endfunction

    always @(posedge clk) begin
        int line;
        logic [1:0] valid_next;
        logic [1:0][9:0] line_next;
        cycle++;
        valid_next = rd_valid;
        line_next = rd_line;
        for (int p = 0; p < 2; p++) begin
            if (rd_valid[p] && rd_ready[p]) begin
                accepted[p]++;
                last_bank[p] = int'(rd_line[p]) % 4;
            end
            if (!rd_valid[p] || rd_ready[p]) begin
                line = choose(p);
                valid_next[p] = line >= 0;
                if (line >= 0)
                    line_next[p] = 10'(line);
            end
        end
        rd_valid <= valid_next;
        rd_line <= line_next;
    end

endmodule
