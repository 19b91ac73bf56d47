source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_DESIGN) $::env(PATHS_SDC)
estimate_parasitics -placement

set corner slow
set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]

proc place_of {pin} {
  global block microns
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {[$box xCenter] / $microns}] [expr {[$box yCenter] / $microns}]]
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  return [list [expr {[$box xCenter] / $microns}] [expr {[$box yCenter] / $microns}]]
}

# worst path to each failing end at the slow corner
set out [open $::env(PATHS_REPORT) w]
puts $out [format "setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps at %s" \
  [expr {min(0, [worst_slack -max -corner $corner])}] \
  [total_negative_slack -max -corner $corner] \
  [expr {min(0, [worst_slack -min -corner $corner])}] $corner]
puts $out [format "%-9s %-6s %-8s %-8s %-8s %-50s %s" slack levels cells wires distance start end]

set ends [find_timing_paths -path_delay max -corner $corner -sort_by_slack \
  -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -slack_max 0]
foreach end $ends {
  set points [get_property $end points]
  set levels 0
  set cells 0.0
  set wires 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cells [expr {$cells + $step}]
        incr levels
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous $arrival
  }
  # a register's first arrival is its clock to output, a port's its input delay
  if {![get_property [get_property $end startpoint] is_port]} {
    set cells [expr {$cells + [get_property [lindex $points 0] arrival]}]
  }
  set start [get_property [get_property $end startpoint] full_name]
  set finish [get_property [get_property $end endpoint] full_name]
  lassign [place_of [get_property $end startpoint]] x0 y0
  lassign [place_of [get_property $end endpoint]] x1 y1
  puts $out [format "%-9.1f %-6d %-8.1f %-8.1f %-8.1f %-50s %s" [get_property $end slack] \
    $levels $cells $wires [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $start $finish]
}
close $out

report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $::env(PATHS_DETAIL)
