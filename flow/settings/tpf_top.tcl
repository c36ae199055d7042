# SYNTHESIS
# The partitions are hardened apart and stay black boxes here.
set clock_period_ps 1000
set synth_blackboxes {tpf_seq tpf_bank}
