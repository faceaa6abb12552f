# Outline, macro rows, keep-outs and pins

source [file dirname [info script]]/common.tcl
read_verilog $::env(PNR_NETLIST)
link_design $design
read_constraints
set_dont_use $dont_use_cells

# outline
# The die is 1.6 times as wide as it is high. The core is a whole number of rows and sites, and its corner
# sits on the Metal2 and Metal3 track grid. The derivative's core height comes from its measured cell area
# at 53% utilization, and all of its extra height goes to spine 2.
set core_height_target [dict get {damodar_acr 1958 damodar_acr_f64 2049} $design]
set core_margin 30.24
set aspect 1.6
set site_width 0.48
set row_height 3.78
set core_rows [expr {int(round($core_height_target / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_sites [expr {int(round(($aspect * $die_height - 2 * $core_margin) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro rows
# Each macro is found by its master and an instance name pattern (brackets and separators are
# matched by ?). Rows run west to east and are listed north to south. R0 puts the pins on the south
# edge, MX on the north edge.
set macros {
  LF0 {RM_IHPSG13_2P_256x32_* *row_gen?0?*u_macro}
  LF1 {RM_IHPSG13_2P_256x32_* *row_gen?1?*u_macro}
  LF2 {RM_IHPSG13_2P_256x32_* *row_gen?2?*u_macro}
  LF3 {RM_IHPSG13_2P_256x32_* *row_gen?3?*u_macro}
  AT0 {RM_IHPSG13_2P_512x32_* *ring_quad*u_macro}
  AT1 {RM_IHPSG13_2P_512x32_* *ring_pair*u_macro}
  JB0 {RM_IHPSG13_1P_512x64_* *bank_gen?0?*u_macro}
  JB1 {RM_IHPSG13_1P_512x64_* *bank_gen?1?*u_macro}
  JB2 {RM_IHPSG13_1P_512x64_* *bank_gen?2?*u_macro}
  JB3 {RM_IHPSG13_1P_512x64_* *bank_gen?3?*u_macro}
  JB4 {RM_IHPSG13_1P_512x64_* *bank_gen?4?*u_macro}
  JB5 {RM_IHPSG13_1P_512x64_* *bank_gen?5?*u_macro}
  JB6 {RM_IHPSG13_1P_512x64_* *bank_gen?6?*u_macro}
  JB7 {RM_IHPSG13_1P_512x64_* *bank_gen?7?*u_macro}
  HO  {RM_IHPSG13_1P_512x64_* *u_history*u_macro}
}
set macro_rows {
  {R0 {LF0 LF1 LF2}}
  {MX {LF3 AT0 AT1}}
  {R0 {JB0 JB1 JB2}}
  {MX {JB3 JB4 JB5}}
  {R0 {JB6 JB7 HO}}
}

# Spine 1 lies between rows 1 and 2 and spine 2 between rows 3 and 4. Spine 3 takes what is left
# under row 5. Rows 2 and 3, and rows 4 and 5, stand back to back across a blocked gap.
set spine_height [dict get {damodar_acr {355 385} damodar_acr_f64 {355 478}} $design]
set back_gap 12
set macro_gap 30
set west_column 256
set halo 20

proc find_macro {label} {
  lassign [dict get $::macros $label] master_pattern name_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [string match $name_pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $label ($name_pattern) matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set row_widths {}
foreach row $macro_rows {
  set width [expr {$macro_gap * ([llength [lindex $row 1]] - 1)}]
  foreach label [lindex $row 1] {
    set width [expr {$width + [[[find_macro $label] getMaster] getWidth] / 1000.0}]
  }
  lappend row_widths $width
}
set row_x0 [snap [expr {$core_x0 + $west_column}] 0.48]

set placed 0
set pin_edge $core_y1
set blocked_bands {}
foreach row $macro_rows index {0 1 2 3 4} {
  set orient [lindex $row 0]
  set heights {}
  foreach label [lindex $row 1] {
    lappend heights [expr {[[[find_macro $label] getMaster] getHeight] / 1000.0}]
  }
  set tallest [tcl::mathfunc::max {*}$heights]

  # R0 rows hang from their top edge, MX rows from their pin edge on top; both are aligned on top.
  set top [snap $pin_edge 0.42]
  set x $row_x0
  foreach label [lindex $row 1] height $heights {
    set inst [find_macro $label]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list $x [expr {$top - $height}]]
    set x [expr {[snap [expr {$x + [[$inst getMaster] getWidth] / 1000.0 + $macro_gap}] 0.48]}]
    incr placed
  }
  set bottom [expr {$top - $tallest}]

  switch $index {
    0 { set pin_edge [expr {$bottom - [lindex $spine_height 0]}] }
    1 - 3 {
      set pin_edge [expr {$bottom - $back_gap}]
      lappend blocked_bands [list [expr {$top - [tcl::mathfunc::min {*}$heights]}] $pin_edge]
    }
    2 { set pin_edge [expr {$bottom - [lindex $spine_height 1]}] }
    4 { set spine3_height [expr {$bottom - $core_y0}] }
  }
}
puts "placed $placed macros from x $row_x0, spine 3 is [format %.1f $spine3_height] um high"
if {$placed != 15} {
  error "expected 15 macros, placed $placed"
}

# keep-outs
# The band between back-to-back rows, including the pocket under the short LF3 macro, takes no cells.
foreach band $blocked_bands {
  lassign $band band_top band_bottom
  create_blockage -region [list $row_x0 $band_bottom [expr {$row_x0 + [tcl::mathfunc::max {*}$row_widths]}] $band_top]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# The pins stay where release 1.0 placed them, since the chip is wired to them. That placement put the
# classifier pins west and the mapper pins east on Metal3, clk_core at the middle of the south edge and
# the other south pins on Metal4, ordered by release 1.0's netlist. The map is generated from release
# 1.0's floorplan (make pin-map).
if {$design eq "damodar_acr"} {
  source [file dirname [info script]]/pins.tcl
} else {
  # The derivative keeps each pin's side, layer and order from the same map, with its place along the
  # edge scaled to the larger die and put back on the track grid.
  set release_width 3229.44
  set release_height 2018.52
  set die_width [expr {$core_x1 + $core_margin}]
  set die_height [expr {$core_y1 + $core_margin}]
  set handle [open [file dirname [info script]]/pins.tcl]
  set moved 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+ \S+)\}$} \
          $line -> name layer x y size]} {
      continue
    }
    if {$y < 1} {
      set x [expr {round($x * $die_width / $release_width / 0.48) * 0.48}]
    } elseif {$x < 1} {
      set y [expr {round($y * $die_height / $release_height / 0.42) * 0.42}]
    } elseif {$x > $release_width - 1} {
      set x [expr {$die_width - ($release_width - $x)}]
      set y [expr {round($y * $die_height / $release_height / 0.42) * 0.42}]
    } else {
      error "pin $name lies on no edge that the derivative keeps"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr moved
  }
  close $handle
  if {$moved != [llength [[ord::get_db_block] getBTerms]]} {
    error "placed $moved of [llength [[ord::get_db_block] getBTerms]] pins"
  }
}

write_stage 1_floorplan
report_design_area
