module tpf_dsc_source
    import tpf_tb_pkg::*;
(
    input  logic         clk,
    input  logic         dsc_ready,
    output logic         dsc_valid,
    output logic [127:0] dsc_data
);

    localparam int SIZE = 4096;

    int           gap_percent = 0;   // chance of an idle cycle between descriptors
    logic [127:0] queue [SIZE];
    int           head = 0;
    int           tail = 0;
    longint       sent = 0;
    logic [31:0]  random_state = 32'h3C6E_F372;

    initial begin
        dsc_valid = 1'b0;
        dsc_data = '0;
    end

    function automatic void push(input logic [127:0] word);
        queue[tail % SIZE] = word;
        tail++;
    endfunction

    function automatic int waiting();
        return tail - head + int'(dsc_valid);
    endfunction

    function automatic void seed(input int value);
        random_state = 32'(value) * 32'h3C6E_F372 + 32'h510E_527F;
    endfunction

    always @(posedge clk) begin
        if (dsc_valid && dsc_ready)
            sent++;
        if (!dsc_valid || dsc_ready) begin
            random_state = next_random(random_state);
            if (head != tail && random_state % 100 >= gap_percent) begin
                dsc_valid <= 1'b1;
                dsc_data <= queue[head % SIZE];
                head++;
            end else begin
                dsc_valid <= 1'b0;
            end
        end
    end

endmodule
