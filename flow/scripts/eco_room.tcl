# room for the late change: the lower half of the gap east of the state memory is
# filled to at most ECO_ROOM_DENSITY percent, so that spare cells fit beside it;
# the blockage comes after the taps, which would otherwise cut their rows at it,
# and keeps 1 um clear of the end caps beside the macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round(($::env(MACRO_ROWS_HALO_X) + 1.0) * $dbu)}]

set state ""
set east [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[string match $::env(STATE_MACRO_PATTERN) [$inst getName]]} {
    set state $inst
  }
}
set state_box [$state getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left [[$inst getBBox] xMin]
  if {$left > [$state_box xMax] && $left < $east} {
    set east $left
  }
}

set room [odb::dbBlockage_create $block \
  [expr {[$state_box xMax] + $halo}] [$state_box yMin] \
  [expr {$east - $halo}] [expr {([$state_box yMin] + [$state_box yMax]) / 2}]]
$room setMaxDensity $::env(ECO_ROOM_DENSITY)
utl::info FLW 913 "room for spare cells east of [$state getName], filled to at most $::env(ECO_ROOM_DENSITY)%"
