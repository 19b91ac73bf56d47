# the functional constraints with 0.8 ns more setup uncertainty and 0.5 ns more
# hold uncertainty on clk, which no layout of the top meets
source [file join [file dirname [info script]] .. .. .. constraints qm_slice_func.sdc]

set_clock_uncertainty -setup 840 [get_clocks clk]
set_clock_uncertainty -hold 510 [get_clocks clk]
