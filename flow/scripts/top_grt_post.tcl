# the router computes no slew on a net that case analysis holds, so its repairs
# never see the scan_en tree, and timing repair after global routing sized a
# buffer there down to BUFx2 with 40 loads, which sign-off reads at 353 ps
# against the kit's 320 (run qm_slice-25). With the test inputs free for a
# moment, every buffer that comes near the limit gets a stronger size. A full
# slew repair at this point added 1,956 buffers elsewhere and cost 157 ps of
# setup (run qm_slice-27), so only sizes change.
estimate_parasitics -global_routing
set case_ports [get_ports $::env(CASE_PORTS)]
unset_case_analysis $case_ports
set slew_limit [expr {320.0 * (1.0 - $::env(FINAL_SLEW_MARGIN) / 100.0)}]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

global_route -start_incremental
set resized 0
foreach cell [get_cells -filter "ref_name =~ BUFx*"] {
  set name [get_full_name $cell]
  set output [get_pins $name/Y]
  set slew [get_property $output slew_max]
  if {$slew <= $slew_limit} continue
  regexp {^(BUFx[0-9]+f?)_(.*)$} [get_property $cell ref_name] -> size flavour
  set index [lsearch $buffer_sizes $size]
  set before $slew
  while {$slew > $slew_limit && $index < [llength $buffer_sizes] - 1} {
    incr index
    replace_cell $name [lindex $buffer_sizes $index]_$flavour
    set slew [get_property $output slew_max]
  }
  utl::info FLW 985 [format "%s: %s to %s, %.1f to %.1f ps" $name $size [get_property $cell ref_name] $before $slew]
  incr resized
}
utl::info FLW 986 "$resized buffers resized for slew"
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# the functional mode holds the test inputs low again
set_case_analysis 0 $case_ports
foreach corner {slow fast} {
  puts [format "after slew repair %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
