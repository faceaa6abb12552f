# Sign-off of the first stepping (111 MHz), on the routed database
include = "signoff/damodar_acr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/damodar_acr.synth.v"
def = "build/pnr/final/damodar_acr.def"
gds = "build/pnr/final/damodar_acr.gds"

[[mode]]
name = "func"
sdc = ["constraints/damodar_acr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/damodar_acr.shift.sdc"]

# Jitter-buffer banks and holdover history
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Arrival tracker rings
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Loop-filter rows
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are inserted after synthesis"

# Clock, reset and test ports: the same driver and load as every other port
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
load_ff = 10

# Functional ports while shifting keep their budgets against the shift clock
[[timing.port]]
name = "cls_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10
