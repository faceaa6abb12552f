# One timing ECO round on a routed database: repair, legalize the changed cells, reroute, fill and write

source [file join [file dirname [info script]] .. flow common.tcl]
set round $::env(ECO_ROUND)
set round_dir $::env(ECO_ROUND_DIR)
file mkdir $round_dir

read_db $::env(ECO_INPUT_DB)
set ::clock_tree_built 1
read_constraints
read_corner_parasitics $::env(ECO_INPUT_SPEF) $round_dir/parasitics_in
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
set block [ord::get_db_block]

# Setup is aimed past zero because the layout's own extraction, scaled per corner, has read the worst setup
# slack at slow up to 0.065 ns away from sign-off's, on either side. Hold keeps the margin of the flow's
# routed repair.
set setup_margin 0.05
set hold_margin 0.05

# Share of the failing setup endpoints, worst first, that a round takes on. A round that changes too many
# instances is split by giving it a smaller share here and adding a round behind it.
set setup_share [dict create]
set share [expr {[dict exists $setup_share $round] ? [dict get $setup_share $round] : 100}]

puts "ECO ROUND $round before"
report_scenes

# fill and taps are redrawn, so they are neither kept nor counted
proc physical_only {instance} {
  set master [$instance getMaster]
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}}]
}

proc placement_of {instance} {
  return [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
}

set before [dict create]
foreach instance [$block getInsts] {
  if {![physical_only $instance]} {
    dict set before [$instance getName] [placement_of $instance]
  }
}

remove_fillers

# Clock nets keep their wires through the round's routing, but for the nets that the round changes itself
# (flow/common.tcl, clock-tree wires).
hold_clock_wires
set freed_clock_nets {}
proc free_clock_net {net} {
  if {[$net getSigType] eq "CLOCK" && [$net getWireType] eq "FIXED"} {
    free_clock_wires [list $net]
    lappend ::freed_clock_nets [$net getName]
  }
}

# The same layer adjustments as the flow's global routing, so the incremental routes see the same room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# slew and load
free_scan_enable
repair_design -slew_margin 10 -cap_margin 15

# clock-path slew
# A tree buffer whose net has a pin over the constraints' slew limit is given the next larger size. The
# tree keeps its cells, nets and sinks. A gate or a buffer that is already the largest is left and reported,
# and the check of the clock edges at the end of the round then stops the round.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
with_output_to_variable slew_report {
  report_check_types -scenes func_slow -max_slew -violators
}
set slow_clock_nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $slew_report] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" && [lsearch $slow_clock_nets [$net getName]] < 0} {
    lappend slow_clock_nets [$net getName]
  }
}
foreach name $slow_clock_nets {
  set driver [[$block findNet $name] getFirstOutput]
  set master [[$driver getMTerm] getMaster]
  set size [lsearch $tree_buffers [$master getName]]
  if {$size < 0 || $size == [llength $tree_buffers] - 1} {
    puts "clock net $name: pin over the slew limit, driver [[$driver getInst] getName] ([$master getName]) left as it is"
    continue
  }
  puts "clock net $name: [[$driver getInst] getName] [$master getName] -> [lindex $tree_buffers $size+1]"
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      free_clock_net [$iterm getNet]
    }
  }
  replace_cell [get_cells [[$driver getInst] getName]] [lindex $tree_buffers $size+1]
}

# setup, then hold
# Sizing, buffering, swaps of like pins, cloned gates and moves, which the frozen check allows and the
# equivalence checker proves: no rebuilt logic, no removed buffers and no change to the clock tree.
# Setup is repaired a few cells at a time. One round on a near miss otherwise changed 2,882 cells, and
# its rerouted nets took the worst slack from -0.090 to -0.956 ns.
set repair_limits {-skip_buffer_removal}
repair_setup_in_steps $setup_margin $share {*}$repair_limits
repair_timing -hold -hold_margin $hold_margin {*}$repair_limits
hold_scan_enable

# changed cells
set changed {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[physical_only $instance]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [placement_of $instance]} {
    lappend changed $name
  }
}
puts "cells added, resized or moved by the repairs: [llength $changed]"

# Legalize the changed cells alone. Every other placed cell is locked, so that it keeps its place.
array set is_changed {}
foreach name $changed {
  set is_changed($name) 1
}
set locked {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED" && ![info exists is_changed([$instance getName])]} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement

# nets to reroute
# Every net on a changed cell loses its wires, also where detailed placement has moved the cell since.
set changed {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![physical_only $instance] && (![dict exists $before $name] || [dict get $before $name] ne [placement_of $instance])} {
    lappend changed $name
  }
}
set rerouted 0
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    free_clock_net $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "cells changed after legalization: [llength $changed], nets whose wires were taken off: $rerouted"

global_route -end_incremental -congestion_report_file $round_dir/congestion.rpt
detailed_route {*}$route_args -output_drc $round_dir/droute_drc.rpt

# antennas
# The repair works to the rules that the check reports broken, and the sign-off command, which reads the
# wires back from the DEF, counts more Metal2 on a net that ends in an SRAM pin's patch: 201.9 against the
# router's 198.9 of the cumulative limit of 200 on one address net of the derivative. So every gate pin
# within 10% of a cumulative limit first gets a diode beside it, and its net is routed again.
check_antennas -verbose -report_file $round_dir/antenna_ratios.rpt
set near {}
set file [open $round_dir/antenna_ratios.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    continue
  }
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    continue
  }
  if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    continue
  }
  if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit] && $limit > 0
      && $ratio > 0.9 * $limit && ![dict exists $near $pin_name]} {
    dict set near $pin_name $net_name
  }
}
close $file
file delete $round_dir/antenna_ratios.rpt
set file [open $round_dir/antenna_near_limit.txt w]
dict for {pin_name net_name} $near {
  puts $file "$net_name $pin_name"
}
close $file

global_route -start_incremental
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
dict for {pin_name net_name} $near {
  set iterm [$block findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "antenna ratios: no pin $pin_name on net $net_name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set diode [odb::dbInst_create $block $diode_master near_limit_diode_${round}_[llength $diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes $diode
}
set locked {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $instance] < 0} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
foreach diode $diodes {
  free_clock_net [[$diode findITerm A] getNet]
  set wire [[[$diode findITerm A] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
puts "antenna diodes beside pins within 10% of a cumulative limit: [llength $diodes]"
if {[llength $diodes] > 0} {
  detailed_route {*}$route_args -output_drc $round_dir/droute_drc.rpt
}

# Rerouted long nets can break the antenna rules again, so the check and repair run up to three times.
for {set pass 1} {$pass <= 3} {incr pass} {
  set faults [check_antennas -report_file $round_dir/antenna.rpt]
  puts "antenna check $pass: $faults nets"
  if {$faults == 0} {
    break
  }
  set old_diodes [antenna_diode_names]
  repair_antennas sg13g2_antennanp -ratio_margin 10
  foreach net [new_diode_nets $old_diodes] {
    free_clock_net $net
  }
  global_connect
  detailed_route {*}$route_args -output_drc $round_dir/droute_drc.rpt
}
free_all_clock_wires
set freed_clock_nets [lsort -unique $freed_clock_nets]
puts "clock nets routed again by the round: [llength $freed_clock_nets] [lrange $freed_clock_nets 0 9]"

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# database, netlists and constraints
write_db $round_dir/$design.odb
write_def $round_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $round_dir/$design.v
write_verilog $round_dir/${design}_physical.v
write_constraints $round_dir

# parasitics, as the flow's finish step extracts them, and timing per corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $round_dir/$design.spef
read_corner_parasitics $round_dir/$design.spef $round_dir/parasitics
puts "ECO ROUND $round after"
report_scenes
foreach scene {func_slow func_fast} {
  report_checks -path_delay min_max -scenes $scene -group_path_count 5 -format end
}

# clock edges
# A round that leaves a clock-tree pin over its limit in any of its scenes stops, and its database, netlists and
# parasitics are deleted, so that no later step can take them up.
if {[catch {check_clock_edges "round $round"} message]} {
  file delete -force $round_dir/$design.odb $round_dir/$design.def $round_dir/$design.v \
    $round_dir/${design}_physical.v $round_dir/$design.spef
  error $message
}
puts "ECO ROUND $round END"
