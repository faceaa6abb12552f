# Final checks and the hand-off database, netlist, parasitics and constraints

source [file dirname [info script]]/common.tcl
read_db $build_dir/8_fill.odb
set ::clock_tree_built 1
read_constraints

puts "elapsed [elapsed_run_time]"
check_placement
puts "elapsed [elapsed_run_time]"
check_antennas -report_file $build_dir/9_finish_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_stage 9_finish

set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $final_dir/$design.v
write_sdc $final_dir/$design.sdc

# parasitics and final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef
puts "elapsed [elapsed_run_time]"
read_spef $final_dir/$design.spef
puts "elapsed [elapsed_run_time]"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner $corner_names {
  report_checks -path_delay min_max -scenes $corner -group_path_count 10 -format end
}

# SRAM clock lead
# The clock arrival at each SRAM against the mean arrival at the flops that capture its read data.
proc clock_arrival {cell} {
  set path [find_timing_paths -path_delay max -from $cell -scenes slow]
  return [get_property [lindex [get_property $path points] 0] arrival]
}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set flops {}
  foreach path [find_timing_paths -path_delay max -from $sram -scenes slow -group_path_count 16 -endpoint_path_count 1] {
    lappend flops [clock_arrival [get_cells -of_objects [get_property $path endpoint]]]
  }
  set own [clock_arrival $sram]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts [format "sram clock %-50s %.3f ns, read flops %.3f ns, lead %.3f ns" [get_full_name $sram] $own $mean [expr {$mean - $own}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
