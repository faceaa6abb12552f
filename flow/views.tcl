# Hand-off views of the routed block: the LEF abstract, or the timing view of one corner

source [file dirname [info script]]/common.tcl
read_db $build_dir/9_finish.odb
set final_dir $build_dir/final

# The views are timed without the constraints' input drivers, because a model counts the clock port's
# driving cell into every arc and would hide hold at the chip.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
read_spef $final_dir/$design.spef

switch $::env(PNR_VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
  }
  lib {
    set corner [lindex $corner_names 0]
    write_timing_model -scene func_$corner -library_name ${design}_$corner $final_dir/${design}_$corner.lib
  }
}
