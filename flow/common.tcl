# Kit views, corners and constraints, read by every stage

set design $::env(DESIGN_TOP)
set build_dir $::env(PNR_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $::env(PNR_HOOKS)
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Sign-off reads the layout with the flow platform's technology LEF, cell LEF and Liberty, and takes a
# macro's views from the platform where it has them and from the kit otherwise. The layout is built on the
# same views, because the platform's via rules differ in name from the kit's.
proc macro_view {master folder suffix} {
  set candidate $::platform/$folder/$master$suffix
  if {[file exists $candidate]} {
    return $candidate
  }
  return $::kit/sg13g2_sram/$folder/$master$suffix
}

# physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef [macro_view $master lef .lef]
}

# The 512x64 SRAM's Liberty gives A_DOUT a capacitance limit of 6.4e-14 in a library whose unit is the pF,
# a limit that no wire meets; the intended value is 64 fF. The flow reads a copy with the limit in pF.
proc sram_liberty {master suffix} {
  set source [macro_view $master lib $suffix]
  set file [open $source]
  set text [read $file]
  close $file
  if {[regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : "0.064"} text] == 0} {
    return $source
  }
  file mkdir $::build_dir/views
  set copy $::build_dir/views/[file tail $source]
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  return $copy
}

# timing views
# The hand-off views are written one corner per session, so PNR_CORNERS may name a single corner.
set corner_names [expr {[info exists ::env(PNR_CORNERS)] ? $::env(PNR_CORNERS) : "slow fast"}]
set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set corner_libraries [dict create]
foreach corner $corner_names {
  set files [list $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib]
  foreach master $sram_masters {
    lappend files [sram_liberty $master _[dict get $sram_corner $corner].lib]
  }
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libraries $corner $files
}

# constraints and wire values
# PNR_SDC pairs each mode with its constraints file, and every mode is timed at every corner in a scene
# named MODE_CORNER, so that repairs see scan shift as sign-off does. A stage may read fewer modes. A
# constraint that matches nothing stops the stage.
proc read_constraints {{modes {}}} {
  if {$modes eq ""} {
    set modes [dict keys $::env(PNR_SDC)]
  }
  with_output_to_variable messages {
    foreach mode $modes {
      read_sdc -mode $mode [dict get $::env(PNR_SDC) $mode]
    }
  }
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    error "the constraints name objects that the design does not have"
  }
  foreach mode $modes {
    foreach corner $::corner_names {
      if {![info exists ::scenes(${mode}_$corner)]} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
        set ::scenes(${mode}_$corner) 1
      }
    }
  }

  # The platform's estimate file gives each via 2 ohm, but sign-off extracts with the technology LEF's
  # 20 ohm a cut up to Via4, so the LEF's values are put back after it.
  source $::platform/setRC.tcl
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# Both modes hold scan_en by case analysis, and the repairs see no slew or load on a net that is held
# constant, so its buffer tree was left with buf_1 cells driving 0.4 pF across the die (3 ns edges at
# sign-off). Stages that repair therefore free it in every mode while they repair, so that it is repaired
# like any other net, and hold it again at the value that the mode's constraints give before anything is
# checked, reported or written. write_sdc leaves out a case analysis that has been unset, and the hand-off
# views take their constraints from the files that the layout writes.
proc free_scan_enable {} {
  foreach mode [dict keys $::env(PNR_SDC)] {
    set file [open [dict get $::env(PNR_SDC) $mode]]
    set text [read $file]
    close $file
    if {![regexp {set_case_analysis\s+([01])\s+\[get_ports\s+\{?[^\]]*\mscan_en\M} $text -> value]} {
      error "the $mode constraints do not hold scan_en"
    }
    dict set ::scan_enable_values $mode $value
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set ::scan_enable_free 1
}

proc hold_scan_enable {} {
  dict for {mode value} $::scan_enable_values {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set ::scan_enable_free 0
}

# constraints of every mode, as the timer holds them
proc write_constraints {folder} {
  if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    error "scan_en is free, so the written constraints would lose its case analysis"
  }
  foreach mode [dict keys $::env(PNR_SDC)] {
    write_sdc -mode $mode $folder/${::design}_$mode.sdc
  }
}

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

proc report_stage {} {
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# cells that repairs must not add
# The netlist's own clock gates stay where synthesis put them.
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock-tree wires
# An incremental route takes wires off the nets around the ones that it routes, and the detailed router
# moves sound wires to make way, so a long tree net routed anew can come out longer and slower. A step
# that routes a routed layout again therefore marks the wires of every clock net FIXED, which both
# routers leave as they are, and frees only the nets that it changes itself: those with a pin on a changed
# cell or a new diode. Every clock net is ROUTED again before the database is written.
proc hold_clock_wires {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      $net setWireType FIXED
      lappend held $net
    }
  }
  return $held
}

proc free_clock_wires {nets} {
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK"} {
      $net setWireType ROUTED
    }
  }
}

# names of the antenna diodes in the design, and the nets of those added since
proc antenna_diode_names {} {
  set names [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] eq "sg13g2_antennanp"} {
      dict set names [$instance getName] 1
    }
  }
  return $names
}

proc new_diode_nets {old_names} {
  set nets {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] eq "sg13g2_antennanp" && ![dict exists $old_names [$instance getName]]} {
      set net [[$instance findITerm A] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc free_all_clock_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWireType] eq "FIXED"} {
      $net setWireType ROUTED
    }
  }
}

# clock-tree edges
# Pins on clock nets over their slew limit, in any scene, as the timer reads them: the constraints'
# set_max_transition -clock_path 0.35 on every clock tree pin. Each entry is {slew limit pin scene}. A line
# of the report that is not understood stops the step, so a change of its form cannot pass as no violation.
proc clock_pins_over_limit {} {
  set block [ord::get_db_block]
  set over {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    with_output_to_variable text {
      report_check_types -scenes $name -max_slew -violators -digits 3
    }
    foreach line [split $text \n] {
      if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
        error "clock edges: cannot read the slew report line '$line'"
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      lappend over [list $slew $limit $pin $name]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Stops the step if any clock-tree pin is over its limit.
proc check_clock_edges {step} {
  set over [clock_pins_over_limit]
  foreach entry $over {
    puts [format "clock edge over the limit after %s: %.3f ns against %.3f ns at %s in %s" $step {*}$entry]
  }
  if {[llength $over] > 0} {
    error "clock edges: [llength $over] clock-tree pins over the clock-path slew limit after $step"
  }
  puts "clock edges after $step: every clock-tree pin within its limit"
}
