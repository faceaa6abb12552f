# Views, constraints and parasitics for the ECO scripts, on top of the layout flow's own

source [file join [file dirname [info script]] .. flow common.tcl]

# parasitics per corner
# The layout's extraction is nominal. Sign-off scales the capacitance of its extraction by 1.12 at slow
# (maximum RC) and by 0.88 at fast (minimum RC), so each scene reads a copy of the SPEF with its C_UNIT
# scaled the same way. Read unscaled, the 111 MHz database showed 0.3 ns more setup slack than sign-off.
set corner_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc read_corner_parasitics {spef folder} {
  file mkdir $folder
  foreach corner $::corner_names {
    set scale [dict get $::corner_cap_scale $corner]
    set copy $folder/$corner.spef
    set source [open $spef]
    set target [open $copy.[pid] w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    file rename -force $copy.[pid] $copy
  }
  foreach scene [get_scenes] {
    set name [get_name $scene]
    read_spef -corner $name $folder/[lindex [split $name _] end].spef
  }
  file delete -force $folder
}

# worst slack and total negative slack of one scene
proc scene_slack {scene side} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  set path [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    set worst [get_property $path slack]
  }
  return [list $worst $total $failing]
}

proc report_scenes {} {
  puts [format "%-12s %10s %10s %8s %10s %10s %8s" scene setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lassign [scene_slack $name max] setup_worst setup_total setup_failing
    lassign [scene_slack $name min] hold_worst hold_total hold_failing
    puts [format "%-12s %10.3f %10.3f %8d %10.3f %10.3f %8d" $name $setup_worst $setup_total $setup_failing \
      $hold_worst $hold_total $hold_failing]
  }
}
