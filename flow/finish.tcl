# Final checks and the hand-off database, netlist, parasitics and constraints

source [file dirname [info script]]/common.tcl
read_db $build_dir/8_fill.odb
set ::clock_tree_built 1
read_constraints

check_placement
check_antennas -report_file $build_dir/9_finish_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_stage 9_finish

set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $final_dir/$design.v
write_constraints $final_dir

# parasitics and final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
report_stage
foreach scene [get_scenes] {
  puts "scene [get_name $scene]"
  report_checks -path_delay min_max -scenes $scene -group_path_count 10 -format end
}

# SRAM clock lead
# The clock arrival at each SRAM pin against that at the flop that captures its worst read path, at
# slow, as the timing report gives them.
set period [get_property [get_clocks clk_core] period]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  with_output_to_variable report {
    report_checks -path_delay max -from $sram -scenes func_slow -format full_clock
  }
  set arrivals [regexp -all -inline -line {^\s+\S+\s+(\S+) \^ \S+/[AB]?_?CLK \(} $report]
  set own [lindex $arrivals 1]
  set flop [expr {[lindex $arrivals 3] - $period}]
  puts [format "sram clock %-42s %.3f ns, read flop %.3f ns, lead %.3f ns" [get_full_name $sram] $own $flop [expr {$flop - $own}]]
}

# clock edges
# Every clock-tree pin within its limit on the parasitics scaled per corner, as the repair rounds that start
# from this database time it. Otherwise the step stops, and make deletes its final DEF.
read_corner_parasitics $final_dir/$design.spef $build_dir/9_finish_parasitics
check_clock_edges finish
