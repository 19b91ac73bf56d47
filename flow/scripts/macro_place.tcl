# register files in one row along the top edge of the core, upright with their pins
# facing west, the state memory in the middle and two link memories on each side
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]

set state {}
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[string match $::env(STATE_MACRO_PATTERN) [$inst getName]]} {
    lappend state $inst
  } else {
    lappend links [list [$inst getName] $inst]
  }
}
if {[llength $state] != 1 || [llength $links] != 4} {
  utl::error FLW 910 "expected one state and four link register files, found [llength $state] and [llength $links]"
}
set links [lmap entry [lsort -dictionary -index 0 $links] { lindex $entry 1 }]
set order [list [lindex $links 0] [lindex $links 1] [lindex $state 0] [lindex $links 2] [lindex $links 3]]

# equal gaps, one of them west of the first macro for its pins; the last macro is
# flush with the east edge, so that no short row is left there without a tap
set macro_width [[[lindex $order 0] getMaster] getWidth]
set macro_height [[[lindex $order 0] getMaster] getHeight]
set core_width [expr {[$core xMax] - [$core xMin]}]
set gap [expr {($core_width - 5 * $macro_width) / 5}]
set gap [expr {$gap - $gap % $site_width}]

# the pins on M4 stay on its tracks when the macro stands on a multiple of 2.16 um
set grid [expr {round(2.16 * $dbu)}]
set y [expr {[$core yMax] - $macro_height}]
set y [expr {$y - $y % $grid}]

set x [expr {[$core xMax] - 5 * $macro_width - 4 * $gap}]
set x [expr {$x - ($x - [$core xMin]) % $site_width}]

# each macro's west edge, where its M4 pins lie, stands on an M5 track and on
# the site grid; a macro one site off that grid left its pin column with router
# markers, so every position is taken down to the next common point
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set common $site_width
while {($common % $track_step) != 0} {
  set common [expr {$common + $site_width}]
}
set phase [expr {[$core xMin] % $site_width}]
while {($phase - $track_origin) % $track_step != 0} {
  set phase [expr {$phase + $site_width}]
}
foreach inst $order {
  set x [expr {$x - (($x - $phase) % $common)}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 911 [format "macro %s at %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set x [expr {$x + $macro_width + $gap}]
}
utl::info FLW 912 [format "macro gap %.3f um" [expr {$gap / double($dbu)}]]

