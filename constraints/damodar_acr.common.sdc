# damodar_acr margins, ports and resets, common to both modes
# The mode file sets core_period and csr_period and creates clk_core and clk_csr before sourcing this file.

# Margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Clock-path transition
# At 0.35 ns a flop's clock-to-output at slow is within about 0.1 ns of its value at a sharp edge, so the
# tree's slew costs no more than the skew target. The tree is built to it at slow.
set_max_transition -clock_path 0.35 [all_clocks]

# Clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive and load at every port
# Loads are in pF, the unit of the cell library.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set csr_outside [at_mean_arrival clk_csr]

# Classifier, west edge
set cls_budget [expr {0.45 * $core_period}]
set cls_inputs [get_ports {cls_valid cls_flow cls_seq cls_time cls_data}]
set_input_delay {*}$core_outside -max $cls_budget $cls_inputs
set_input_delay {*}$core_outside -min 0.0 $cls_inputs
set_output_delay {*}$core_outside -max $cls_budget [get_ports cls_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cls_ready]

# SONET mapper, east edge
set map_budget [expr {0.65 * $core_period}]
set map_inputs [get_ports {map_req_valid map_req_flow}]
set map_outputs [get_ports {map_req_ready map_rsp_valid map_rsp_flow map_rsp_data map_freq_valid map_freq_flow map_freq_word}]
set_input_delay {*}$core_outside -max $map_budget $map_inputs
set_input_delay {*}$core_outside -min 0.0 $map_inputs
set_output_delay {*}$core_outside -max $map_budget $map_outputs
set_output_delay {*}$core_outside -min 0.0 $map_outputs

# Register port, south edge
set csr_budget [expr {0.40 * $csr_period}]
set csr_inputs [get_ports {csr_req csr_we csr_addr csr_wdata}]
set csr_outputs [get_ports {csr_ack csr_rdata}]
set_input_delay {*}$csr_outside -max $csr_budget $csr_inputs
set_input_delay {*}$csr_outside -min 0.0 $csr_inputs
set_output_delay {*}$csr_outside -max $csr_budget $csr_outputs
set_output_delay {*}$csr_outside -min 0.0 $csr_outputs

# Scan chains, south edge
# Chain 7 starts at the clk_csr flops, so its input is timed against clk_csr. Every chain ends in clk_core.
set scan_core_budget [expr {0.40 * $core_period}]
set scan_csr_budget [expr {0.40 * $csr_period}]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $scan_core_budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_input_delay {*}$csr_outside -max $scan_csr_budget [get_ports {scan_in[7]}]
set_input_delay {*}$csr_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max $scan_core_budget [get_ports scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out]

# Resets
# rst_core_n and rst_csr_n are asynchronous to both clocks and get no port delay. Each is bounded to one core
# cycle into every register that it reaches: the reset synchronizers in functional mode, and every flop of its
# domain while test_mode bypasses the synchronizers.
set reset_bound 8.0
set resets [get_ports {rst_core_n rst_csr_n}]

# Assertion is asynchronous, so the bound stands in for a recovery check against a port delay
set_max_delay -ignore_clock_latency $reset_bound -from $resets

# Removal from the raw inputs is not checked: release reaches the logic through the reset synchronizers in
# functional mode, and in scan the tester moves the resets only while the clocks are stopped
set_false_path -hold -from $resets
