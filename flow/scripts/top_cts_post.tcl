# port budgets follow the tree, so the mode's constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree arrivals before repair, at the banks and at the registers of each clock
foreach corner {slow fast} {
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}

# placement leaves a few inputs on logic gates alone, so those get a buffer of
# their own again
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name port_buffer_$added -net_name port_net_$added
  incr added
}
utl::info FLW 981 "$added input ports buffered again"

# the port buffers stay through the repairs, which would otherwise remove some
# of them behind the tree
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 980 "$kept port buffers kept through repair"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "tree %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
