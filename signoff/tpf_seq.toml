include = "signoff/tpf_seq.limits.toml"
design = "designs/tpf_seq.json"

[files]
synth = "build/tpf_seq/1_synth.v"
odb = "build/tpf_seq/final.odb"
gds = "build/tpf_seq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_seq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_seq_shift.sdc"]

# The kit's model of the register file has other ports than its LEF, so the project's stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The partition is tested where it stands in the top's bench, beside the banks' SRAMs.
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFHx1 after floorplan and stitched into four chains after global placement"

# PORT BUDGETS
# Derived in Port budgets, Sequencer. The functional budgets hold in both modes.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["dsc_*", "prb_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["mu_cpl_*"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["sl0_*", "sl1_*"]
input_ns = [0.06, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["sl2_*", "sl3_*"]
input_ns = [0.1, 0.82]
output_ns = [0.0, 0.82]

[[timing.port]]
name = ["bank0_evt_*", "bank1_evt_*", "bank2_evt_*", "bank3_evt_*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.04, 0.25]

[[timing.port]]
name = ["sts_*"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["sts_progress[19]", "sts_progress[20]", "sts_progress[21]", "sts_progress[22]", "sts_progress[23]", "sts_progress[24]", "sts_progress[25]", "sts_progress[26]", "sts_progress[27]", "sts_progress[28]", "sts_progress[29]", "sts_progress[30]"]
reason = "bits 30 to 19 of the progress record are reserved and read zero (Interface of the tile, PROGRESS register)"
