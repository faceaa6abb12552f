# Damodar-ACR 64-flow derivative limits, from the requirements (clocks, ports, layers, IR drop, size)
kind = "block"
kit = "ihp-sg13g2"

# planned size at 64 flows is about 32,000 cells; the bar is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs stay within one core cycle at either stepping
max_delay_ns = 8.0

# functional mode: core at 111 MHz (frozen netlist), register port at 25 MHz, asynchronous
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.009
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# classifier, west edge: 45% of the core period
[[timing.port]]
name = "cls_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

# SONET mapper, east edge, across the die: 65% of the core period
[[timing.port]]
name = "map_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10

# register port, south edge: 40% of the register-port period
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# scan chain ports, south edge, in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# all 15 SRAM macros stay in the layout (9 x 512x64, 2 x 2P 512x32, 4 x 2P 256x32)
[[goal]]
figure = "macro_area_um2"
min = 2037000

# sustained workload: one arrival event and one mapper read per cycle, no bank conflict offered
[[goal]]
figure = "bench_event_rate_pct"
min = 100

[[goal]]
figure = "bench_read_rate_pct"
min = 100

# mapper read latency without a bank conflict, worst case over the workload
[[goal]]
figure = "bench_read_latency_cycles"
max = 6

# outline fixed from the first full pass with spare cells: width 1.6 x height at 53% utilization of the core
# (3,374.88 x 2,109.24 um die)
[[goal]]
figure = "die_area_um2"
max = 7120000
