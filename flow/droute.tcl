# Detailed routing

source [file dirname [info script]]/common.tcl
read_db $build_dir/6_groute.odb
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
detailed_route {*}$route_args -output_drc $build_dir/7_droute_drc.rpt

# timing repair on extracted wires
repair_routed 0.05 $route_args [list -ext_model_file $platform/rcx_patterns.rules] {-slew_margin 10 -cap_margin 15}
report_stage
global_connect
write_stage 7_droute
