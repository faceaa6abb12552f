# Spare cell clusters of the derivative, sourced by the placement stage after the first global placement

# grid
# Points lie on rows spare_reach apart, spaced twice that along a row, and every other row is shifted by
# spare_reach. Any point of open core is then within spare_reach (Manhattan) of a grid point. The grid
# starts on the core's south-west corner and runs one row and one column past the core, so that the
# edges are covered too.
set spare_reach 150.0
set spare_rows_per_cluster 2

# cluster contents
# Each entry is a cell name within the cluster, its master and the tie of each input. The gates are at
# drive 2 where the kit has one (its XOR2 comes at drive 1 alone). Liberty limits every net to a fanout of
# 8, so the 23 tied pins of a cluster share three tie cells.
set spare_flop_master sg13g2_sdfrbpq_1
set spare_cells {
  flop_0   sg13g2_sdfrbpq_1 {D low_0 RESET_B high_0}
  flop_1   sg13g2_sdfrbpq_1 {D low_0 RESET_B high_0}
  nand_0   sg13g2_nand2_2   {A high_0 B high_0}
  nand_1   sg13g2_nand2_2   {A high_0 B high_0}
  nor_0    sg13g2_nor2_2    {A low_0 B low_0}
  nor_1    sg13g2_nor2_2    {A low_0 B low_0}
  inv_0    sg13g2_inv_2     {A low_0}
  inv_1    sg13g2_inv_2     {A low_0}
  mux      sg13g2_mux2_2    {A0 low_1 A1 low_1 S low_1}
  xor      sg13g2_xor2_1    {A low_1 B low_1}
  aoi      sg13g2_a21oi_2   {A1 high_0 A2 high_0 B1 low_1}
  buf      sg13g2_buf_4     {A low_1}
  tie_high_0 sg13g2_tiehi   {}
  tie_low_0  sg13g2_tielo   {}
  tie_low_1  sg13g2_tielo   {}
}
# The flops take the lower row, the gates and ties the upper one.
set spare_row_of_kind {flop 0}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# footprint of one cluster, in sites, row by row
set row_widths {0 0}
foreach {name master ties} $spare_cells {
  set row [expr {[dict exists $spare_row_of_kind [lindex [split $name _] 0]] ? 0 : 1}]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[$db findMaster $master] getWidth]}]
}
set cluster_width [expr {int(ceil(double([tcl::mathfunc::max {*}$row_widths]) / $site_width)) * $site_width}]

# free row space
# Each row keeps a list of free spans in database units. Rows were cut at the macro keep-outs when the
# floorplan was made, and the placement blockages between back-to-back macro rows are taken out here.
proc cut_span {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span start end
    if {$high <= $start || $low >= $end} {
      lappend kept $span
      continue
    }
    if {$start < $low} {
      lappend kept [list $start $low]
    }
    if {$high < $end} {
      lappend kept [list $high $end]
    }
  }
  return $kept
}

set free_rows [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend free_rows $y [list [$box xMin] [$box xMax]]
  dict set row_orient $y [$row getOrient]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y spans} $free_rows {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      dict set free_rows $y [cut_span $spans [$box xMin] [$box xMax]]
    }
  }
}
set row_ys [lsort -integer [dict keys $free_rows]]

# nearest free place for a cluster
# The cluster's centre goes as close as the free spans allow to the grid point, measured Manhattan, on
# spare_rows_per_cluster adjacent rows that are free across the cluster's width.
proc nearest_place {x y} {
  set best {}
  set best_distance inf
  set width [expr {round($::cluster_width * 1.0)}]
  for {set index 0} {$index + $::spare_rows_per_cluster <= [llength $::row_ys]} {incr index} {
    set ys [lrange $::row_ys $index [expr {$index + $::spare_rows_per_cluster - 1}]]
    if {[lindex $ys end] - [lindex $ys 0] != ($::spare_rows_per_cluster - 1) * $::row_height} {
      continue
    }
    set centre_y [expr {[lindex $ys 0] + $::spare_rows_per_cluster * $::row_height / 2}]
    set dy [expr {abs($centre_y - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set common [dict get $::free_rows [lindex $ys 0]]
    foreach other [lrange $ys 1 end] {
      set overlap {}
      foreach span $common {
        foreach free [dict get $::free_rows $other] {
          set low [expr {max([lindex $span 0], [lindex $free 0])}]
          set high [expr {min([lindex $span 1], [lindex $free 1])}]
          if {$high > $low} {
            lappend overlap [list $low $high]
          }
        }
      }
      set common $overlap
    }
    foreach span $common {
      lassign $span low high
      if {$high - $low < $width} {
        continue
      }
      set left [expr {$x - $width / 2}]
      set left [expr {min(max($left, $low), $high - $width)}]
      set left [expr {$low + (($left - $low) / $::site_width) * $::site_width}]
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$distance < $best_distance} {
        set best [list $left [lindex $ys 0]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# grid points
set reach [expr {round($spare_reach * $dbu)}]
set grid_points {}
for {set line 0} {[$core yMin] + ($line - 1) * $reach <= [$core yMax]} {incr line} {
  set y [expr {[$core yMin] + $line * $reach}]
  for {set x [expr {[$core xMin] + ($line % 2) * $reach}]} {$x - $reach <= [$core xMax]} {incr x [expr {2 * $reach}]} {
    lappend grid_points [list [expr {min($x, [$core xMax])}] [expr {min($y, [$core yMax])}]]
  }
}

# placed clusters
# A grid point on a macro, its keep-out or a blockage moves to the nearest free row space. Where that
# lands within three quarters of spare_reach of a cluster already placed, the point is dropped, because
# the cluster there covers it.
set spare_clusters {}
set moved 0
set dropped 0
foreach point $grid_points {
  lassign $point x y
  set place [nearest_place $x $y]
  if {$place eq ""} {
    incr dropped
    continue
  }
  lassign $place left bottom
  set centre_x [expr {$left + $cluster_width / 2}]
  set centre_y [expr {$bottom + $spare_rows_per_cluster * $row_height / 2}]
  set crowded 0
  foreach cluster $spare_clusters {
    lassign $cluster other_x other_y
    if {abs($other_x - $centre_x) + abs($other_y - $centre_y) < 3 * $reach / 4} {
      set crowded 1
      break
    }
  }
  if {$crowded} {
    incr dropped
    continue
  }
  if {abs($centre_x - $x) + abs($centre_y - $y) > $cluster_width + $spare_rows_per_cluster * $row_height} {
    incr moved
  }
  lappend spare_clusters [list $centre_x $centre_y $left $bottom]
  for {set row 0} {$row < $spare_rows_per_cluster} {incr row} {
    set y_row [expr {$bottom + $row * $row_height}]
    dict set free_rows $y_row [cut_span [dict get $free_rows $y_row] $left [expr {$left + $cluster_width}]]
  }
}

# cells
# Gates and tie cells are dont_touch, so that no repair removes, resizes or splits them. The flops stay
# free, because the tree builder refuses to connect a dont_touch flop, and they join the scan chains when
# those are stitched below. Each flop gets a net on Q for the chain to start from.
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable_net ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set scan_enable_net [[$inst findITerm SCE] getNet]
    break
  }
}
if {$clock_net eq "NULL" || $scan_enable_net in {"" NULL}} {
  error "no core clock net or scan enable net for the spare flops"
}

set cluster_index 0
foreach cluster $spare_clusters {
  lassign $cluster centre_x centre_y left bottom
  set prefix spare_$cluster_index
  set tie_nets [dict create]
  foreach {name master ties} $spare_cells {
    if {[string match tie_* $name]} {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      set net [odb::dbNet_create $block ${prefix}_[string range $name 4 end]]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set tie_nets [string range $name 4 end] $net
    }
  }
  set x_in_row {0 0}
  foreach {name master ties} $spare_cells {
    set inst [expr {[string match tie_* $name] ? [$block findInst ${prefix}_$name]
      : [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]}]
    dict for {pin value} $ties {
      [$inst findITerm $pin] connect [dict get $tie_nets $value]
    }
    if {$master eq $spare_flop_master} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $scan_enable_net
      [$inst findITerm Q] connect [odb::dbNet_create $block ${prefix}_${name}_q]
      [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    } else {
      $inst setDoNotTouch 1
    }
    set row [expr {[dict exists $spare_row_of_kind [lindex [split $name _] 0]] ? 0 : 1}]
    set y [expr {$bottom + $row * $row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {$left + [lindex $x_in_row $row]}] $y
    $inst setPlacementStatus FIRM
    lset x_in_row $row [expr {[lindex $x_in_row $row] + [[$inst getMaster] getWidth]}]
  }
  dict for {value net} $tie_nets {
    $net setDoNotTouch 1
  }
  incr cluster_index
}
puts "spare clusters: $cluster_index of [llength $grid_points] grid points ($moved moved off macros or blockages,\
  $dropped dropped), [format %.1f [expr {$cluster_width / double($dbu)}]] um wide"
