# clock wires are estimated as M5, whose resistance is well under the platform's
# clock estimate
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# register files leave the clock while the tree is built, or the tree builder
# gives them a tree of their own that is clocked well ahead of the flops;
# they join the register tree again after it
set block [ord::get_db_block]
set ::tree_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::tree_macro_pins [list [$inst getName] $name]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::tree_macro_pins] register file clock pins taken off the clock for the tree"

# the layout tool's own settings for the tree
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/pre_cts.tcl]} {
  source $::env(LAYOUT_HOOKS)/pre_cts.tcl
}
