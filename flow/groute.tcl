# Global routing and timing repair on the routes

source [file dirname [info script]]/common.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# routing layers
# Metal2 takes the SRAM pins and the cell pin escapes, so it gets the largest cut in capacity.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $build_dir/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage

# slew, load and timing repair on the global routes
# Nets that cross a macro row route round it and come out about twice their bounding box, which the
# placement estimate does not see, so slew and load are repaired again here on the routes.
global_route -start_incremental
free_scan_enable
repair_design -slew_margin 10 -cap_margin 15

# Setup repair here changes only the cells of failing paths. Sized as a whole, the block took 4,700 resized
# cells and 1,000 buffers, 10,000 um2, for two endpoints 0.08 ns short on global routes, which read slower
# than the extracted wires. The closure rounds after detailed routing repair whatever is left.
repair_failing_paths 0.1
hold_scan_enable
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_groute_congestion.rpt

estimate_parasitics -global_routing
report_stage
global_connect
write_stage 6_groute
