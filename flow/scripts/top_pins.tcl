# pin regions: writer lanes west, egress lanes east, both level with the strip;
# apb, clocks, resets and test on the north edge over the middle channel
set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $microns}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $microns}]

# strip between the bank rows, and the middle channel of the upper row
set strip_low [expr {[$die yMin] / $microns}]
set strip_high [expr {[$die yMax] / $microns}]
set channel_left [expr {[$die xMin] / $microns}]
set channel_right [expr {[$die xMax] / $microns}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] / $microns}]
  set high [expr {[$box yMax] / $microns}]
  if {$low > $centre_y} {
    set strip_high [expr {min($strip_high, $low)}]
    set left [expr {[$box xMin] / $microns}]
    set right [expr {[$box xMax] / $microns}]
    if {$right <= $centre_x} { set channel_left [expr {max($channel_left, $right)}] }
    if {$left >= $centre_x} { set channel_right [expr {min($channel_right, $left)}] }
  } else {
    set strip_low [expr {max($strip_low, $high)}]
  }
}
set strip_low [expr {$strip_low + 2}]
set strip_high [expr {$strip_high - 2}]
set north_low [expr {$channel_left + 0.5}]
set north_high [expr {$channel_right - 0.5}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set_io_pin_constraint -region left:$strip_low-$strip_high \
  -pin_names [port_names {alloc_* enq_*}]
set_io_pin_constraint -region right:$strip_low-$strip_high \
  -pin_names [port_names {deq_* free_*}]
set_io_pin_constraint -region top:$north_low-$north_high \
  -pin_names [port_names {apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}]
