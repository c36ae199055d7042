source flow/settings/tpf_seq.tcl

# Denser than the plan's 56%, routed into the chip's M7, and five chains where four are stitched.
set core_utilisation 0.70
set top_routing_layer M7
set scan_chains {clk 5}
