# clock wires are estimated as M5, whose resistance is well under the platform's
# clock estimate
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# the banks stay on the clock as sinks, and the tree allows for the latency that
# their views give to the clock pin
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/pre_cts.tcl]} {
  source $::env(LAYOUT_HOOKS)/pre_cts.tcl
}
