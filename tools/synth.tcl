# gatesyn script, run as: gatesyn tools/synth.tcl
# inputs come from the environment that tools/tools.mk sets

set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# libraries, slow corner first and macro views last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# sources
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# every register of the source keeps its own flip-flop and polarity, so that
# sign-off's register checks and the equivalence check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the main mode
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, including those whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $::env(SYNTH_STAGES)

# reports
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt

write_netlist $::env(SYNTH_NETLIST)
