# register files back on the clock, next to the nearest flop that the clock
# reaches through tree buffers alone
set block [ord::get_db_block]

proc tree_root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { return NULL }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq "NULL"} { return NULL }
    set net $input
  }
  return NULL
}

set leaves {}
set checked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  set name [$net getName]
  if {![dict exists $checked $name]} {
    dict set checked $name [expr {[tree_root_net $net] ne "NULL"}]
  }
  if {![dict get $checked $name]} continue
  lassign [$clock getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  lappend leaves [list $x $y $net]
}

# each register file gets a buffer of its own, of the leaf buffers' kind and fed
# by their parent, because its two clock pins load a leaf more than its flops do
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_nets {}
foreach entry $::tree_macro_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {[dict exists $macro_nets $inst_name]} {
    $iterm connect [dict get $macro_nets $inst_name]
    continue
  }
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set master [$leaf_buffer getMaster]
  set index [dict size $macro_nets]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set x [expr {max([[$block getCoreArea] xMin], $px - [$master getWidth] - round(2 * $dbu))}]
  $buffer setLocation $x [expr {$py - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set macro_nets $inst_name $net
  utl::info FLW 951 [format "%s clocked by clkbuf_macro_%d from %s" $inst_name $index [$parent getName]]
}
global_connect
detailed_placement

# port budgets follow the tree, so the mode's constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
