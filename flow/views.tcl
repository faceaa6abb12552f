# Hand-off views of one stepping's routed block, one view a session

source [file dirname [info script]]/common.tcl

set layout $::env(VIEWS_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set views_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]

# Supply straps of the TopMetal1 pins, as {x1 y1 x2 y2} in microns
proc supply_straps {} {
  set microns [expr {double([$::block getDbUnitsPerMicron])}]
  set straps {}
  foreach name {VDD VSS} {
    foreach pin [[$::block findBTerm $name] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          error "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
        lappend straps [list [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
          [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
      }
    }
  }
  return [lsort -real -index 0 $straps]
}

# TopMetal1 blockage around the straps
# The abstract writer blocks TopMetal1 over the whole die, straps included, so the chip's grid would
# find its supply pins covered. TopMetal1 is blocked everywhere else instead, with one spacing
# (1.64 um) left round each strap so that a via dropped on a pin never meets the blockage.
proc topmetal1_blockage {width height straps} {
  set space 1.64
  set bottom [expr {[tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]] - $space}]
  set top [expr {[tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]] + $space}]
  set rects [list [list 0 0 $width $bottom] [list 0 $top $width $height]]
  set left 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if {$x1 - $space > $left} {
      lappend rects [list $left $bottom [expr {$x1 - $space}] $top]
    }
    if {$y1 - $space > $bottom} {
      lappend rects [list [expr {$x1 - $space}] $bottom [expr {$x2 + $space}] [expr {$y1 - $space}]]
    }
    if {$y2 + $space < $top} {
      lappend rects [list [expr {$x1 - $space}] [expr {$y2 + $space}] [expr {$x2 + $space}] $top]
    }
    set left [expr {$x2 + $space}]
  }
  if {$left < $width} {
    lappend rects [list $left $bottom $width $top]
  }
  return $rects
}

# Abstract check
# Every port has a pin, signal pins sit on the die edge on Metal1 to Metal5, the supply pins are the
# TopMetal1 straps, Metal1 to Metal5 are blocked over the whole die, and no blockage comes within one
# spacing of a supply pin.
proc check_abstract {file width height straps} {
  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set nm {x {expr {round($x * 1000)}}}
  set width [apply $nm $width]
  set height [apply $nm $height]
  set space [apply $nm 1.64]
  set pins [dict create]
  set blocked [dict create]
  set owner ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^  PIN (\S+)} $line match name]} {
      set owner $name
    } elseif {[regexp {^  OBS} $line]} {
      set owner OBS
    } elseif {[regexp {^  END} $line]} {
      set owner ""
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line match name]} {
      set layer $name
    } elseif {[regexp {^\s+RECT\s+(\S+ \S+ \S+ \S+) ;} $line match rect]} {
      set rect [lmap value $rect {apply $nm $value}]
      if {$owner eq "OBS"} {
        dict lappend blocked $layer $rect
      } elseif {$owner ne ""} {
        dict lappend pins $owner [list $layer {*}$rect]
      }
    }
  }
  close $handle

  set faults {}
  if {[dict size $pins] != [llength [$::block getBTerms]]} {
    lappend faults "[dict size $pins] pins with shapes for [llength [$::block getBTerms]] ports"
  }
  set edges [dict create]
  set supply {}
  dict for {name shapes} $pins {
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$name in {VDD VSS}} {
        if {$layer ne "TopMetal1"} {
          lappend faults "supply pin $name on $layer"
        }
        lappend supply [list $x1 $y1 $x2 $y2]
      } elseif {$layer ni $signal_layers} {
        lappend faults "pin $name on $layer"
      } elseif {$y1 == 0} {
        dict incr edges "south edge on $layer"
      } elseif {$x1 == 0} {
        dict incr edges "west edge on $layer"
      } elseif {$x2 == $width} {
        dict incr edges "east edge on $layer"
      } elseif {$y2 == $height} {
        dict incr edges "north edge on $layer"
      } else {
        lappend faults "pin $name is not on the die edge"
      }
    }
  }
  if {[llength $supply] != [llength $straps]} {
    lappend faults "[llength $supply] supply pin shapes for [llength $straps] straps"
  }

  foreach layer $signal_layers {
    set whole 0
    if {![dict exists $blocked $layer]} {
      lappend faults "$layer is not blocked"
      continue
    }
    foreach rect [dict get $blocked $layer] {
      lassign $rect x1 y1 x2 y2
      if {$x1 == 0 && $y1 == 0 && $x2 == $width && $y2 == $height} {
        set whole 1
      }
    }
    if {!$whole} {
      lappend faults "$layer is not blocked over the die"
    }
  }
  dict for {layer rects} $blocked {
    if {$layer in $signal_layers} {
      continue
    }
    if {$layer ne "TopMetal1"} {
      lappend faults "blockage on $layer"
      continue
    }
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      foreach pin $supply {
        lassign $pin px1 py1 px2 py2
        if {$x1 < $px2 + $space && $x2 > $px1 - $space && $y1 < $py2 + $space && $y2 > $py1 - $space} {
          lappend faults "TopMetal1 blockage $rect within one spacing of the supply pin $pin"
          break
        }
      }
    }
  }

  dict for {key count} $edges {
    puts "abstract: $count pin shapes on the $key"
  }
  puts "abstract: [llength $supply] supply pin shapes, blockages on [dict keys $blocked]"
  foreach fault $faults {
    puts "abstract fault: $fault"
  }
  if {$faults ne ""} {
    error "the abstract $file has [llength $faults] faults"
  }
}

switch $::env(PNR_VIEW) {
  lef {
    set die [$block getDieArea]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set width [expr {[$die xMax] / $microns}]
    set height [expr {[$die yMax] / $microns}]
    set straps [supply_straps]

    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef.raw
    set handle [open $views_dir/$design.lef.raw]
    set text [read $handle]
    close $handle
    set rects [lmap rect [topmetal1_blockage $width $height $straps] {
      format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect
    }]
    set count [regsub {\n    LAYER TopMetal1 ;\n     RECT [^\n]*} $text "\n    LAYER TopMetal1 ;\n[join $rects \n]" text]
    if {$count != 1} {
      error "the abstract has no TopMetal1 blockage in the expected form"
    }
    set handle [open $views_dir/$design.lef.next w]
    puts -nonewline $handle $text
    close $handle
    file delete $views_dir/$design.lef.raw

    check_abstract $views_dir/$design.lef.next $width $height $straps
    file rename -force $views_dir/$design.lef.next $views_dir/$design.lef
  }

  netlist {
    # Fill, decap and antenna diodes leave the logic netlist. Tie cells stay, since they drive nets.
    set counts [dict create]
    foreach inst [$block getInsts] {
      dict incr counts [[$inst getMaster] getName]
    }
    foreach {kind pattern} {fill sg13g2_fill_* decap sg13g2_decap_* antenna sg13g2_antennanp tie sg13g2_tie*} {
      set total 0
      dict for {master count} $counts {
        if {[string match $pattern $master]} {
          incr total $count
        }
      }
      puts "netlist: $total $kind cells"
    }
    puts "netlist: [llength [$block getInsts]] instances"
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $views_dir/$design.v
    write_verilog -include_pwr_gnd $views_dir/$design.pg.v
  }

  spef {
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    write_spef $views_dir/${design}_nom.spef
  }

  lib {
    # The model is timed without the constraints' input drivers, because it would count the clock
    # port's driving cell into every arc and hide hold at the chip.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints func
    read_spef $views_dir/${design}_nom.spef
    set corner [lindex $corner_names 0]
    write_timing_model -scene func_$corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  }

  default {
    error "no view named $::env(PNR_VIEW)"
  }
}
