# scan chains of the top by location, after the first global placement. The clk
# scan flip-flops are split by x into one group a chain; chain i runs from
# scan_in[i] through its group into chain i of bank 0, which the netlist already
# carries through the banks to scan_out[i]. The pclk flip-flops form chain 8 from
# scan_in[8] to scan_out[8].
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 965 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# nearest neighbour, walked back from the place where the chain ends; a
# synchronizer's first stage never ends a chain, where it would drive a bank pin
# that no case analysis on scan_en holds
proc order_chain {flops x0 y0} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 0] - $x0) + abs([lindex $entry 1] - $y0)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set next [lindex $flops $best]
    lappend order $next
    lassign $next x0 y0
    set flops [lreplace $flops $best $best]
  }
  set order [lreverse $order]
  set last [lindex $order end]
  if {[llength $order] > 1 && [string match $::env(SCAN_SYNC_STAGE) [[lindex $last 2] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }
  return $order
}

proc stitch {order input} {
  set block [ord::get_db_block]
  foreach entry $order {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $input
    set input [[$inst findITerm QN] getNet]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $input
    }
  }
  return $input
}

proc pin_place {pin} {
  set box [$pin getBBox]
  list [$box xCenter] [$box yCenter]
}

# registers by clock; the database escapes the brackets of bus bits, the timer doesn't
set apb_flops {}
set core_flops {}
set apb_names [lmap register [all_registers -clock pclk -cells] { get_full_name $register }]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {[string map {\\ {}} [$inst getName]] in $apb_names} {
    lappend apb_flops [list $x $y $inst]
  } else {
    lappend core_flops [list $x $y $inst]
  }
}

# chains 0 to 7: each group ends at the scan_en gate in front of the scan
# input of bank 0, on the gate's input that the port drove
set bank [$block findInst $::env(SCAN_FIRST_BANK)]
set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set group [lrange $core_flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set input [port_net "scan_in\[$chain\]"]
  set bank_net [[$bank findITerm "scan_in\[$chain\]"] getNet]
  set gate_input ""
  foreach iterm [$bank_net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq $input} { set gate_input $pin }
      }
    }
  }
  if {$gate_input eq ""} {
    utl::error FLW 968 "scan_in\[$chain\] reaches bank 0 through no gate that the port drives"
  }
  $gate_input disconnect
  set order [order_chain $group {*}[pin_place $gate_input]]
  $gate_input connect [stitch $order $input]
  utl::info FLW 966 "scan chain $chain: [llength $order] flip-flops of the top, then the banks"
}

# chain 8, towards the middle of the north edge; the constant that held
# scan_out[8] goes
set output [port_net "scan_out\[8\]"]
foreach iterm [$output getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie [$iterm getInst]
    odb::dbInst_destroy $tie
  }
}
# pins are not placed yet: scan_out[8] will lie at the middle of the north edge
set die [$block getDieArea]
set order [order_chain $apb_flops [$die xCenter] [$die yMax]]
set last [stitch $order [port_net "scan_in\[8\]"]]
set buffer [$db findMaster [lindex $::env(SCAN_OUT_BUFFER) 0]]
set driver [odb::dbInst_create $block $buffer scan_out_buffer_8]
lassign [lindex $order end] x y
$driver setLocation $x $y
$driver setPlacementStatus PLACED
[$driver findITerm [lindex $::env(SCAN_OUT_BUFFER) 1]] connect $last
[$driver findITerm [lindex $::env(SCAN_OUT_BUFFER) 2]] connect $output
utl::info FLW 967 "scan chain 8: [llength $order] flip-flops on pclk"
global_connect
