# every signal pin on the edge that faces the top's strip, the clock in its middle
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] eq "clk"} continue
  lappend pins [$bterm getName]
}
set_io_pin_constraint -region $::env(PIN_EDGE):* -pin_names $pins
set_io_pin_constraint -region [format "%s:%.3f-%.3f" $::env(PIN_EDGE) [expr {$middle - 1}] [expr {$middle + 1}]] -pin_names clk
