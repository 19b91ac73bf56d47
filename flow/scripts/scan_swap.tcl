# every plain flip-flop becomes its scan twin: DFFHQNxN to SDFHxN, both with an
# inverted output, so D to QN keeps its polarity; the scan input takes the D net
# until the chains are stitched after the first placement
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  if {[llength [lmap pattern $exclude { if {[string match $pattern $name]} { set pattern } else continue }]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    utl::error FLW 920 "no scan twin for $master_name"
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect $data
  incr swapped
}
utl::info FLW 921 "scan: $swapped flip-flops swapped for scan flip-flops, $kept left as they are"
