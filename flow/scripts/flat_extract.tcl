# parasitics of a routed level from its final DEF, by the platform's extraction rules
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {![string match *qm_bank* [file tail $lef]]} { read_lef $lef }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef [file join $::env(PLATFORM_DIR) $lef]
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
