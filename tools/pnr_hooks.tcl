# laypnr's own steps of the layout flow, called by name from the stage scripts in flow/

# Clock trees with some clock pins ahead of the registers. The tree builder turns the negative
# latency on those pins into skew and then drops it, so the pins are timed as built.
# A leaf cluster spans at most cluster_diameter (um), and, if given, no tree wire runs
# longer than max_wire (um).
# The slew that the tree aims at comes from the constraints' clock-path transition limit.
proc build_clock_trees {early_pins lead buffers root_buffer cluster_size cluster_diameter max_skew {max_wire ""}} {
  set_clock_latency [expr {-$lead}] $early_pins
  set wire_limit [expr {$max_wire eq "" ? {} : [list -distance_between_buffers $max_wire]}]
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter {*}$wire_limit -max_skew $max_skew -latency_as_skew
}

# Setup, hold, slew and load repair on extracted wires, each round routed and extracted again, and kept
# only where it gains.
# A fill share, where given, keeps that share of the period in hand, and over 0.002 times wires near the
# target with ten times the share more capacitance.
proc repair_routed {hold_margin route_args extract_args design_args {fill_share ""}} {
  set fill [expr {$fill_share eq "" ? {} : [list -fill_share $fill_share]}]
  repair_routed_timing -hold_margin $hold_margin -route_args $route_args -extract_args $extract_args \
    -design_args $design_args {*}$fill
  extract_parasitics {*}$extract_args
}

# Setup repair of an ECO round on a routed database, in steps that change a few cells at a time, each
# timed. A near miss otherwise draws repairs of thousands of cells, whose rerouted nets then lose more than
# the repair gained.
proc repair_setup_in_steps {setup_margin share args} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $share -few_cells {*}$args
}

# Setup repair of the failing paths' cells alone, then hold repair with the given margin.
proc repair_failing_paths {hold_margin} {
  repair_timing -setup -hold -hold_margin $hold_margin -few_cells
}
