# damodar_acr functional mode

# Core clock
# PERIOD is 9.009 ns for the first stepping and 8.695 ns for the second.
set core_period 9.009
if {[info exists ::PERIOD]} {
    set core_period $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set core_period $::env(PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Register-port clock
set csr_period 40.0
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]

# Scan and test controls
# Both are held low in functional mode: clock gates follow their enables and the reset synchronizers are in use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] damodar_acr.common.sdc]

# Register-port crossings
# clk_csr and clk_core have no fixed phase. Every path between them is a handshake level into a two-flop
# synchronizer, or held address, data and read data that a synchronized level qualifies. Setup between the
# clocks is replaced by a bound of one core cycle, which keeps the bits of each held word within one sample.
set crossing_bound 8.0

# clk_csr to clk_core: request level into its synchronizer, held address, write flag and write data into the core copies
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_csr] -to [get_clocks clk_core]

# clk_core to clk_csr: idle and acknowledge levels into their synchronizers, held read data into csr_rdata
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_csr]

# Hold between unrelated edges has no meaning; the synchronizers absorb any overlap (clk_csr to clk_core)
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]

# Hold between unrelated edges has no meaning; the synchronizers absorb any overlap (clk_core to clk_csr)
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
