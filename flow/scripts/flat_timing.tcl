# the top and its banks timed as one netlist at one corner, each bank with its own
# extracted parasitics
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_DIR)
set banks $::env(FLAT_BANKS)

# cell libraries of the corner and the register files, without the banks' views
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *qm_bank* [file tail $lib]]} continue
  read_liberty $lib
}
read_liberty [file join $::env(PLATFORM_DIR) $::env(FLAT_REGISTER_FILE_LIB)]

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design $::env(DESIGN_NAME)

# port budgets count from the mean clock arrival at the top's own registers, as
# they do where the banks are macros, so the banks' registers are left out of
# that mean once the constraints have loaded the helper that finds it
proc top_registers_only {command code result operation} {
  if {![string match *sdc.tcl* $command] || [info commands ::clock_arrival::bank_sinks] ne ""} return
  rename ::clock_arrival::sinks ::clock_arrival::bank_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::bank_sinks $clock] {
      dict for {pin time} $pins {
        if {![string match u_bank*/* [get_full_name $pin]]} { dict set found $corner $pin $time }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
report_parasitic_annotation

# registers and register files of each bank, by instance name
set bank_registers {}
set top_registers {}
foreach register [all_registers] {
  set name [get_full_name $register]
  set owner ""
  foreach bank $banks {
    if {[string match $bank/* $name]} { set owner $bank }
  }
  if {$owner eq ""} {
    lappend top_registers $register
  } else {
    dict lappend bank_registers $owner $register
  }
}

proc owner {pin banks} {
  set name [get_full_name $pin]
  foreach bank $banks {
    if {[string match $bank/* $name]} { return $bank }
  }
  return top
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

set summary [open $out/summary_${mode}_$corner.txt w]
puts $summary "mode $mode, corner $corner"
puts $summary "registers: top [llength $top_registers], banks [llength [concat {*}[dict values $bank_registers]]]"
puts $summary [format "worst setup slack %.1f ps" $setup_wns]
puts $summary [format "setup tns %.1f ps" $setup_tns]
puts $summary [format "worst hold slack %.1f ps" $hold_wns]
puts $summary [format "hold tns %.1f ps" $hold_tns]
foreach delay {max min} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts $summary [format "worst %s path: %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# worst paths across each bank boundary, leaving and entering, setup and hold
set rows {}
foreach bank $banks {
  set inside [dict get $bank_registers $bank]
  set outside $top_registers
  foreach other $banks {
    if {$other ne $bank} { set outside [concat $outside [dict get $bank_registers $other]] }
  }
  foreach delay {max min} {
    set leaving [find_timing_paths -path_delay $delay -from $inside \
      -to [concat $outside [all_outputs]] -group_path_count 1 -endpoint_path_count 1]
    set entering [find_timing_paths -path_delay $delay -from [concat $outside [all_inputs]] \
      -to $inside -group_path_count 1 -endpoint_path_count 1]
    foreach direction {leaving entering} {
      foreach path_end [set $direction] {
        lappend rows [list [get_property $path_end slack] $delay $bank $direction \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
}

foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts $summary ""
  puts $summary "worst $check paths across a bank boundary"
  puts $summary [format "  %-9s %-8s %-9s %-50s %s" slack_ps bank direction startpoint endpoint]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack kind bank direction from to
    if {$kind ne $delay} continue
    puts $summary [format "  %-9.1f %-8s %-9s %-50s %s" $slack $bank $direction $from $to]
  }
}

# verdict: no negative slack or total in this mode and corner, and registers
# on both levels; a figure that is not a number fails
set verdict PASS
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $figure] || $figure < 0.0 || $figure > 1.0e6} { set verdict FAIL }
}
if {[llength $top_registers] == 0 || [dict size $bank_registers] != [llength $banks]} { set verdict FAIL }
set verdict_line [format "%s flat timing of %s at %s: worst setup slack %.1f ps, setup tns %.1f ps, worst hold slack %.1f ps, hold tns %.1f ps" \
  $verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary ""
puts $summary $verdict_line
close $summary

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} > $out/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap} > $out/hold_${mode}_$corner.txt
puts $verdict_line
puts "flat timing of $mode at $corner written"
