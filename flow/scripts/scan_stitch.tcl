# chains by location after the first global placement: the scan flops are split by x
# into equal groups, and each chain runs by nearest neighbour from its lowest flop
# between scan_in[i] and scan_out[i], whose tie to 0 goes
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# drivers of a net that only the net reads, removed back to the constant
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach other [$input getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set buffer [$db findMaster [lindex $::env(SCAN_OUT_BUFFER) 0]]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set left [lsort -integer -index 1 [lrange $flops $first $last]]

  # nearest neighbour from the lowest flop
  set order [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left]} {
    lassign [lindex $order end] x0 y0
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x0) + abs([lindex $entry 1] - $y0)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lappend order [lindex $left $best]
    set left [lreplace $left $best $best]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan output through a buffer, since the last flop also drives its own logic
  set output [port_net $block "scan_out\[$chain\]"]
  remove_drivers $output
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  lassign [lindex $order end] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm [lindex $::env(SCAN_OUT_BUFFER) 1]] connect $previous
  [$driver findITerm [lindex $::env(SCAN_OUT_BUFFER) 2]] connect $output
  utl::info FLW 931 "scan chain $chain: [llength $order] flip-flops"
}
global_connect
