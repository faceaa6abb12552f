# damodar_acr scan shift mode

# Shift clocks
# Both clock ports carry the 20 MHz shift clock in phase, so chain 7 can pass from the clk_csr flops into
# clk_core through its lockup latch and be timed as one domain.
set core_period 50.0
set csr_period 50.0
create_clock -name clk_core -period $core_period -waveform {0 25} [get_ports clk_core]
create_clock -name clk_csr -period $csr_period -waveform {0 25} [get_ports clk_csr]

# Scan and test controls
# Both are held high while shifting: every flop takes its scan input, every clock gate is open, and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] damodar_acr.common.sdc]
