# Timing model of the block against its routed netlist, on port paths of every interface

set period $::env(COMPARE_PERIOD)
set csr_period 40.0
set transition 0.1
set load 0.010

# The model's arcs are tables read between their points, so a few ps apart from the layout are expected.
set tolerance 0.010
set report_file $::env(COMPARE_REPORT)
file delete $report_file

# Ports and the clock of their interface
set ports {
  cls_valid         clk_core
  cls_flow[0]       clk_core
  cls_seq[15]       clk_core
  cls_time[31]      clk_core
  cls_data[0]       clk_core
  cls_data[63]      clk_core
  cls_ready         clk_core
  map_req_valid     clk_core
  map_req_flow[5]   clk_core
  map_req_ready     clk_core
  map_rsp_valid     clk_core
  map_rsp_flow[0]   clk_core
  map_rsp_data[0]   clk_core
  map_rsp_data[63]  clk_core
  map_freq_valid    clk_core
  map_freq_flow[0]  clk_core
  map_freq_word[31] clk_core
  csr_req           clk_csr
  csr_we            clk_csr
  csr_addr[2]       clk_csr
  csr_wdata[31]     clk_csr
  csr_ack           clk_csr
  csr_rdata[0]      clk_csr
}

# Both designs are timed as the chip will time the block: clocks propagated from the clock ports, the
# block's 5% derates, no uncertainty, and the same transition and load. The model's setup and hold arcs
# already hold the derates, while its clock-to-output arcs take them from the timer like any cell's.
proc constrain {} {
  create_clock -name clk_core -period $::period [get_ports clk_core]
  create_clock -name clk_csr -period $::csr_period [get_ports clk_csr]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_input_transition $::transition [all_inputs]
  set_load $::load [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -late 1.05 -net_delay
  foreach {port clock} $::ports {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock $clock $object
    } else {
      set_output_delay 0 -clock $clock $object
    }
  }
}

# Setup and hold at an input, and the longest and shortest clock-to-output, in ns as a Liberty arc gives them
proc measure {} {
  set figures [dict create]
  foreach {port clock} $::ports {
    set object [get_ports $port]
    set clock_period [get_property [get_clocks $clock] period]
    if {[get_property $object direction] eq "input"} {
      set checks {setup max hold min}
      set from [list -from $object -to [get_clocks $clock]]
    } else {
      set checks {clock_to_output_max max clock_to_output_min min}
      set from [list -from [get_clocks $clock] -to $object]
    }
    foreach {check delay} $checks {
      set path [lindex [find_timing_paths {*}$from -path_delay $delay] 0]
      if {$path eq ""} {
        dict set figures "$port $check" ""
        continue
      }
      set slack [get_property $path slack]
      switch $check {
        setup -
        clock_to_output_max {
          set figure [expr {$clock_period - $slack}]
        }
        hold {
          set figure [expr {-$slack}]
        }
        clock_to_output_min {
          set figure $slack
        }
      }
      dict set figures "$port $check" $figure
    }
  }
  return $figures
}

if {[catch {
  # Model in a one-instance wrapper
  # The model's cell is renamed, so that it cannot clash with the netlist's module of the same name.
  set design $::env(DESIGN_TOP)
  set handle [open $::env(COMPARE_MODEL)]
  set model [read $handle]
  close $handle
  set pattern [string cat {\n  cell \(\"?} $design {\"?\) \{}]
  if {[regsub $pattern $model "\n  cell (${design}_model) \{" model] != 1} {
    error "no cell $design in $::env(COMPARE_MODEL)"
  }
  set work [file dirname $report_file]
  set handle [open $work/compare_model.lib w]
  puts $handle $model
  close $handle

  # Ports of the netlist's module, which the model shares
  set names {}
  set declarations {}
  set handle [open $::env(COMPARE_NETLIST)]
  while {[gets $handle line] >= 0 && ![regexp {\);\s*$} $line]} {
  }
  while {[gets $handle line] >= 0 && [regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line match direction range name]} {
    if {$direction ne "inout"} {
      lappend names $name
      lappend declarations "  $direction $range $name;"
    }
  }
  close $handle
  if {$names eq ""} {
    error "no ports read from $::env(COMPARE_NETLIST)"
  }
  set handle [open $work/compare_wrapper.v w]
  puts $handle "module views_wrapper ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  ${design}_model u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_liberty $work/compare_model.lib
  read_verilog $work/compare_wrapper.v
  link_design views_wrapper
  constrain
  set model_figures [measure]

  # Routed netlist with its parasitics
  # Supply connections have no pins in the cells' Liberty, so those warnings are dropped.
  foreach library $::env(COMPARE_LIBS) {
    read_liberty $library
  }
  suppress_msg 201
  read_verilog $::env(COMPARE_NETLIST)
  link_design $design
  constrain
  read_spef $::env(COMPARE_SPEF)
  set layout_figures [measure]
} message]} {
  puts "compare_views: $message"
  exit 1
}

# Report
set handle [open $report_file w]
puts $handle "Model $::env(COMPARE_MODEL) against the netlist $::env(COMPARE_NETLIST)"
puts $handle "with $::env(COMPARE_SPEF), clk_core $period ns, transition $transition ns, load $load pF, tolerance $tolerance ns"
puts $handle [format "%-18s %-20s %8s %8s %8s" port check model layout diff]
set faults 0
dict for {key layout} $layout_figures {
  lassign $key port check
  set model [dict get $model_figures $key]
  if {$model eq "" || $layout eq ""} {
    puts $handle [format "%-18s %-20s %8s %8s %8s  no path" $port $check $model $layout -]
    incr faults
    continue
  }
  set difference [expr {$model - $layout}]
  set mark [expr {abs($difference) > $tolerance ? "  over" : ""}]
  if {$mark ne ""} {
    incr faults
  }
  puts $handle [format "%-18s %-20s %8.3f %8.3f %+8.3f%s" $port $check $model $layout $difference $mark]
}
puts $handle [expr {$faults ? "COMPARE FAIL: $faults of [dict size $layout_figures] figures" : "COMPARE PASS: [dict size $layout_figures] figures"}]
close $handle
exit [expr {$faults ? 1 : 0}]
