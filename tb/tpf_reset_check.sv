module tpf_reset_check (
    input logic       clk,
    input logic       rst_n,
    input logic       mu_link_up,
    input logic [3:0] sl_link_up,
    input logic       dsc_ready,
    input logic [3:0] fill_ready,
    input logic [1:0] rd_ready,
    input logic [3:0] req_valid,
    input logic       prb_valid,
    input logic       cpl_valid,
    input logic [1:0] rsp_valid
);

    // The internal reset follows rst_n by a few cycles, and link_up is low
    // from its start until the cycle after it ends. Every edge strictly
    // inside a low interval of link_up is therefore in reset, and there no
    // ready may be high and nothing may leave.
    localparam int FALL_LIMIT = 8;
    localparam int RISE_LIMIT = 16;

    longint cycle = 0;
    int     errors = 0;
    bit     link_history [3];
    bit     busy_history [3];
    string  busy_names [3];
    int     since_fall = 0;
    int     since_rise = 0;
    longint reset_edges = 0;

    initial begin
        for (int i = 0; i < 3; i++) begin
            link_history[i] = 1'b1;
            busy_history[i] = 1'b0;
            busy_names[i] = "";
        end
    end

    function automatic void fail(input string message);
        errors++;
        if (errors <= 10)
            $display("ERROR: cycle %0d (%0t): %s", cycle, $realtime, message);
    endfunction

    function automatic string activity();
        string names;
        names = "";
        if (dsc_ready)
            names = {names, " dsc_ready"};
        if (fill_ready != 0)
            names = {names, " slN_fill_ready"};
        if (rd_ready != 0)
            names = {names, " muN_rd_ready"};
        if (req_valid != 0)
            names = {names, " slN_req_valid"};
        if (prb_valid)
            names = {names, " prb_valid"};
        if (cpl_valid)
            names = {names, " mu_cpl_valid"};
        if (rsp_valid != 0)
            names = {names, " muN_rsp_valid"};
        return names;
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (sl_link_up != {4{mu_link_up}})
            fail($sformatf("link_up outputs differ: mu %0b, slices %04b", mu_link_up, sl_link_up));

        link_history[2] = link_history[1];
        link_history[1] = link_history[0];
        link_history[0] = mu_link_up;
        busy_history[2] = busy_history[1];
        busy_history[1] = busy_history[0];
        busy_names[2] = busy_names[1];
        busy_names[1] = busy_names[0];
        busy_names[0] = activity();
        busy_history[0] = busy_names[0] != "";
        if (!link_history[2] && !link_history[1] && !link_history[0]) begin
            reset_edges++;
            if (busy_history[1])
                fail($sformatf("in reset:%s", busy_names[1]));
        end

        if (!rst_n) begin
            since_fall++;
            since_rise = 0;
            if (mu_link_up && since_fall > FALL_LIMIT)
                fail($sformatf("mu_link_up still high %0d cycles into rst_n", since_fall));
        end else begin
            since_fall = 0;
            since_rise++;
            if (!mu_link_up && since_rise == RISE_LIMIT)
                fail($sformatf("mu_link_up still low %0d cycles after rst_n", RISE_LIMIT));
        end
    end

endmodule
