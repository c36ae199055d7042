package tpf_tb_pkg;

    localparam int NUM_CTX = 12;
    localparam int QUEUE_DEPTH = 64;
    localparam int PROBE_LEAD = 16;

    // A set written over APB is taken to be in force this long after its
    // write completes. The four-phase crossing needs well under 200 ns.
    localparam real CONFIG_SETTLE_NS = 500.0;

    // READ PATTERNS OF THE MATRIX UNIT
    localparam int READ_IDLE = 0;
    localparam int READ_RANDOM = 1;
    localparam int READ_LIST = 2;
    localparam int READ_SAME_BANK = 3;
    localparam int READ_ALTERNATE = 4;
    localparam int READ_FOLLOW = 5;
    localparam int READ_SWEEP = 6;
    localparam int READ_CHASE = 7;      // lines of completed tiles first, then random lines

    // APB OFFSETS
    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] HASH0_LO = 12'h004;
    localparam logic [11:0] HASH0_HI = 12'h008;
    localparam logic [11:0] HASH1_LO = 12'h00C;
    localparam logic [11:0] HASH1_HI = 12'h010;
    localparam logic [11:0] MISS_WINDOW = 12'h014;
    localparam logic [11:0] PROGRESS_SLOT = 12'h018;
    localparam logic [11:0] RATE_BASE = 12'h020;
    localparam logic [11:0] MISS_THRESHOLD_BASE = 12'h030;
    localparam logic [11:0] STATUS = 12'h100;
    localparam logic [11:0] ISSUED = 12'h104;
    localparam logic [11:0] PROBES = 12'h108;
    localparam logic [11:0] PROBES_SKIPPED = 12'h10C;
    localparam logic [11:0] COMPLETIONS = 12'h110;
    localparam logic [11:0] ERRORS = 12'h114;
    localparam logic [11:0] PROGRESS = 12'h118;
    localparam logic [11:0] MISSES_BASE = 12'h120;
    localparam logic [11:0] THROTTLED_BASE = 12'h130;

    // DESCRIPTOR FIELDS
    function automatic logic [127:0] make_descriptor(
        input logic [47:0] base,
        input logic [31:0] stride,
        input int          rows,
        input int          quarters,
        input int          line,
        input int          id
    );
        logic [127:0] word;
        word = '0;
        word[47:0] = base;
        word[79:48] = stride;
        word[87:80] = 8'(rows - 1);
        word[89:88] = 2'(quarters - 1);
        word[99:90] = 10'(line);
        word[105:100] = 6'(id);
        return word;
    endfunction

    function automatic bit descriptor_legal(input logic [127:0] word);
        return (word[127:106] == '0) && (word[3:0] == '0) && (word[51:48] == '0);
    endfunction

    function automatic int descriptor_rows(input logic [127:0] word);
        return int'(word[87:80]) + 1;
    endfunction

    function automatic int descriptor_quarters(input logic [127:0] word);
        return int'(word[89:88]) + 1;
    endfunction

    function automatic int descriptor_line(input logic [127:0] word);
        return int'(word[99:90]);
    endfunction

    function automatic int descriptor_id(input logic [127:0] word);
        return int'(word[105:100]);
    endfunction

    function automatic logic [47:0] row_address(input logic [127:0] word, input int row);
        logic [47:0] offset;
        offset = 48'(row) * {16'h0, word[79:48]};
        return word[47:0] + offset;
    endfunction

    function automatic int row_line(input logic [127:0] word, input int row);
        return (descriptor_line(word) + row) % 1024;
    endfunction

    function automatic bit row_straddles(input logic [127:0] word, input int row);
        logic [47:0] address;
        address = row_address(word, row);
        return (int'(address[5:4]) + descriptor_quarters(word)) > 4;
    endfunction

    // LINE REQUESTS
    // Returns {line address, tag} of the first or second line of a row.
    function automatic logic [63:0] row_request(
        input logic [127:0] word,
        input int           row,
        input bit           second,
        input logic [5:0]   slot
    );
        logic [47:0] address;
        logic [41:0] line_address;
        logic [3:0]  qmask;
        int          q0;
        int          last;
        address = row_address(word, row);
        q0 = int'(address[5:4]);
        last = q0 + descriptor_quarters(word);
        qmask = '0;
        if (!second) begin
            line_address = address[47:6];
            for (int q = 0; q < 4; q++) begin
                if (q >= q0 && q < last)
                    qmask[q] = 1'b1;
            end
        end else begin
            line_address = address[47:6] + 42'd1;
            for (int q = 0; q < 4; q++) begin
                if (q < last - 4)
                    qmask[q] = 1'b1;
            end
        end
        return {line_address, slot, 10'(row_line(word, row)), 2'(q0), qmask};
    endfunction

    function automatic int request_count(input logic [127:0] word);
        int count;
        count = 0;
        for (int row = 0; row < descriptor_rows(word); row++)
            count += row_straddles(word, row) ? 2 : 1;
        return count;
    endfunction

    // SLICE HASH
    function automatic logic [1:0] slice_of(
        input logic [41:0] line_address,
        input logic [41:0] mask0,
        input logic [41:0] mask1
    );
        return {^(line_address & mask1), ^(line_address & mask0)};
    endfunction

    // MEMORY CONTENTS
    // Every byte of memory has a fixed value derived from its address, so
    // fills and expected staging lines need no stored image.
    function automatic logic [7:0] memory_byte(input logic [47:0] address);
        logic [63:0] mixed;
        mixed = {16'h0, address} * 64'h9E37_79B9_7F4A_7C15;
        return mixed[63:56] ^ mixed[47:40] ^ address[7:0];
    endfunction

    function automatic logic [127:0] quarter_data(input logic [47:0] address);
        logic [127:0] data;
        for (int i = 0; i < 16; i++)
            data[8*i +: 8] = memory_byte(address + 48'(i));
        return data;
    endfunction

    function automatic logic [255:0] beat_data(input logic [41:0] line_address, input bit beat);
        logic [47:0] address;
        address = {line_address, 6'h0} + (beat ? 48'd32 : 48'd0);
        return {quarter_data(address + 48'd16), quarter_data(address)};
    endfunction

    // RANDOM NUMBERS
    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] x;
        x = (state == 0) ? 32'h1234_5679 : state;
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        return x;
    endfunction

endpackage
