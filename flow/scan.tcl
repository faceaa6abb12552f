# Scan flop swap

source [file dirname [info script]]/common.tcl
read_db $build_dir/1_floorplan.odb
read_constraints
set_dont_use $dont_use_cells

# Every flop becomes a scan flop of the same drive and outputs: a flop with Q only (synthesis maps every
# register so) takes sg13g2_sdfrbpq, 5.4 um2 smaller than sg13g2_sdfrbp, whose Q_N would stay unused. SCE
# takes scan_en at once. SCD takes the flop's own Q as a placeholder until the chains are stitched by
# location after global placement.
set scan_master {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_master $old_master]} {
    continue
  }
  set new_master [$db findMaster [dict get $scan_master $old_master]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {![dict exists $nets Q]} {
    set q_net [odb::dbNet_create $block ${name}_q]
    [$flop findITerm Q] connect $q_net
    dict set nets Q $q_net
  }
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan flops: $swapped"

set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0 || $swapped == 0} {
  error "$plain flops left without scan, $swapped swapped"
}

write_stage 2_scan
