# Clock arrivals, SRAM clock lead and clock-tree slew of the routed block at one corner

set design damodar_acr
set corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set spef_file $::env(CLOCK_SPEF)
set sdc_files $::env(CLOCK_SDC)
set slew_limit 0.150
set slew_corner typ
set lead_target 0.8
set lead_corner slow

foreach file [concat $def_file $spef_file $sdc_files] {
  if {![file readable $file]} {
    puts "clock report: cannot read $file"
    exit 1
  }
}

# physical views
# The DEF was written with the flow platform's technology LEF, whose via names differ from the kit's.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $def_file

# timing views of the kit
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# constraints and parasitics
# Arrivals are reported without the OCV derates of the constraints, so they are the tree's own delays.
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
unset_timing_derate
read_spef $spef_file

# A mode file sources the common one beside it, so every SDC in those folders is searched for a clock-path
# transition limit.
set sdc_text ""
foreach file [lsort -unique [concat {*}[lmap file $sdc_files {glob -nocomplain [file dirname $file]/*.sdc}]]] {
  set handle [open $file]
  append sdc_text [read $handle]
  close $handle
}

# Clock network walk
# Each pin that a clock reaches is sorted as a buffer input (buffers, inverters, delay cells), a clock gate
# input, a sink (flop, latch or SRAM clock pin) or other. The walk goes on through buffers and gates.
proc clock_network {port} {
  set pins [dict create buffer {} gate {} sink {} other {}]
  set nets [list [get_nets $port]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
        set kind buffer
      } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $master] && $pin_name eq "CLK"} {
        set kind gate
      } elseif {[get_property $pin is_register_clock] || [regexp {^[AB]_CLK$|^GATE_N$|^GATE$} $pin_name]} {
        set kind sink
      } else {
        set kind other
      }
      dict lappend pins $kind $pin
      if {$kind in {buffer gate}} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return $pins
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc slew {pin} {
  return [get_property $pin slew_max]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

set failures {}
puts ""
puts "Clock report of $design at the $corner corner ($cell_corner)"
puts "Arrivals are propagated through the extracted tree, rising edge, without OCV derates."

# Insertion delay and skew at the flops
puts ""
puts [format "%-9s %6s %9s %9s %9s %9s" clock flops "min ns" "max ns" "mean ns" "skew ns"]
set networks [dict create]
foreach clock {clk_core clk_csr} {
  set network [clock_network $clock]
  dict set networks $clock $network
  set flop_arrivals {}
  foreach pin [dict get $network sink] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flop_arrivals [arrival $pin]
    }
  }
  if {[llength $flop_arrivals] == 0} {
    lappend failures "$clock reaches no flop"
    continue
  }
  lassign [statistics $flop_arrivals] earliest latest mean
  puts [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f" $clock [llength $flop_arrivals] $earliest $latest $mean \
    [expr {$latest - $earliest}]]
}

# SRAM clocks against their read flops
# The read flops of a macro are the flops whose D its outputs drive, held beside its pins by placement.
# Lead is the earliest read flop's arrival less the SRAM clock pin's.
puts ""
puts [format "%-40s %-5s %8s %6s %9s %9s %8s" macro pin "arrival" flops "flop min" "flop max" "lead"]
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $sram_cells] != 15} {
  lappend failures "[llength $sram_cells] SRAM macros, expected 15"
}
set named {}
foreach cell $sram_cells {
  lappend named [list [get_full_name $cell] $cell]
}
set leads {}
foreach entry [lsort -dictionary -index 0 $named] {
  lassign $entry sram cell
  set read_flops {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set flop [get_cells -of_objects $load]
      if {[string match sg13g2_sdf* [get_property $flop ref_name]] && [get_property $load lib_pin_name] eq "D"} {
        lappend read_flops [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
      }
    }
  }
  if {[llength $read_flops] == 0} {
    lappend failures "$sram has no read flops"
    continue
  }
  set flop_arrivals {}
  foreach pin $read_flops {
    lappend flop_arrivals [arrival $pin]
  }
  lassign [statistics $flop_arrivals] earliest latest mean
  foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *_CLK && lib_pin_name !~ *BIST*"] {
    set pin_name [get_property $clock_pin lib_pin_name]
    if {[get_nets -quiet -of_objects $clock_pin] eq "" || [get_property $clock_pin clocks] eq ""} {
      lappend failures "$sram/$pin_name has no clock"
      continue
    }
    set sram_arrival [arrival $clock_pin]
    set lead [expr {$earliest - $sram_arrival}]
    lappend leads $lead
    puts [format "%-40s %-5s %8.3f %6d %9.3f %9.3f %8.3f" $sram $pin_name $sram_arrival \
      [llength $read_flops] $earliest $latest $lead]
    if {$lead < 0} {
      lappend failures [format "%s/%s is clocked %.1f ps after its earliest read flop" $sram $pin_name \
        [expr {-1000 * $lead}]]
    }
  }
}
if {[llength $leads] > 0} {
  lassign [statistics $leads] least most mean
  puts [format "SRAM clock lead %.3f to %.3f ns, mean %.3f ns" $least $most $mean]
  if {$corner eq $lead_corner} {
    puts [format "The floorplan asks for about %.1f ns at the %s corner." $lead_target $lead_corner]
  }
}

# Clock-tree slew
puts ""
if {![regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc_text]} {
  puts "The constraints set no set_max_transition -clock_path, so the clock slew limit is taken here:"
  puts [format "%.0f ps at every clock-tree pin, judged at the %s corner." [expr {$slew_limit * 1000}] $slew_corner]
}
puts [format "%-9s %-7s %6s %9s %6s  %s" clock kind pins "worst ns" over "worst pin"]
dict for {clock network} $networks {
  foreach kind {buffer gate sink other} {
    set pins [dict get $network $kind]
    if {[llength $pins] == 0} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      set value [slew $pin]
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
      if {$value > $slew_limit} {
        incr over
      }
    }
    puts [format "%-9s %-7s %6d %9.3f %6d  %s" $clock $kind [llength $pins] $worst $over $worst_pin]
    if {$corner eq $slew_corner && $over > 0} {
      lappend failures [format "%d %s pins of %s over %.0f ps, worst %.0f ps at %s" $over $kind $clock \
        [expr {$slew_limit * 1000}] [expr {$worst * 1000}] $worst_pin]
    }
  }
}

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "CLOCK REPORT FAIL ($corner)"
  exit 1
}
puts "CLOCK REPORT PASS ($corner)"
