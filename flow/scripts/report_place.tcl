# timing and hand-off files of the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACED_ODB) 3_place.sdc
estimate_parasitics -placement
set out $::env(PLACED_DIR)
set name $::env(DESIGN_NAME)

# slack at the slow corner, hold at both
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]

# cells without taps and fill
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master isFiller]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set summary [open $out/summary.txt w]
puts $summary [format "wns_ns %.3f" [expr {min(0.0, $wns) / 1000.0}]]
puts $summary [format "worst_setup_slack_ns %.3f" [expr {$wns / 1000.0}]]
puts $summary [format "tns_ns %.3f" [expr {$tns / 1000.0}]]
puts $summary [format "hold_ns %.3f" [expr {$hold / 1000.0}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary "cells $cells"
close $summary

# the latest paths at the slow corner, with their logic levels
proc levels {path_end} {
  set count 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} continue
    if {[string match BUF* [get_property [lindex $cells 0] ref_name]]} continue
    incr count
  }
  return $count
}
set table [open $out/paths.txt w]
puts $table [format "%-10s %-6s %-60s %s" slack_ps levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -corner slow] {
  puts $table [format "%-10.1f %-6d %-60s %s" [get_property $path_end slack] [levels $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $table
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} > $out/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 > $out/hold_paths.txt

# layout and netlist for the checks that follow
write_def $out/$name.def
write_verilog -remove_cells {TAPCELL*} $out/$name.v
