# Placement, with the scan chains stitched by location after a first global placement

source [file dirname [info script]]/common.tcl
read_db $build_dir/3_grid.odb
read_constraints
free_scan_enable
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# port buffers
buffer_ports -inputs -outputs

# SRAM read flops
# Every SRAM output goes straight into a flop, and a read leaves little more than a nanosecond for the
# wire and that flop's setup. Each such flop is held at its pin, just outside the keep-out, through
# global placement, and is then legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 20
set read_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$pins_north} {
        set y [expr {[$box yMax] + ($halo + 1) * $dbu}]
      } else {
        set y [expr {[$box yMin] - ($halo + 1) * $dbu - [[$flop getMaster] getHeight]}]
      }
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend read_flops $flop
    }
  }
}
puts "SRAM read flops held at their pins: [llength $read_flops]"

# holdover sum register
# The holdover adds each history word to its sum in one cycle, through a 35-bit carry chain. Left to the
# placer, the sum register went beside the ingress, 1,270 um from the history SRAM's read flops, and the
# add missed 8.695 ns by 0.377 ns on its wires. Each sum flop is therefore held two rows beyond the read
# flop of its bit, on the side away from the SRAM, so that the adder lies between them.
set read_words {}
set sums {}
foreach inst [$block getInsts] {
  if {[regexp {u_holdover\.read_word\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set read_words $bit $inst
  } elseif {[regexp {u_holdover\.sum\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set sums $bit $inst
  }
}
if {[dict size $read_words] != 32 || [dict size $sums] != 35} {
  error "holdover: [dict size $read_words] read flops and [dict size $sums] sum flops, not 32 and 35"
}
set history [$block findInst [regsub {read_word.*} [[dict get $read_words 0] getName] {u_history.u_macro}]]
if {$history eq "NULL"} {
  error "holdover: no history SRAM beside [[dict get $read_words 0] getName]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {bit sum} $sums {
  set read [dict get $read_words [expr {min($bit, 31)}]]
  lassign [$read getLocation] x y
  set x [expr {$x + max(0, $bit - 31) * [[$sum getMaster] getWidth]}]
  if {$y < [[$history getBBox] yMin]} {
    set y [expr {$y - 2 * $row_height}]
  } else {
    set y [expr {$y + 2 * $row_height}]
  }
  $sum setLocation $x $y
  $sum setPlacementStatus FIRM
  lappend read_flops $sum
}
puts "holdover sum flops held beside the read flops: [dict size $sums]"

# first global placement
# At a target density of 0.45 the placer spread the flow table evenly over every channel, spine 3
# included, and its decision paths crossed the jitter-buffer rows two or three times. At 0.65 it keeps the
# flow table in spine 2 and the two columns, between its consumers, and global routing still has room.
set place_density 0.65
global_placement -timing_driven -routability_driven -density $place_density
foreach flop $read_flops {
  $flop setPlacementStatus PLACED
}

# spare cells
# The derivative carries clusters of spare cells for fixes in the metal layers. They are placed and fixed
# here, so that their flops join the scan chains below.
if {$design eq "damodar_acr_f64"} {
  source [file dirname [info script]]/spares.tcl
}

# scan chains
# Chains are cut from one serpentine walk over horizontal bands, so each chain stays compact. Chain 7
# starts with the register-port flops and crosses into the core clock through a lockup latch.
set chain_count 8
set band_height 30.24
set csr_clock clk_csr
set lockup_master sg13g2_dllrq_1
set port_buffer_master sg13g2_buf_2

set db [ord::get_db]

proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set csr_names {}
foreach cell [all_registers -clock [get_clocks $csr_clock] -edge_triggered -cells] {
  dict set csr_names [get_full_name $cell] 1
}
proc in_csr_domain {inst} {
  return [dict exists $::csr_names [get_full_name [sta::db_inst_to_sta $inst]]]
}

set csr_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  if {[in_csr_domain $inst]} {
    lappend csr_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set total [expr {[llength $csr_flops] + [llength $core_flops]}]
set chain_length [expr {($total + $chain_count - 1) / $chain_count}]
puts "scan flops: $total ([llength $csr_flops] on $csr_clock), $chain_count chains of up to $chain_length"

# Neither a chain nor the register-port part of chain 7 may end on the first stage of a synchronizer,
# whose D comes from another clock or a tie cell, because the scan path would then time a crossing.
proc first_stage {inst} {
  set own_clock [in_csr_domain $inst]
  set data_pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == D"]
  foreach start [get_fanin -to $data_pin -startpoints_only] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
      continue
    }
    set start_master [get_property $cell ref_name]
    if {[string match sg13g2_tie* $start_master]} {
      return 1
    }
    if {[string match sg13g2_sdfrbp* $start_master]
        && [dict exists $::csr_names [get_full_name $cell]] != $own_clock} {
      return 1
    }
  }
  return 0
}

proc end_off_first_stage {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set member [lindex $members $index]
    if {$member ne "LOCKUP" && ![first_stage $member]} {
      return [concat [lreplace $members $index $index] [list $member]]
    }
  }
  error "no flop to end the chain on"
}

set core_flops [serpentine $core_flops $band_height]
set first_core [expr {$chain_length - [llength $csr_flops]}]
set chains [dict create [expr {$chain_count - 1}] [concat \
  [end_off_first_stage [serpentine $csr_flops $band_height]] LOCKUP [lrange $core_flops 0 [expr {$first_core - 1}]]]]
set rest [lrange $core_flops $first_core end]
set share [expr {double([llength $rest]) / ($chain_count - 1)}]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  dict set chains $chain [lrange $rest [expr {round($chain * $share)}] [expr {round(($chain + 1) * $share) - 1}]]
}

# chain ends off the clock gates
# The flops at either end of a chain are timed against the scan ports, so sign-off holds their clock
# arrival to the mean of the port registers. Flops behind a clock gate come later, and some chains have
# none other, so a gated end swaps places with the nearest free-running core flop of any chain that is
# not at a chain's end.
proc gated {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc fit_end {inst tail} {
  return [expr {![gated $inst] && !($tail && [first_stage $inst])}]
}

set swapped_ends 0
foreach chain [lsort -integer [dict keys $chains]] {
  foreach tail {0 1} {
    set members [dict get $chains $chain]
    set index [expr {$tail ? [llength $members] - 1 : 0}]
    set member [lindex $members $index]
    if {[fit_end $member $tail] || ($chain == $chain_count - 1 && !$tail)} {
      continue
    }
    lassign [$member getLocation] x y
    set best {}
    set best_distance inf
    dict for {other others} $chains {
      set last [expr {[llength $others] - 1}]
      set lockup [lsearch $others LOCKUP]
      for {set position [expr {$lockup + 1}]} {$position < $last} {incr position} {
        if {$position == 0} {
          continue
        }
        set candidate [lindex $others $position]
        if {![fit_end $candidate 1] || [in_csr_domain $candidate]} {
          continue
        }
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best [list $other $position $candidate]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no free-running flop to end chain $chain on"
    }
    lassign $best other position candidate
    dict set chains $other [lreplace [dict get $chains $other] $position $position $member]
    dict set chains $chain [lreplace [dict get $chains $chain] $index $index $candidate]
    incr swapped_ends
  }
}
puts "chain ends moved off clock gates: $swapped_ends"

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Outside test the scan outputs must stay low, as the RTL ties them. Each chain therefore ends in an AND
# gate with test_mode ahead of the port buffer, so scan_out shows the last flop only in scan test and is 0
# in functional mode, whatever that flop holds.
set test_mode_net [[$block findBTerm test_mode] getNet]
foreach load [$test_mode_net getITerms] {
  if {[$load isInputSignal] && [string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
    set test_mode_net [[[$load getInst] findITerm X] getNet]
  }
}
set output_gate_master sg13g2_and2_2

proc connect_port_gate {chain chain_net neighbour} {
  set port_net [[$::block findBTerm [format {scan_out[%d]} $chain]] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer_master] scan_out_${chain}_buffer]
    [$buffer findITerm X] connect $port_net
    place_beside $buffer $neighbour
  }
  set old_net [[$buffer findITerm A] getNet]
  set gate_net [odb::dbNet_create $::block scan_out_${chain}_gated]
  [$buffer findITerm A] connect $gate_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }

  set gate [odb::dbInst_create $::block [$::db findMaster $::output_gate_master] scan_out_${chain}_gate]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $::test_mode_net
  [$gate findITerm X] connect $gate_net
  place_beside $gate $buffer
  return $gate
}

# The chain file has one line per chain in shift order: the scan input port, then the flops. The lockup
# latch adds no shift cycle and is named in a comment. The tree stage stitches the chains again by clock
# leaf and writes the final order to scan_chains.txt.
set chain_file [open $build_dir/scan_chains_placed.txt w]
puts $chain_file "# scan input port, then the flops from scan_in to scan_out"
set chain_lines {}
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
  set members [end_off_first_stage $members]

  set in_port [format {scan_in[%d]} $chain]
  set launch NULL
  set in_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] scan_in_${chain}_buffer]
  [$in_buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set previous [odb::dbNet_create $block scan_in_${chain}_net]
  [$in_buffer findITerm X] connect $previous
  place_beside $in_buffer [lindex $members 0]

  set line [list $in_port]
  foreach member $members {
    if {$member eq "LOCKUP"} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_${chain}_tie]
      set tie_net [odb::dbNet_create $block scan_lockup_${chain}_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      place_beside $latch $launch
      place_beside $tie $launch
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      puts $chain_file "# chain $chain passes from $csr_clock to the core clock through [$latch getName] after [$launch getName]"
      continue
    }
    [$member findITerm SCD] connect $previous
    set previous [[$member findITerm Q] getNet]
    set launch $member
    lappend line [$member getName]
  }
  lappend chain_lines [join $line " "]
  connect_port_gate $chain $previous $launch
}
puts $chain_file [join $chain_lines "\n"]
close $chain_file

# Tie cells at the SRAMs
# Each SRAM holds its BIST inputs, the bit masks and the unused data inputs constant: 207 to 258 pins a
# macro, in a row along its pin edge. repair_tie_fanout gives every such pin a tie cell of its own, 3,407
# in all (24,700 um2). Here the constant pins of one macro that lie within tie_span of the first pin of
# their group share one tie cell of each value, kept beside the middle pin of the group, and the other tie
# cells go. A group holds at most tie_loads pins, Liberty's fanout limit. On the 512x64 SRAM one bit's pins
# repeat every 11.24 um, so a group spans three bits. The shared ties and their nets are held, since the
# later repairs would otherwise give each pin its tie cell back.
set tie_span 35.0
set tie_loads 8
proc share_macro_ties {span most} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set output [lsearch -inline -all -not -exact [lmap iterm [$inst getITerms] {
      expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? "" : $iterm}
    }] ""]
    if {[llength $output] != 1} {
      error "tie cell [$inst getName] has [llength $output] signal pins"
    }
    set net [[lindex $output 0] getNet]
    set loads [lsearch -inline -all -not -exact [lmap iterm [$net getITerms] {
      expr {[$iterm getInst] eq $inst ? "" : $iterm}
    }] ""]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups "[$macro getName] [[$inst getMaster] getName]" [list $x $y $inst $load]
  }

  set before 0
  set after 0
  dict for {key pins} $groups {
    set limit [expr {round($span * $microns)}]
    set runs {}
    set run {}
    foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
      lassign [lindex $run 0] x0 y0
      if {$run ne "" && ([llength $run] >= $most
          || abs([lindex $pin 0] - $x0) + abs([lindex $pin 1] - $y0) > $limit)} {
        lappend runs $run
        set run {}
      }
      lappend run $pin
    }
    lappend runs $run
    foreach run $runs {
      set keep [lindex $run [expr {[llength $run] / 2}] 2]
      set shared [[lindex [lsearch -inline -all -not -exact [lmap iterm [$keep getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? "" : $iterm}
      }] ""] 0] getNet]
      foreach pin $run {
        lassign $pin x y tie load
        incr before
        if {$tie eq $keep} {
          continue
        }
        set old_net [$load getNet]
        $load disconnect
        $load connect $shared
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
      $keep setDoNotTouch 1
      $shared setDoNotTouch 1
      incr after
    }
  }
  puts "macro tie cells: $before for as many pins became $after"
}

# legal placement and timing repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2.0
share_macro_ties $tie_span $tie_loads
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

global_connect

# stage checks
hold_scan_enable
# The placed block must have every endpoint constrained, every supply pin on its net, and every macro
# placed inside the core on the manufacturing grid without overlap.
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints -verbose
}
if {$unconstrained ne ""} {
  puts $unconstrained
  error "unconstrained endpoints"
}
set unpowered 0
set macro_boxes {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro [$inst getName] is not placed on the grid inside the core"
    }
    foreach other $macro_boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "macro [$inst getName] overlaps another"
      }
    }
    lappend macro_boxes $box
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins are on no net"
}

estimate_parasitics -placement
report_stage
write_stage 4_place
