# Clock-tree slew, insertion delay and SRAM clock lead of the routed block at one corner, in every mode

set design $::env(DESIGN_TOP)
set corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set spef_file $::env(CLOCK_SPEF)
set sdc_files $::env(CLOCK_SDC)
set out_dir $::env(CLOCK_DIR)
set clocks {clk_core clk_csr}
set failures {}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

foreach file [concat $def_file $spef_file $sdc_files] {
  if {![file readable $file]} {
    puts "clock report: cannot read $file"
    exit 1
  }
}

# physical views
# Views are picked as the layout flow picks them: the platform's where it has them, the kit's otherwise.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc macro_view {master folder suffix} {
  set candidate $::platform/$folder/$master$suffix
  if {[file exists $candidate]} {
    return $candidate
  }
  return $::kit/sg13g2_sram/$folder/$master$suffix
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef [macro_view $master lef .lef]
}
read_def $def_file

# timing views
# The 512x64 SRAM's A_DOUT capacitance limit, which the flow corrects, plays no part in slew, so the
# macro Liberty is read as it stands.
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach master $sram_masters {
  lappend libraries [macro_view $master lib _$sram_corner.lib]
}
foreach file $libraries {
  read_liberty $file
}

# modes and constraints
# Every mode is read before its scene is defined. Defining a scene between two read_sdc calls binds the
# wrong constraints to it. Each mode is written back right after it is read, because write_sdc writes the
# mode read last.
set ::clock_tree_built 1
set modes {}
foreach file $sdc_files {
  if {![regexp {\.(\w+)\.sdc$} [file tail $file] -> mode]} {
    puts "clock report: no mode in the name $file"
    exit 1
  }
  lappend modes $mode
  read_sdc -mode $mode $file
  write_sdc -no_timestamp -digits 6 $out_dir/${mode}_$corner.sdc
}
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
read_spef $spef_file

# clock-path slew limits
# The limits are taken from the constraints as the timer holds them, not from the SDC text, so a limit
# given through a variable or for [all_clocks] is read the same way. No limit is assumed.
set limits [dict create]
foreach mode $modes {
  set handle [open $out_dir/${mode}_$corner.sdc]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {![regexp {^set_max_transition\s} $line] || [string first -clock_path $line] < 0} {
      continue
    }
    if {![regexp {\s(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} {
      lappend failures "cannot read the limit in '$line'"
      continue
    }
    foreach clock $names {
      if {![dict exists $limits $mode $clock] || $value < [dict get $limits $mode $clock]} {
        dict set limits $mode $clock $value
      }
    }
  }
}

puts ""
puts "Clock report of $design at the $corner corner ($cell_corner), modes $modes"
puts ""
puts [format "%-6s %-9s %9s" mode clock "limit ns"]
foreach mode $modes {
  foreach clock $clocks {
    if {[dict exists $limits $mode $clock]} {
      puts [format "%-6s %-9s %9.3f" $mode $clock [dict get $limits $mode $clock]]
    } else {
      puts [format "%-6s %-9s %9s" $mode $clock none]
      lappend failures "the $mode constraints set no set_max_transition -clock_path on $clock"
    }
  }
}

# clock network walk
# The walk follows each clock port through buffers, inverters, clock gates (CLK to GCLK) and any other
# cell whose output the timer counts as a clock, and stops at flops, latches and SRAM clock pins.
set scene_main [lindex $modes 0]_$corner
set_mode [lindex $modes 0]
set kinds {port {buffer in} {buffer out} {inverter in} {inverter out} {gate CLK} {gate GCLK} {logic in} {logic out}
  {flop CLK} {latch GATE} {latch GATE_N} {SRAM clock} diode other}

proc walk_clock {port} {
  set found {}
  set seen [dict create]
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    return {}
  }
  lappend found [list port [sta::get_port_pin_error pin $port]]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set through 0
      if {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
        set kind buffer
        set through 1
      } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
        set kind inverter
        set through 1
      } elseif {[regexp {^sg13g2_(s?lgcp)} $master]} {
        set kind [expr {$pin_name eq "CLK" ? "gate CLK" : "other"}]
        set through [expr {$pin_name eq "CLK"}]
      } elseif {[regexp {^sg13g2_antenna} $master]} {
        set kind diode
      } elseif {[regexp {^sg13g2_dl} $master]} {
        set kind [expr {[regexp {^GATE} $pin_name] ? "latch $pin_name" : "other"}]
      } elseif {[regexp {^RM_IHPSG13_} $master]} {
        set kind [expr {[regexp {^[AB]_CLK$} $pin_name] ? "SRAM clock" : "other"}]
      } elseif {[get_property $pin is_register_clock]} {
        set kind "flop CLK"
      } elseif {[llength $outputs] > 0 && [sta::is_clock [lindex $outputs 0]]} {
        set kind logic
        set through 1
      } else {
        set kind other
      }
      if {!$through} {
        lappend found [list $kind $pin]
        continue
      }
      if {$kind eq "gate CLK"} {
        lappend found [list $kind $pin]
        set outputs [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
        set output_kind "gate GCLK"
      } else {
        lappend found [list "$kind in" $pin]
        set output_kind "$kind out"
      }
      foreach output $outputs {
        lappend found [list $output_kind $output]
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

set tree [dict create]
set tree_names [dict create]
foreach clock $clocks {
  set found [walk_clock $clock]
  dict set tree $clock $found
  foreach entry $found {
    dict set tree_names [string map {\\ {}} [get_full_name [lindex $entry 1]]] $clock
  }
  set flops [llength [lsearch -all -index 0 $found "flop CLK"]]
  set other [llength [lsearch -all -index 0 $found other]]
  if {[llength $found] <= 1 || $flops == 0} {
    lappend failures "the walk from $clock found [llength $found] pins and $flops flops"
  }
  if {$other > 0} {
    set first [get_full_name [lindex [lsearch -inline -index 0 $found other] 1]]
    lappend failures "$clock reaches $other pins of no known kind, such as $first"
  }
}

# walk against the timer
# Every pin that the timer counts as part of a clock network must have been walked, and every SRAM clock
# pin must be on a tree.
set missed {}
foreach mode $modes {
  set_mode $mode
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && ![dict exists $tree_names [string map {\\ {}} [get_full_name $pin]]]} {
      lappend missed "[get_full_name $pin] ($mode)"
    }
  }
}
set_mode [lindex $modes 0]
if {[llength $missed] > 0} {
  lappend failures "[llength $missed] clock pins of the timer are off the walk, such as [lindex $missed 0]"
}
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
foreach pin [get_pins -quiet -of_objects $sram_cells -filter "lib_pin_name =~ *_CLK"] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]] && ![dict exists $tree_names $name]} {
    lappend failures "[get_full_name $pin] is on no clock tree"
  }
}

# parasitics of the tree
# A tree net that the SPEF does not annotate would be timed without its wire, so it fails here.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {[dict exists $tree_names $name]} {
    incr unannotated
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  lappend failures "cannot read the parasitic annotation report"
} elseif {$unannotated > 0} {
  lappend failures "$unannotated clock-tree drivers have no parasitics in the SPEF"
}

# Arrivals are midway between early and late, which takes the OCV derates of the constraints out.
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  lappend ::failures "no rising clock arrival at [get_full_name $pin]"
  return ""
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

# insertion delay and skew at the flops
puts ""
puts "Insertion delay at the flops, $scene_main, rising edge, without OCV derates"
puts [format "%-9s %6s %9s %9s %9s %9s" clock flops "min ns" "max ns" "mean ns" "skew ns"]
foreach clock $clocks {
  set arrivals {}
  foreach entry [lsearch -all -inline -index 0 [dict get $tree $clock] "flop CLK"] {
    set value [arrival [lindex $entry 1] $scene_main]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  lassign [statistics $arrivals] earliest latest mean
  puts [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f" $clock [llength $arrivals] $earliest $latest $mean \
    [expr {$latest - $earliest}]]
}

# SRAM clocks against their read flops
# The read flops of a macro are the flops whose D its outputs drive. Lead is the earliest read flop's
# arrival less the SRAM clock pin's, and the tree is built for about 0.8 ns of it at slow.
puts ""
puts [format "%-40s %-5s %8s %6s %9s %9s %8s" macro pin arrival flops "flop min" "flop max" lead]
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
  set flop_arrivals {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set flop [get_cells -of_objects $load]
      if {[string match sg13g2_sdf* [get_property $flop ref_name]] && [get_property $load lib_pin_name] eq "D"} {
        set value [arrival [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] $scene_main]
        if {$value ne ""} {
          lappend flop_arrivals $value
        }
      }
    }
  }
  if {[llength $flop_arrivals] == 0} {
    lappend failures "$sram has no read flops"
    continue
  }
  lassign [statistics $flop_arrivals] earliest latest mean
  foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *_CLK"] {
    set pin_name [get_property $clock_pin lib_pin_name]
    if {![regexp {^[AB]_CLK$} $pin_name]} {
      continue
    }
    set sram_arrival [arrival $clock_pin $scene_main]
    if {$sram_arrival eq ""} {
      continue
    }
    set lead [expr {$earliest - $sram_arrival}]
    lappend leads $lead
    puts [format "%-40s %-5s %8.3f %6d %9.3f %9.3f %8.3f" $sram $pin_name $sram_arrival \
      [llength $flop_arrivals] $earliest $latest $lead]
    if {$lead < 0} {
      lappend failures [format "%s/%s is clocked %.0f ps after its earliest read flop" $sram $pin_name \
        [expr {-1000 * $lead}]]
    }
  }
}
if {[llength $leads] > 0} {
  lassign [statistics $leads] least most mean
  puts [format "SRAM clock lead %.3f to %.3f ns, mean %.3f ns" $least $most $mean]
}

# clock-tree slew
# The timer's own max-slew check does not hold clock-tree pins to the clock-path limit (report_check_types
# passed a gate CLK pin at 0.99 ns against 0.35 ns), so every walked pin is read and compared here. Slew is
# the worse of rise and fall on the late side, in each mode's scene.
set worst_count 10
foreach mode $modes {
  set scene ${mode}_$corner
  set scene_list [sta::find_scenes $scene]
  set readings {}
  puts ""
  puts "Clock-tree slew, $scene"
  puts [format "%-9s %-12s %6s %9s %9s %6s  %s" clock kind pins "limit ns" "worst ns" over "worst pin"]
  foreach clock $clocks {
    set limit ""
    set limit_text none
    if {[dict exists $limits $mode $clock]} {
      set limit [dict get $limits $mode $clock]
      set limit_text [format %.3f $limit]
    }
    set by_kind [dict create]
    foreach entry [dict get $tree $clock] {
      lassign $entry kind pin
      set slew ""
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set text [$vertex slew_scenes_string $edge $scene_list max 0 6]
          if {![string is double -strict $text] || $text <= 0} {
            set slew ""
            break
          }
          if {$slew eq "" || $text > $slew} {
            set slew $text
          }
        }
      }
      if {$slew eq ""} {
        lappend failures "no slew at [get_full_name $pin] in $scene"
        continue
      }
      dict lappend by_kind $kind [list $slew $pin]
      lappend readings [list $slew $limit_text $clock $kind [get_full_name $pin]]
    }
    foreach kind $kinds {
      if {![dict exists $by_kind $kind]} {
        continue
      }
      set entries [lsort -real -decreasing -index 0 [dict get $by_kind $kind]]
      lassign [lindex $entries 0] worst worst_pin
      set over 0
      if {$limit ne ""} {
        foreach entry $entries {
          if {[lindex $entry 0] <= $limit} {
            break
          }
          incr over
        }
      }
      puts [format "%-9s %-12s %6d %9s %9.3f %6d  %s" $clock $kind [llength $entries] $limit_text $worst $over \
        [get_full_name $worst_pin]]
      if {$over > 0} {
        lappend failures [format "%d %s pins of %s over %.0f ps in %s, worst %.0f ps at %s" $over $kind $clock \
          [expr {1000 * $limit}] $scene [expr {1000 * $worst}] [get_full_name $worst_pin]]
      }
    }
  }
  puts ""
  puts "Worst clock-tree pins, $scene"
  puts [format "%9s %9s  %-9s %-12s %s" "slew ns" "limit ns" clock kind pin]
  foreach reading [lrange [lsort -real -decreasing -index 0 $readings] 0 [expr {$worst_count - 1}]] {
    lassign $reading slew limit_text clock kind name
    puts [format "%9.3f %9s  %-9s %-12s %s" $slew $limit_text $clock $kind $name]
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
