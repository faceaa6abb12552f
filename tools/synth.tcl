# gatesyn script for damodar_acr and its derivative: slow corner, func constraints, flat netlist
# Usage: gatesyn tools/synth.tcl -out DIR -files {RTL..} [-top NAME] [-threads N] [-period NS] [-parameters {NAME=VALUE ..}]

set options [dict merge {-top damodar_acr -threads 8 -period 9.009 -parameters {} -sdc constraints/damodar_acr.func.sdc} $argv]
set out [dict get $options -out]
set top [dict get $options -top]
file mkdir $out

# Libraries
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count [dict get $options -threads]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not the library's wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left to later steps
# Clock gates come only from the RTL's own acr_clock_gate, on sg13g2_slgcp_1 with its test enable. Delay
# cells are for hold repair after the tree, and scan flops for the scan swap after the floorplan.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_dlygate4sd* sg13g2_sdfrbp*}

# RTL
foreach parameter [dict get $options -parameters] {
    read_rtl -parameter $parameter
}
read_rtl -top $top [dict get $options -files]

# Registers as written
# Registers keep their names, values and polarity, and constant or equal ones stay, so that the RTL check of
# sign-off and the equivalence check can pair every flop with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
set PERIOD [dict get $options -period]
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Clock gates
# An enable that is constant in some configuration would let synthesis drop its gate, so every instantiated
# gate is held.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/$top.synth.v
report_results > $out/$top.results.rpt
report_cell_usage > $out/$top.cells.rpt
report_estimate -path_count 4 > $out/$top.estimate.rpt
report_checks -path_count 5000 -format end > $out/$top.endpoints.rpt
report_checks -path_count 20 > $out/$top.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$top.electrical.rpt

# Cell summary
set count [dict create cells 0 logic 0 flops 0 gates 0 macros 0 buffers 0 ties 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr count cells
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + [get_property $cell area]}]
        continue
    }
    dict set area cells [expr {[dict get $area cells] + [get_property $cell area]}]
    if {[string match sg13g2_buf_* $name]} {
        dict incr count buffers
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr count ties
    } else {
        dict incr count logic
    }
    if {[string match sg13g2_*df* $name]} {
        dict incr count flops
    } elseif {$name eq "sg13g2_slgcp_1"} {
        dict incr count gates
    }
}
set summary [open $out/$top.summary.rpt w]
puts $summary "period_ns [dict get $options -period]"
puts $summary "parameters [join [dict get $options -parameters] { }]"
dict for {name value} $count {
    puts $summary "${name} $value"
}
puts $summary "cell_area_um2 [format %.1f [dict get $area cells]]"
puts $summary "macro_area_um2 [format %.1f [dict get $area macros]]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $summary
