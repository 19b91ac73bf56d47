# die and core from the bank outline: two rows of four banks with the channels
# between them, and the strip between the rows
source [file dirname [info script]]/top_settings.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster qm_bank]
if {$bank eq "NULL"} {
  utl::error FLW 970 "no qm_bank master among the loaded views"
}
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# core width on the site grid, core height an even number of rows
# with a step of the bank placement grid (0.432 um) to spare at each end
set width [expr {4 * $bank_width + 3 * $::env(BANK_CHANNEL) + 2 * 0.432}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {2 * $bank_height + $::env(STRIP_HEIGHT)}]
set rows [expr {2 * int(ceil($height / $row_height / 2))}]
set height [expr {$rows * $row_height}]

set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
utl::info FLW 971 [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, banks %.3f x %.3f um" \
  $die_width $die_height $width $height $bank_width $bank_height]
