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
free_scan_enable
estimate_parasitics -placement

# timing repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -hold_margin 0.1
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
