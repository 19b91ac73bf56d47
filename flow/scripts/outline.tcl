# die and core from the synthesized area, for the flow's initialize_floorplan
source [file dirname [info script]]/dont_use.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at the target utilization, with the taps counted at their spacing
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area / $aspect)}]
  set width [expr {$height * $aspect}]
  set rows [expr {$height / $row_height}]
  set taps [expr {$rows * (ceil($width / $::env(TAP_DISTANCE)) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# a frozen outline replaces the estimate from the synthesized area
if {[info exists ::env(OUTLINE_CORE_AREA)] && $::env(OUTLINE_CORE_AREA) ne ""} {
  set core_area $::env(OUTLINE_CORE_AREA)
  set height [expr {sqrt($core_area / $aspect)}]
  set width [expr {$height * $aspect}]
}

# every row segment between macros must be long enough to take a tap
set least_gap [expr {14.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]
set least_width [expr {$macro_width + $macro_count * ($least_gap + $site_width)}]
if {$width < $least_width} {
  utl::warn FLW 901 "core widened from [format %.2f $width] to [format %.2f $least_width] um for the macro row"
  set width $least_width
  set height [expr {$width / $aspect}]
}

# an even number of rows, so that a mirrored copy keeps its rails
set rows [expr {2 * int(ceil($height / $row_height / 2))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($width / $site_width))}]
set width [expr {$sites * $site_width}]

set margin [expr {$row_height * round($::env(OUTLINE_MARGIN) / $row_height)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

set taps [expr {$rows * (ceil($width / $::env(TAP_DISTANCE)) + 2)}]
set used [expr {($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]
utl::info FLW 902 [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $width $height $rows $cell_area $macro_area [expr {100 * $used}]]
