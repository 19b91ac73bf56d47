# banks in two rows of four around the strip, every pin edge facing it
set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qm_bank"} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    lappend banks [list $number $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  utl::error FLW 960 "expected eight qm_bank instances, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set width [expr {[$master getWidth] / $microns}]
set height [expr {[$master getHeight] / $microns}]

# columns centred on the die at one pitch, on a grid common to the sites and the
# M5 tracks, so that the top's M7 straps meet every bank alike
set grid 0.432
set channel $::env(BANK_CHANNEL)
set pitch [expr {round(($width + $channel) / $grid) * $grid}]
set row_width [expr {3 * $pitch + $width}]
set die_left [expr {[$die xMin] / $microns}]
set die_width [expr {[$die dx] / $microns}]
set left [expr {round(($die_left + ($die_width - $row_width) / 2) / $grid) * $grid}]

# the bank rows line the top and bottom of the core, and the strip lies between
# them; the lower row is mirrored so that its pins face up
set upper [expr {[$core yMax] / $microns - $height}]
set lower [expr {[$core yMin] / $microns}]
set strip [expr {$upper - $lower - $height}]
if {$strip < 20} {
  utl::error FLW 961 "bank rows of [format %.2f $height] um leave a strip of [format %.2f $strip] um"
}
utl::info FLW 962 [format "strip %.2f um between the bank rows" $strip]

foreach bank $banks {
  lassign $bank number inst
  set column [expr {$number % 4}]
  set x [expr {$left + $column * $pitch}]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower] -orientation MX
  }
}

foreach bank $banks {
  set inst [lindex $bank 1]
  set box [$inst getBBox]
  utl::info FLW 963 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}]]
}
