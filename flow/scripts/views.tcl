# abstract and timing view of the placed block, for one corner a session, so
# that each view keeps its own clock-to-output times
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PLACED_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
write_timing_model -corner $view_corner -library_name ${name}_$view_corner $::env(VIEW_DIR)/${name}_$view_corner.lib
if {![file exists $::env(VIEW_DIR)/$name.lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
