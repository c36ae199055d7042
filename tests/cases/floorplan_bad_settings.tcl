source flow/settings/tpf_seq.tcl

# Denser than the plan's 56%, and routed into the chip's M7.
set core_utilisation 0.70
set top_routing_layer M7
