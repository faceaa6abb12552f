# Delay of a spare-cell detour at the slow corner, on a copy of a placed database that is not written back

source [file dirname [info script]]/../flow/common.tcl
read_db $::env(DETOUR_DB)
read_constraints func
set ::clock_tree_built 0

# Sign-off extracts wire capacitance 12% above nominal at slow, so the placement estimate is raised as much.
set capacitance_scale 1.12
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $capacitance_scale}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]

# test cells
# Each path runs from a launch flop through a driver gate to a load and into a capture flop. The far cell
# is moved east along a channel, the rest stay together, so every wire but the legs is short.
set core [$block getCoreArea]
set origin_x [expr {[$core xMax] - 400 * $dbu}]
set origin_y [expr {([$core yMin] + [$core yMax]) / 2}]
set high [odb::dbNet_create $block detour_high]
set low [odb::dbNet_create $block detour_low]
[[odb::dbInst_create $block [$db findMaster sg13g2_tiehi] detour_tie_high] findITerm L_HI] connect $high
[[odb::dbInst_create $block [$db findMaster sg13g2_tielo] detour_tie_low] findITerm L_LO] connect $low

proc cell {name master x y inputs output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  if {$output ne ""} {
    [$inst findITerm [lindex $output 0]] connect [lindex $output 1]
  }
  $inst setLocation [expr {$::origin_x + round($x * $::dbu)}] [expr {$::origin_y + round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc path {name driver_master stages} {
  set launch_q [odb::dbNet_create $::block ${name}_launch_q]
  cell ${name}_launch sg13g2_sdfrbpq_1 0 0 [dict create CLK $::clock_net D $::low SCD $::low SCE $::low RESET_B $::high] \
    [list Q $launch_q]
  set net [odb::dbNet_create $::block ${name}_driver_y]
  cell ${name}_driver $driver_master 0 0 [dict create A $launch_q B $::high] [list Y $net]
  set moved {}
  foreach stage $stages {
    set next [odb::dbNet_create $::block ${name}_${stage}_y]
    lappend moved [cell ${name}_$stage sg13g2_nand2_2 0 0 [dict create A $net B $::high] [list Y $next]]
    set net $next
  }
  set load_y [odb::dbNet_create $::block ${name}_load_y]
  cell ${name}_load sg13g2_nand2_1 0 0 [dict create A $net B $::high] [list Y $load_y]
  set capture [cell ${name}_capture sg13g2_sdfrbpq_1 0 0 \
    [dict create CLK $::clock_net D $load_y SCD $::low SCE $::low RESET_B $::high] {}]
  return [list $moved $capture]
}

# A single leg is a driver and its load apart. A detour adds a spare NAND2 at drive 2 between driver and
# load, with the driver and the load beside each other and the spare away from both.
set paths {}
foreach driver {sg13g2_nand2_1 sg13g2_nand2_2} {
  lappend paths leg_$driver $driver [path leg_$driver $driver {}]
  lappend paths detour_$driver $driver [path detour_$driver $driver {spare}]
}

proc arrival {capture} {
  with_output_to_variable text {
    report_checks -path_delay max -scenes func_slow -to [get_pins [$capture getName]/D] -digits 4
  }
  if {![regexp {([-0-9.]+)\s+data arrival time} $text -> value]} {
    error "no arrival at [$capture getName]/D"
  }
  return $value
}

set distances {0 50 100 150 200 250 300}
puts [format "%-24s %s" "distance (um)" [join [lmap distance $distances {format %7d $distance}] ""]]
foreach {name driver built} $paths {
  lassign $built moved capture
  set row {}
  foreach distance $distances {
    if {[string match leg_* $name]} {
      foreach inst [list [$block findInst ${name}_load] $capture] {
        $inst setLocation [expr {$origin_x + round($distance * $dbu)}] $origin_y
      }
    } else {
      foreach inst $moved {
        $inst setLocation [expr {$origin_x + round($distance * $dbu)}] $origin_y
      }
    }
    estimate_parasitics -placement
    lappend row [arrival $capture]
  }
  set base [lindex $row 0]
  puts [format "%-24s %s" $name [join [lmap value $row {format %7.3f [expr {$value - $base}]}] ""]]
}

# leg capacitance
[$block findInst leg_sg13g2_nand2_1_load] setLocation [expr {$origin_x + 150 * $dbu}] $origin_y
estimate_parasitics -placement
report_net -digits 4 leg_sg13g2_nand2_1_driver_y
