# checks of the placed design in one mode: constraints that match nothing (from the
# log), unconstrained endpoints, illegal macros and unconnected supplies
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PLACED_ODB)
puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "constraints read"
source $::env(PLATFORM_DIR)/setRC.tcl

set failed 0
proc verdict {name faults} {
  global failed
  if {[llength $faults]} {
    incr failed
    puts "check $name: FAIL"
    foreach fault [lrange $faults 0 19] { puts "  $fault" }
  } else {
    puts "check $name: pass"
  }
}

# unconstrained endpoints
if {$::env(CHECK_ENDPOINTS)} {
  set report $::env(CHECK_DIR)/unconstrained_endpoints.txt
  check_setup -verbose -unconstrained_endpoints > $report
  set stream [open $report]
  set faults [lsearch -all -inline -not -regexp [split [string trim [read $stream]] "\n"] {^$|^\[}]
  close $stream
  verdict endpoints $faults
}

# macros: placed, upright, inside the core, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ne $::env(MACRO_ORIENT)} {
    lappend faults "$name is [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend faults "no macro found"
}
if {[catch {check_placement -verbose -report_file_name $::env(CHECK_DIR)/placement.txt} message]} {
  lappend faults "check_placement: $message"
}
verdict macros $faults

# supplies: every supply pin on a supply net, and each net's shapes joined
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_DIR)/grid_$net.rpt} message]} {
    lappend faults "grid of $net: $message"
  }
}
verdict supplies $faults

if {$failed} {
  puts "checks failed: $failed"
} else {
  puts "checks passed"
}
