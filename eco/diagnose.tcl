# Worst endpoint groups of a routed database at 115 MHz, with their causes

source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints
read_corner_parasitics $::env(ECO_SPEF) $::env(ECO_PARASITICS)

set group_count 20
set endpoint_count 5000

# Registers of the loop filter's 16x16 multiply: the partial products at edge 5 and the final add at edge 6.
set multiply_registers {u_loopfilter.stage5_* u_loopfilter.stage6_*}

# cause thresholds
# A hop is the wire from a driver to the next pin of the path. A hop over 400 um, or a path that runs
# over 1,500 um in all, costs more than its logic at slow, so such a path is put down to its wires.
set long_hop 400.0
set long_path 1500.0
set macro_share 0.5

# bus bits, generate indexes and the cell tags of synthesis are taken off, so that a register, a bus or
# one stage of every flow counts once
proc group_name {pin} {
  set name [get_full_name $pin]
  set instance [get_cells -quiet -of_objects $pin]
  if {$instance ne "" && ![get_property $instance is_macro]} {
    regsub {/[^/]+$} $name {} name
  }
  regsub -all {\$_[A-Za-z0-9_]+} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc distance {from to} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [location $from] x1 y1
  lassign [location $to] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($micron)}]
}

# Clock arrival at the register or SRAM port that launches a path, late for setup and early for hold.
# An SRAM output belongs to the clock of its own port (A_DOUT to A_CLK).
proc launch_arrival {pin side} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  if {[get_property $cell is_macro] && [regexp {^([A-Z])_} [get_property $pin name] -> port]} {
    set clock_pins [get_pins -quiet [get_full_name $cell]/${port}_CLK]
  }
  if {$clock_pins eq ""} {
    return ""
  }
  return [get_property [lindex $clock_pins 0] arrival_${side}_rise]
}

# Capture less launch clock arrival, both late for setup and both early for hold, so the derates cancel.
# Setup gains what hold loses.
proc path_skew {path side} {
  set launch [launch_arrival [get_property $path startpoint] $side]
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$launch eq "" || $capture_pin eq "" || $capture_pin eq "NULL"} {
    return ""
  }
  return [format %.3f [expr {[get_property $capture_pin arrival_${side}_rise] - $launch}]]
}

# Levels, wire length, macro delay and clock skew of one path. Times in ns, lengths in um.
proc path_figures {path} {
  set points [get_property $path points]
  set start [lindex $points 0]
  set start_pin [get_property $start pin]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property $start arrival]}]
  set launch [launch_arrival $start_pin max]

  # An SRAM read starts at the arrival of its clock, so the clock-to-output is the first point's
  # arrival less the launch clock's.
  set macro 0.0
  set start_cell [get_cells -quiet -of_objects $start_pin]
  if {$start_cell ne "" && [get_property $start_cell is_macro] && $launch ne ""} {
    set macro [expr {[get_property $start arrival] - $launch}]
    set data [expr {$data + $macro}]
  }

  set levels 0
  set length 0.0
  set longest 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && $previous ne "" && ![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        incr levels
      }
    }
    if {$previous ne "" && [get_property $previous direction] ne "input"} {
      set hop [distance $previous $pin]
      set length [expr {$length + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set previous $pin
  }
  return [dict create data $data levels $levels length $length longest $longest macro $macro \
    skew [path_skew $path max]]
}

proc cause {path figures} {
  set names [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  foreach pattern $::multiply_registers {
    if {[lsearch -glob $names $pattern*] >= 0} {
      return multiply
    }
  }
  if {[dict get $figures macro] > $::macro_share * [dict get $figures data]} {
    return "SRAM clock-to-output"
  }
  if {[dict get $figures longest] > $::long_hop || [dict get $figures length] > $::long_path} {
    return "wire length"
  }
  return "logic depth"
}

# Groups in order of their worst endpoint, with the worst path of each
proc endpoint_groups {scene side} {
  set groups [dict create]
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count $::endpoint_count \
      -endpoint_path_count 1 -sort_by_slack] {
    set name [group_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $groups $name]} {
      dict set groups $name [dict create path $path slack $slack endpoints 0 failing 0]
    }
    dict set groups $name endpoints [expr {[dict get $groups $name endpoints] + 1}]
    if {$slack < 0} {
      dict set groups $name failing [expr {[dict get $groups $name failing] + 1}]
    }
  }
  return $groups
}

set period [get_property [get_clocks clk_core] period]
puts "ECO DIAGNOSIS of $::env(ECO_DB) at a core period of [format %.3f $period] ns"
report_scenes

# setup at slow
puts ""
puts "Setup, functional mode at slow: the $group_count worst endpoint groups"
puts [format "%-58s %8s %6s %6s %7s %6s %7s %7s %6s %6s  %s" group worst_ns ends fail data_ns levels path_um hop_um \
  sram_ns skew cause]
set rank 0
dict for {name entry} [endpoint_groups func_slow max] {
  if {[incr rank] > $group_count} {
    break
  }
  set path [dict get $entry path]
  set figures [path_figures $path]
  puts [format "%-58s %8.3f %6d %6d %7.3f %6d %7.0f %7.0f %6.3f %6s  %s" $name [dict get $entry slack] \
    [dict get $entry endpoints] [dict get $entry failing] [dict get $figures data] [dict get $figures levels] \
    [dict get $figures length] [dict get $figures longest] [dict get $figures macro] [dict get $figures skew] \
    [cause $path $figures]]
  puts "    from [get_full_name [get_property $path startpoint]]"
}

# hold at fast, both modes
foreach scene {func_fast shift_fast} {
  puts ""
  puts "Hold, $scene: the $group_count worst endpoint groups"
  puts [format "%-58s %8s %6s %6s %6s  %s" group worst_ns ends fail skew from]
  set rank 0
  dict for {name entry} [endpoint_groups $scene min] {
    if {[incr rank] > $group_count} {
      break
    }
    set path [dict get $entry path]
    set skew [path_skew $path min]
    puts [format "%-58s %8.3f %6d %6d %6s  %s" $name [dict get $entry slack] [dict get $entry endpoints] \
      [dict get $entry failing] $skew [get_full_name [get_property $path startpoint]]]
  }
}

# slew, capacitance and fanout
# The constraints' clock-path transition limit shows here as a slew limit on the pins of the tree.
foreach scene {func_slow func_fast} {
  puts ""
  puts "Limits, $scene"
  report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
}
puts ""
puts "Clock-path slew at slow: the worst pins of the tree"
set clock_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      lappend clock_pins [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_pins] 0 9] {
  puts [format "  %.3f %s" {*}$entry]
}
puts "ECO DIAGNOSIS END"
