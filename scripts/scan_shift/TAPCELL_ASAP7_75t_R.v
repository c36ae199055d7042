// Tap cell of the kit: no logic.
module TAPCELL_ASAP7_75t_R;
endmodule
