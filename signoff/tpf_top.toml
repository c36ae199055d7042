include = "signoff/tpf_top.limits.toml"
design = "design.json"

[files]
synth = "build/tpf_top/1_synth.v"
odb = "build/tpf_top/final.odb"
gds = "build/tpf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_top_shift.sdc"]

# MACROS
# The kit's model of the register file has other ports than its LEF, so the project's stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "tpf_seq"
lef = "build/tpf_seq/views/tpf_seq.lef"
gds = "build/tpf_seq/final.gds"
lib = { slow = "build/tpf_seq/views/tpf_seq_slow.lib", typical = "build/tpf_seq/views/tpf_seq_typical.lib", fast = "build/tpf_seq/views/tpf_seq_fast.lib" }

[[macro]]
name = "tpf_bank"
lef = "build/tpf_bank/views/tpf_bank.lef"
gds = "build/tpf_bank/final.gds"
lib = { slow = "build/tpf_bank/views/tpf_bank_slow.lib", typical = "build/tpf_bank/views/tpf_bank_typical.lib", fast = "build/tpf_bank/views/tpf_bank_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFHx1 after floorplan and stitched into seven clk chains and one apb_pclk chain after global placement"

# CROSSINGS
# The final netlist names each register with _reg, so the names below end in *.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchroniser of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in shift the second synchroniser stage takes its scan input, and the first stage is on no chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.xfer_req*", "u_apb_regs.status_req*"]
reason = "four-phase requests from apb_pclk, each into a two-flop synchroniser in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_shadow.xfer_ack*", "u_cfg_shadow.status_ack*", "u_cfg_shadow.shadow_loaded*"]
reason = "four-phase acknowledges and the shadow state from clk, each into a two-flop synchroniser in the apb_pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.xfer_*", "u_apb_regs.status_index*"]
reason = "the transfer register and the status offset are held while the request is high, and the clk side captures them on the rising synchronised request"

[[crossing]]
scheme = "static"
from = ["u_seq.sts_progress"]
to = ["u_cfg_shadow.status_word*"]
reason = "the twelve reserved bits of sts_progress are tied low inside the sequencer, so its timing view gives them no clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_shadow.status_word*"]
reason = "the status word changes only at a capture, which needs the acknowledge low and the clk logic out of reset, and a clk reset can end the acknowledge but never raise it, so the word is held from the acknowledge until the request falls, and the APB side takes it only once the synchronised acknowledge has risen"

# PORT BUDGETS
# The locked budgets bind the functional ports in func. Port budgets, Shift mode derives the rest.

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["mu0_*", "mu1_*", "mu_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dsc_*", "prb_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["sl0_*", "sl1_*", "sl2_*", "sl3_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["apb_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan_en holds through each shift; its 400 ps lets the path into the apb_pclk gates meet the
# 1 ns crossing bound.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.4]
