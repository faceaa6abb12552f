# Sign-off of the 64-flow derivative's second stepping (115 MHz), on the ECO database made from its routed 111 MHz one
include = ["signoff/damodar_acr_f64.limits.toml", "signoff/damodar_acr_f64.power.toml"]
design = "designs/damodar_acr_f64.json"
patience = 3

[vars]
synth = "build/f64/synth"
layout = "build/f64/eco/final"
frozen = "build/f64/close111/final"

[files]
synth = "$synth/damodar_acr_f64.synth.v"
def = "$layout/damodar_acr_f64.def"
gds = "$layout/damodar_acr_f64.gds"

[[mode]]
name = "func"
sdc = ["constraints/damodar_acr.func.sdc"]
vars = { PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/damodar_acr.shift.sdc"]

# The ECO changes sizes, buffers, like-pin swaps, cloned gates and their places, from the first stepping's database
[frozen]
start = "$frozen/damodar_acr_f64.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "timing ECO of the second stepping: logic, pins, outline and the clock tree stay as in the first stepping's database"

# Power and IR drop from the workload run at the second stepping's period
[power]
workload = "test=workload +period_ns=8.695"

# the second stepping's clock
[[goal]]
figure = "period_ns"
max = 8.695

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

# Register-port handshake: request level into clk_core, busy and acknowledge back into clk_csr
[[crossing]]
scheme = "synchroniser"
from = ["u_acr.u_csr.request", "u_acr.u_csr.core_busy", "u_acr.u_csr.core_ack"]
reason = "four-phase handshake levels, each through a two-flop synchronizer"

# Address, write flag and write data are held in clk_csr while the request level is high
[[crossing]]
scheme = "qualified"
from = ["u_acr.u_csr.hold_addr", "u_acr.u_csr.hold_we", "u_acr.u_csr.hold_wdata"]
to = ["u_acr.u_csr.reg_addr", "u_acr.u_csr.reg_we", "u_acr.u_csr.reg_wdata"]
reason = "held stable from before the request level rises until the core has copied them at the synchronized request"

# Read data is held in clk_core while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_acr.u_csr.read_hold"]
to = ["u_acr.u_csr.csr_rdata"]
reason = "loaded into clk_csr only when the synchronized acknowledge is seen, and held by the core until the request falls"

# Resets release through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_acr.u_core_reset.u_release.sync_meta", "u_acr.u_core_reset.u_release.sync_hold"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["u_acr.u_csr_reset.u_release.sync_meta", "u_acr.u_csr_reset.u_release.sync_hold"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop synchronizer in clk_csr"

# Chain 7 passes from the clk_csr flops into clk_core
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch between the clk_csr and clk_core parts of scan chain 7"

# Registers are 32 bits wide on a byte address
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "the two low address bits select a byte within a 32-bit register, which the register port ignores"

# Scan ports in functional mode keep the shift budget against their own clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# One-bit stage arrays of the loop filter
# Synthesis keeps every flop of these arrays under its element name (stage_event[2] to [9]), but the check reads
# a one-bit unpacked array as a vector whose bit 0 is the last element, so pairing by name compares stage 2 with
# stage 7.
[[retimed]]
registers = ["u_acr.u_loopfilter.stage_event", "u_acr.u_loopfilter.stage_fresh"]
reason = "synthesis keeps these flops under their element names, while the RTL as the check reads it numbers each one-bit array from its last element (stage_event[9] is bit 0), so the names pair the wrong stages. The equivalence checker proves the synthesized netlist equal to the RTL."

# The kit's extra DRC rules take over an hour on this die; a release leaves them out above 10,000 cells too
[decks]
extra_rules = false
