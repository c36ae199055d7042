include = "signoff/tpf_bank.limits.toml"
design = "designs/tpf_bank.json"

[files]
synth = "build/tpf_bank/1_synth.v"
odb = "build/tpf_bank/final.odb"
gds = "build/tpf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFHx1 after floorplan and stitched into three chains after global placement"

# PORT BUDGETS
# Derived in Port budgets, Staging bank. The functional budgets hold in both modes.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fill_valid", "fill_beat", "fill_tag*", "fill_data*"]
input_ns = [0.03, 0.4]

[[timing.port]]
name = ["fill_ready"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["fill_urgent"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["rd_valid", "rd_row*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["rsp_data*"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["evt_valid", "evt_slot*", "evt_count*"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]
