# Antenna repair and filler cells

source [file dirname [info script]]/common.tcl
read_db $build_dir/7_droute.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# antennas
# The router cures most antenna faults itself. What it leaves gets diodes and another routing pass, in
# which clock nets keep their wires but for those that get a diode (common.tcl, clock-tree wires).
set faults [check_antennas -report_file $build_dir/8_fill_antenna.rpt]
if {$faults > 0} {
  hold_clock_wires
  set old_diodes [antenna_diode_names]
  repair_antennas sg13g2_antennanp -ratio_margin 10
  free_clock_wires [new_diode_nets $old_diodes]
  global_connect
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $build_dir/8_fill_drc.rpt
  free_all_clock_wires
  check_antennas -report_file $build_dir/8_fill_antenna.rpt
}

# filler cells
# IHP's decap cells break rule M1.b beside some cells, so the rows get plain fillers only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_stage 8_fill
