# Kit views, corners and constraints, read by every stage

set design damodar_acr
set build_dir $::env(PNR_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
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
define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner [sram_liberty $master _[dict get $sram_corner $corner].lib]
  }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::env(PNR_SDC)
  }
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    error "the constraints name objects that the design does not have"
  }
  source $::platform/setRC.tcl
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# cells that repairs must not add
# The netlist's own clock gates stay where synthesis put them.
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
