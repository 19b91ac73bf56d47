# insertion delay and skew of every clock at one corner, from the routed netlist
# and its extracted parasitics; one corner a session, so that no clock latency
# mixes corners
set corner $::env(CLOCK_CORNER)
set level $::env(CLOCK_LEVEL)
set skipped $::env(CLOCK_SKIP_PORTS)
set macro_cells $::env(CLOCK_MACRO_CELLS)

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $level
read_sdc $::env(CLOCK_SDC)
# a case without parasitics times its wires as ideal
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
}
set_propagated_clock [all_clocks]

# the mode's on-chip variation is left out, so the figures are nominal at the corner
unset_timing_derate

# port registers: the first register behind each input and the last before each output
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[llength [lmap pattern $skipped { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[llength [lmap pattern $skipped { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
  lappend outputs $port
}
set port_cells {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {[catch {get_cells -of_objects $pin} cell]} continue
  dict set port_cells [get_full_name $cell] 1
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[catch {get_cells -of_objects $pin} cell]} continue
  dict set port_cells [get_full_name $cell] 1
}

set report [open $::env(CLOCK_REPORT) w]
set failed 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set registers {}
  set macros {}
  set ports {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set arrival [sta::pin_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_cells} {
      lappend macros $arrival
      continue
    }
    lappend registers $arrival
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend ports [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $registers]} {
    puts "FAIL clock $clock_name of $level at $corner: no register clock pin with an arrival"
    set failed 1
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set earliest [tcl::mathfunc::min {*}$registers]
  set latest [tcl::mathfunc::max {*}$registers]

  # spread of the port registers about the mean of all registers
  set spread 0.0
  set worst ""
  foreach entry $ports {
    lassign $entry arrival name
    if {abs($arrival - $mean) >= $spread} {
      set spread [expr {abs($arrival - $mean)}]
      set worst $name
    }
  }
  set lines [list \
    [format "clock %s at %s, period %.0f ps" $clock_name $corner $period] \
    [format "  registers            %6d" [llength $registers]] \
    [format "  insertion delay mean %8.1f ps" $mean] \
    [format "  insertion delay min  %8.1f ps" $earliest] \
    [format "  insertion delay max  %8.1f ps" $latest] \
    [format "  skew                 %8.1f ps" [expr {$latest - $earliest}]] \
    [format "  port registers       %6d" [llength $ports]] \
    [format "  port spread          %8.1f ps (%s)" $spread $worst]]
  if {[llength $macros]} {
    lappend lines [format "  macro clock pins     %6d, %.1f to %.1f ps" [llength $macros] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
  # the port-skew bar itself is sign-off's clocks check; this report records the figures
  set figure [format "%s of %s at %s: insertion %.1f ps mean, %.1f ps max, skew %.1f ps, port registers within %.1f ps of the mean" \
    $clock_name $level $corner $mean $latest [expr {$latest - $earliest}] $spread]
  if {![llength $ports]} {
    puts "FAIL clock $figure, but no port register found"
    set failed 1
  } else {
    puts "PASS clock $figure"
  }
}
close $report
exit $failed
