# cell limits, and the layout tool's own optimization settings, which the design
# keeps for every later step
source [file dirname [info script]]/dont_use.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/top_settings.tcl]} {
  source $::env(LAYOUT_HOOKS)/top_settings.tcl
}
