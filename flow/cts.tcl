# Clock trees, then timing repair against the constraints as read behind a tree

source [file dirname [info script]]/common.tcl
read_db $build_dir/4_place.odb

# The tree is built with the functional mode alone, because with a second mode loaded the tree builder
# drops the pin latencies that make the SRAM clocks early. Scan shift joins for the repairs.
read_constraints [lindex [dict keys $::env(PNR_SDC)] 0]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# early SRAM clocks
# Every SRAM clock pin is clocked ahead of the flops beside it. That covers most of the SRAM input hold,
# about 1 ns at slow, and gives the read paths the same time back. MEN and WEN setup, up to 1 ns on the
# longest path into a bank, bounds it.
set sram_clock_lead 0.8
set sram_clock_pins [get_pins -quiet {*/A_CLK */B_CLK}]
puts "SRAM clock pins: [llength $sram_clock_pins]"

# IHP's Liberty limits every net to a fanout of 8, clock nets included, so the leaf clusters hold 8 sinks,
# within 100 um. The tree aims at the constraints' clock-path transition limit.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_diameter 100

# Clock nets that cross a macro row must go round it, through the 30 um gaps or the columns, because the
# SRAMs block Metal1 to Metal4 and Metal5 runs east to west. The tree builder holds every clock wire to
# 800 um and balances the repeaters that this takes. Repeaters added after the tree was built went onto
# some gated branches and not others, and left the flow-table flops 1 ns apart. The crossings that still
# route far longer than their bounding box are repeated after detailed routing.
set clock_wire_limit 800
build_clock_trees $sram_clock_pins $sram_clock_lead $tree_buffers sg13g2_buf_16 8 $cluster_diameter 0.25 $clock_wire_limit
report_cts

# buffers behind the clock gates
# sg13g2_slgcp_1, the kit's only clock gate with a test enable, is a weak driver, and the tree puts the
# buffer it drives at the middle of the gated flops, up to a few hundred um away. Each such buffer is moved
# beside its gate, so the gate drives one input and the buffer drives the long wires.
set block [ord::get_db_block]
set moved_roots 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $root setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $root setPlacementStatus PLACED
  incr moved_roots
}
puts "clock-gate buffers moved beside their gates: $moved_roots"

# constraints behind the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# tree branches across the macro rows
# The tree builder takes no account of the macro rows. In the derivative it fed some subtrees in spine 3,
# beside the clock pin, from branches in spine 2, and their wires went round the jitter-buffer rows: the
# playout's mapper registers and the holdover's read flops then came 0.7 ns after the other port
# registers, over the skew that sign-off allows at the ports. Each such subtree is driven instead from the
# root through a chain of buffers on its own side, as long as the arrival that the tree builder planned
# for it, which left to itself the wire round the rows does not keep.
if {$design eq "damodar_acr_f64"} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set keepout [expr {20 * $micron}]
  set chain_master [[ord::get_db] findMaster sg13g2_buf_4]

  # macro rows, as bands of y with their x extent
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {[$box yMin] - $keepout}]
    set high [expr {[$box yMax] + $keepout}]
    set merged 0
    for {set index 0} {$index < [llength $bands]} {incr index} {
      lassign [lindex $bands $index] band_low band_high band_left band_right
      if {$low < $band_high && $high > $band_low} {
        lset bands $index [list [expr {min($low, $band_low)}] [expr {max($high, $band_high)}] \
          [expr {min([$box xMin], $band_left)}] [expr {max([$box xMax], $band_right)}]]
        set merged 1
        break
      }
    }
    if {!$merged} {
      lappend bands [list $low $high [$box xMin] [$box xMax]]
    }
  }
  set lowest [lindex [lsort -integer -index 0 $bands] 0]

  proc below_rows {point} {
    return [expr {[lindex $point 1] < [lindex $::lowest 0]}]
  }

  proc across_lowest_row {from to} {
    lassign $::lowest low high left right
    return [expr {[below_rows $to] && [lindex $from 1] > $high
      && max([lindex $from 0], [lindex $to 0]) > $left && min([lindex $from 0], [lindex $to 0]) < $right}]
  }

  proc pin_arrival {name} {
    with_output_to_variable text {
      report_arrival -scene func_slow -digits 4 [get_pins $name]
    }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):} $text -> value]} {
      error "no rising clk_core arrival at $name"
    }
    return $value
  }

  # subtree roots below the lowest row whose driver lies above it, by the net that feeds them
  set root_loads [[[$block findBTerm clk_core] getNet] getITerms]
  if {[llength $root_loads] != 1} {
    error "the core clock's port drives [llength $root_loads] pins, not one root buffer"
  }
  set root_buffer [[lindex $root_loads 0] getInst]
  set root_net [[$root_buffer findITerm X] getNet]
  if {![below_rows [$root_buffer getLocation]]} {
    error "the core clock's root buffer [$root_buffer getName] is not below the macro rows"
  }
  set crossings [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk_core [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set from [[$driver getInst] getLocation]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]
          && [across_lowest_row $from [$load getLocation]]} {
        dict lappend crossings [$net getName] $iterm
      }
    }
  }

  # one chain for each feeding net, from the root net to its loads below the row
  set chained 0
  dict for {name loads} $crossings {
    set chain_name clk_core_root_chain_$chained
    set target [pin_arrival [[lindex $loads 0] getName]]
    set x0 [lindex [$root_buffer getLocation] 0]
    set y0 [lindex [$root_buffer getLocation] 1]
    lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
    set stages {}
    set previous $root_net
    set arrival [pin_arrival [[$root_buffer findITerm X] getName]]
    while {$arrival < $target - 0.05 && [llength $stages] < 40} {
      set index [llength $stages]
      set stage [odb::dbInst_create $block $chain_master clkbuf_${chain_name}_$index]
      set output [odb::dbNet_create $block clknet_${chain_name}_$index]
      $output setSigType CLOCK
      [$stage findITerm A] connect $previous
      [$stage findITerm X] connect $output
      $stage setLocation [expr {$x0 + ($x1 - $x0) * ($index + 1) / 24}] [expr {$y0 + ($y1 - $y0) * ($index + 1) / 24}]
      $stage setPlacementStatus PLACED
      lappend stages $stage
      set previous $output
      estimate_parasitics -placement
      set arrival [pin_arrival [$stage getName]/X]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $previous
    }
    estimate_parasitics -placement
    set reached [pin_arrival [[lindex $loads 0] getName]]
    puts [format "tree branch %s: %d loads below the macro rows, planned %.3f ns, now %.3f ns through %d buffers" \
      $name [llength $loads] $target $reached [llength $stages]]
    incr chained
  }
  puts "tree branches across the lowest macro row driven from the root: $chained"
}

# scan chains by clock leaf
# A shift path between flops on two leaves of the tree sees their skew, and with the chains stitched by
# location about one such path in nine needed hold delay cells, 12,000 um2 of them. Now that the tree
# stands, each chain is stitched again through the same flops, one leaf net after another, so that most
# shift paths stay on one leaf. The next leaf is the nearest of the next eight in the chain's placed order
# whose clock arrives at most 20 ps after the current leaf's at the fast corner, and a leaf passed over
# eight times is taken at once. Both ends of each chain keep their places, and so does the run of
# register-port flops (u_csr, u_csr_reset) at the head of a chain, which in chain 7 takes in everything
# up to its lockup latch.
set leaf_window 8
set leaf_skew 0.02

proc clock_arrival {inst} {
  with_output_to_variable text {
    report_arrival -scene func_fast -digits 4 [get_pins [$inst getName]/CLK]
  }
  if {![regexp {\(clk_\w+ \^\) r ([-0-9.]+):} $text -> value]} {
    error "no rising clock arrival at [$inst getName]/CLK"
  }
  return $value
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc order_by_leaf {members window skew} {
  set first [lindex $members 0]
  set last [lindex $members end]
  set leaves [dict create]
  foreach member [lrange $members 1 end-1] {
    dict lappend leaves [[[$member findITerm CLK] getNet] getName] $member
  }
  set arrival [dict create]
  dict for {leaf flops} $leaves {
    dict set arrival $leaf [clock_arrival [lindex $flops 0]]
  }
  set pending [dict keys $leaves]
  set passed [dict create]
  set ordered [list $first]
  set current $first
  set current_arrival [clock_arrival $first]
  while {[llength $pending] > 0} {
    set candidates [lrange $pending 0 [expr {$window - 1}]]
    set oldest [lindex $candidates 0]
    if {[dict exists $passed $oldest] && [dict get $passed $oldest] >= $window} {
      set pick $oldest
    } else {
      set pick ""
      set pick_distance inf
      set earliest ""
      foreach leaf $candidates {
        if {$earliest eq "" || [dict get $arrival $leaf] < [dict get $arrival $earliest]} {
          set earliest $leaf
        }
        if {[dict get $arrival $leaf] > $current_arrival + $skew} {
          continue
        }
        foreach flop [dict get $leaves $leaf] {
          set reach [distance $current $flop]
          if {$reach < $pick_distance} {
            set pick $leaf
            set pick_distance $reach
          }
        }
      }
      if {$pick eq ""} {
        set pick $earliest
      }
    }
    foreach leaf $candidates {
      if {$leaf ne $pick} {
        dict incr passed $leaf
      }
    }
    set pending [lsearch -all -inline -exact -not $pending $pick]
    set rest [dict get $leaves $pick]
    while {[llength $rest] > 0} {
      set next ""
      set next_distance inf
      foreach flop $rest {
        set reach [distance $current $flop]
        if {$reach < $next_distance} {
          set next $flop
          set next_distance $reach
        }
      }
      lappend ordered $next
      set rest [lsearch -all -inline -exact -not $rest $next]
      set current $next
    }
    set current_arrival [dict get $arrival $pick]
  }
  lappend ordered $last
  return $ordered
}

proc drop_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set chain_file [open $build_dir/scan_chains_placed.txt]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set restitched {}
set changed 0
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    lappend restitched $line
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set port [lindex $words 0]
  set names [lrange $words 1 end]
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name of $port is not in the layout"
    }
    lappend flops $inst
  }
  set start 0
  while {$start < [llength $names] && [regexp {^(u_acr\.)?u_csr(_reset)?\.} [lindex $names $start]]} {
    incr start
  }
  set ordered [concat [lrange $flops 0 [expr {$start - 1}]] \
    [order_by_leaf [lrange $flops $start end] $leaf_window $leaf_skew]]
  foreach previous [lrange $ordered $start end-1] member [lrange $ordered [expr {$start + 1}] end] {
    set scan_input [$member findITerm SCD]
    set wanted [[$previous findITerm Q] getNet]
    set old [$scan_input getNet]
    if {$old eq $wanted} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $wanted
    incr changed

    # A buffer left driving nothing goes.
    drop_unloaded_buffers $old
  }
  set words [list $port]
  foreach inst $ordered {
    lappend words [$inst getName]
  }
  lappend restitched [join $words " "]
}

# chain file in the new order
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file [join $restitched "\n"]
close $chain_file
puts "scan inputs stitched again by clock leaf: $changed"

# timing repair
free_scan_enable
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -hold_margin 0.1
hold_scan_enable
detailed_placement
check_placement

estimate_parasitics -placement
report_stage

# SRAM timing at both corners
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
foreach corner $corner_names {
  report_checks -path_delay min -scenes func_$corner -to $sram_inputs -group_path_count 5 -format end
  report_checks -path_delay max -scenes func_$corner -to $sram_inputs -group_path_count 5 -format end
  report_checks -path_delay max -scenes func_$corner -from $sram_cells -group_path_count 5 -format end
}
report_clock_latency -scenes func_slow

# clock-path slew at slow
set clock_slew_limit 0.35
set slow_clock_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne "" && [get_property $pin slew_max] > $clock_slew_limit} {
      lappend slow_clock_pins [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
puts "clock pins over $clock_slew_limit ns at placement estimate: [llength $slow_clock_pins]"
foreach entry [lrange [lsort -real -decreasing -index 0 $slow_clock_pins] 0 19] {
  puts [format "  %.3f %s" {*}$entry]
}
global_connect
write_stage 5_cts
