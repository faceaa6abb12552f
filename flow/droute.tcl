# Detailed routing

source [file dirname [info script]]/common.tcl
read_db $build_dir/6_groute.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
detailed_route {*}$route_args -output_drc $build_dir/7_droute_drc.rpt

# long clock wires
# Clock nets that cross a macro row go round it through a column, up to 3.5 times their bounding box, so
# some tree inputs see edges near the constraints' limit whatever drives them. Sign-off reads wire
# capacitance 12% higher at slow than this extraction, so each tree input over 0.3 ns here gets a buf_16
# halfway along its routed wire.
proc wire_midpoint {net from to} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set start ""
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 0 || $opcode == 1} {
      set start ""
    } elseif {$opcode == 4 || $opcode == 5} {
      set point [$decoder getPoint]
      if {$start ne "" && $start ne $point} {
        lappend segments [list {*}$start {*}$point]
      }
      set start $point
    }
  }
  set nodes {}
  foreach segment $segments {
    lappend nodes [lrange $segment 0 1] [lrange $segment 2 3]
  }
  set nodes [lsort -unique $nodes]
  set edges [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set inner {}
    foreach node $nodes {
      lassign $node x y
      if {($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2))
          || ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
        lappend inner [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
      }
    }
    set previous ""
    foreach entry [lsort -integer -index 0 $inner] {
      set node [lindex $entry 1]
      if {$previous ne ""} {
        set length [expr {abs([lindex $node 0] - [lindex $previous 0]) + abs([lindex $node 1] - [lindex $previous 1])}]
        dict lappend edges $previous [list $node $length]
        dict lappend edges $node [list $previous $length]
      }
      set previous $node
    }
  }
  set ends {}
  foreach iterm [list $from $to] {
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance inf
    foreach node $nodes {
      set distance [expr {abs([lindex $node 0] - $px) + abs([lindex $node 1] - $py)}]
      if {$distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends source target
  set distance [dict create $source 0]
  set parent [dict create]
  set open [list $source]
  while {[llength $open] > 0} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}}} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    if {$node eq $target} {
      break
    }
    foreach edge [expr {[dict exists $edges $node] ? [dict get $edges $node] : {}}] {
      lassign $edge next length
      set reach [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $reach < [dict get $distance $next]} {
        dict set distance $next $reach
        dict set parent $next $node
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $target]} {
    return ""
  }
  # The repeater must stand in rows, so the point is the one nearest halfway that lies clear of every
  # macro and its keep-out, sampled every 5 um along the path.
  set path [list $target]
  while {[dict exists $parent [lindex $path end]]} {
    lappend path [dict get $parent [lindex $path end]]
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set keepout [expr {20 * $micron}]
  set macros {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      set box [$instance getBBox]
      lappend macros [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
  }
  set total [dict get $distance $target]
  set half [expr {$total / 2.0}]
  set step [expr {5 * $micron}]
  set best ""
  set best_miss inf
  foreach node [lrange $path 0 end-1] previous [lrange $path 1 end] {
    lassign $previous x1 y1
    lassign $node x2 y2
    set start [dict get $distance $previous]
    set length [expr {[dict get $distance $node] - $start}]
    for {set along 0} {$along <= $length} {incr along $step} {
      set share [expr {$length > 0 ? double($along) / $length : 0.0}]
      set x [expr {round($x1 + $share * ($x2 - $x1))}]
      set y [expr {round($y1 + $share * ($y2 - $y1))}]
      set clear 1
      foreach box $macros {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set clear 0
          break
        }
      }
      set miss [expr {abs($start + $along - $half)}]
      if {$clear && $miss < $best_miss} {
        set best [list $x $y $total]
        set best_miss $miss
      }
    }
  }
  if {$best eq ""} {
    return [list {*}$source $total]
  }
  return $best
}

# Where the input's net is driven by a tree buffer below the largest size, the edge is slow for want of
# drive rather than for the wire, and a buf_16 on each of its loads would only load it further: that
# driver is given the next size instead. A repeater that legalization has moved off its midpoint can leave
# a long wire ahead of it, so the search runs again on the new routes, up to five times, and a sixth
# search that still finds such an input stops the step. While the changed nets are routed, every other
# clock net keeps its wires. The search runs before the timing repair and again after it, because the
# repair's routing takes wires off the nets around the ones that it changes, clock nets among them, and
# routes them anew.
set clock_input_slew 0.3
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc repeat_long_clock_inputs {step} {
  global clock_input_slew tree_buffers block micron route_args build_dir platform
  for {set pass 1} {$pass <= 6} {incr pass} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set slow_clock_inputs {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne "" && [get_property $pin slew_max] > $clock_input_slew} {
          lappend slow_clock_inputs $iterm
        }
      }
    }

    puts "clock inputs over $clock_input_slew ns $step, pass $pass: [llength $slow_clock_inputs]"
    if {[llength $slow_clock_inputs] == 0} {
      return
    }
    if {$pass == 6} {
      error "clock inputs over $clock_input_slew ns $step after five passes of repeaters and sizes"
    }

    # Every midpoint is found before any repeater goes in, since a new repeater takes its net's wires off.
    set repeats {}
    set resized {}
    foreach iterm $slow_clock_inputs {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      set size [expr {$driver eq "NULL" ? -1 : [lsearch $tree_buffers [[[$driver getInst] getMaster] getName]]}]
      if {$size >= 0 && $size < [llength $tree_buffers] - 1} {
        if {[lsearch -exact $resized [$driver getInst]] < 0} {
          lappend resized [$driver getInst]
        }
        continue
      }
      set midpoint [wire_midpoint $net $driver $iterm]
      if {$midpoint eq ""} {
        error "clock net [$net getName]: no routed path from [[$driver getInst] getName] to [$iterm getName]"
      }
      lappend repeats [list $iterm {*}$midpoint]
    }

    set repeater_nets {}
    set repeaters {}
    global_route -start_incremental
    foreach instance $resized {
      set master [[$instance getMaster] getName]
      set bigger [lindex $tree_buffers [lsearch $tree_buffers $master]+1]
      replace_cell [get_cells [$instance getName]] $bigger
      foreach iterm [$instance getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend repeater_nets [$iterm getNet]
        }
      }
      lappend repeaters [$instance getName]
      puts "clock buffer [$instance getName]: $master -> $bigger"
    }
    foreach repeat $repeats {
      lassign $repeat iterm x y length
      set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
      set repeater [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [get_pins [$iterm getName]]] \
        -location $location -buffer_name clock_repeater -net_name clock_repeater]
      set repeater [$block findInst [get_full_name $repeater]]
      [[$repeater findITerm X] getNet] setSigType CLOCK
      lappend repeater_nets [[$repeater findITerm A] getNet] [[$repeater findITerm X] getNet]
      lappend repeaters [$repeater getName]
      puts [format "clock repeater %s at (%.1f, %.1f) um for %s, %.0f um of wire" [$repeater getName] {*}$location \
        [$iterm getName] [expr {$length / double($micron)}]]
    }

    # Only the new repeaters and the resized buffers are legalized, and only their nets are routed again.
    set locked {}
    foreach instance [$block getInsts] {
      if {[$instance getPlacementStatus] eq "PLACED" && [lsearch -exact $repeaters [$instance getName]] < 0} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
      }
    }
    detailed_placement
    foreach instance $locked {
      $instance setPlacementStatus PLACED
    }
    set repeater_nets [lsort -unique $repeater_nets]
    hold_clock_wires
    free_clock_wires $repeater_nets
    foreach net $repeater_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $build_dir/7_droute_drc.rpt
    free_all_clock_wires
  }
}
repeat_long_clock_inputs "before the timing repair"

# timing repair on extracted wires
# Sign-off reads wire capacitance 12% higher at slow than this extraction. The derivative's repair therefore
# times the wires of paths near the target with that much more capacitance, and keeps 1.2% of the period
# (0.11 ns) in hand.
set fill_share [dict get {damodar_acr "" damodar_acr_f64 0.012} $design]
free_scan_enable
repair_routed 0.05 $route_args [list -ext_model_file $platform/rcx_patterns.rules] {-slew_margin 10 -cap_margin 15} $fill_share
hold_scan_enable
report_stage

# repair on sign-off's parasitics
# The repair above times the nominal extraction, and on the derivative's first routed layout sign-off's
# scaled capacitance read 0.59 ns worse at slow, which four closure rounds then had to mend. The derivative
# is therefore timed again on copies of its extraction scaled per corner, and its failing paths are
# repaired a few cells at a time. Only the changed cells are legalized and only their nets rerouted.
if {$design eq "damodar_acr_f64"} {
  write_spef $build_dir/7_droute_nominal.spef
  read_corner_parasitics $build_dir/7_droute_nominal.spef $build_dir/7_droute_parasitics
  puts "scaled parasitics, before"
  report_scenes

  set before [dict create]
  foreach instance [$block getInsts] {
    dict set before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental
  free_scan_enable
  repair_setup_in_steps 0.05 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
  hold_scan_enable

  set changed {}
  set is_changed [dict create]
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$instance getMaster] getName] {*}[$instance getLocation]]} {
      lappend changed $instance
      dict set is_changed $name 1
    }
  }
  set locked {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && ![dict exists $is_changed [$instance getName]]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  set rerouted 0
  foreach instance $changed {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "cells changed on scaled parasitics: [llength $changed], nets rerouted: $rerouted"
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $build_dir/7_droute_drc.rpt

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/7_droute_nominal.spef
  read_corner_parasitics $build_dir/7_droute_nominal.spef $build_dir/7_droute_parasitics
  puts "scaled parasitics, after"
  report_scenes
  file delete $build_dir/7_droute_nominal.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  report_stage
}
repeat_long_clock_inputs "after the timing repair"
global_connect
write_stage 7_droute
