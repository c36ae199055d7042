// Write events of a staging bank: slot and number of quarters written, reported the cycle after the SRAM write.
module tpf_bank_event (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [3:0] write_enable,
    input  logic [5:0] write_slot,

    output logic       evt_valid,
    output logic [5:0] evt_slot,
    output logic [2:0] evt_count
);

    logic [2:0] quarters;

    always_comb begin
        quarters = '0;
        for (int k = 0; k < 4; k++) begin
            quarters = quarters + {2'b00, write_enable[k]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            evt_valid <= 1'b0;
        end else begin
            evt_valid <= |write_enable;
        end
    end

    always_ff @(posedge clk) begin
        evt_slot  <= write_slot;
        evt_count <= quarters;
    end

endmodule
