# port budgets follow the tree, so the mode's constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# flat timing, with each bank's netlist and parasitics, read the paths from the
# banks' last scan flops to scan_out up to 75 ps slower than the banks' views
# (run qm_slice-24), so the repairs see that much more output delay there
set test_outside [at_mean_arrival clk]
set_output_delay {*}$test_outside -max [expr {625 + 75}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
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
