# abstract and timing view of the block, for one corner a session, so that
# each view keeps its own clock-to-output times
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_ODB)

# the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set name $::env(DESIGN_NAME)

# a placed block, as in CI, gets estimated wires; a routed one takes the
# extracted wires from a SPEF read back
if {[info exists ::env(VIEW_ESTIMATE)] && $::env(VIEW_ESTIMATE) eq "1"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_final_$view_corner.spef
  write_spef $spef
  read_spef $spef
}

write_timing_model -corner $view_corner -library_name ${name}_$view_corner $::env(VIEW_DIR)/${name}_$view_corner.lib
if {![file exists $::env(VIEW_DIR)/$name.lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
