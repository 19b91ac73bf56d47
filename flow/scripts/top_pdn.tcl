# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip: rails and the block-level straps on M5 and M6
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# die-wide straps over banks and strip. The drop check feeds each bank's whole
# current (about 44 mA) into its M6 pins at their middle, so a VSS and a VDD strap
# on M7 pass 0.5 um apart on either side of that point in every bank, at a
# sixteenth of the bank pitch. M8 and M9 carry only supply and are at most 2 um
# wide with 1 um between wide straps, so both are filled with 2 um straps of
# alternate rails; on M9 seven pairs span the 50 um between a rail's bumps.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
set bank_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qm_bank"} continue
  lappend bank_x [expr {[[$inst getBBox] xMin] / $dbu}]
  set bank_master [$inst getMaster]
}
set bank_x [lsort -real -unique $bank_x]
set bank_pitch [expr {[lindex $bank_x 1] - [lindex $bank_x 0]}]
set pin_box [lindex [[lindex [[$bank_master findMTerm VDD] getMPins] 0] getGeometry] 0]
set pin_middle [expr {[lindex $bank_x 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

set m7_width 0.544
set m7_gap 0.5
set m7_pitch [expr {$bank_pitch / 16}]
set m7_offset [expr {fmod($pin_middle - ($m7_width + $m7_gap) / 2 - $core_x, $m7_pitch)}]
utl::info FLW 980 [format "M7 pairs every %.3f um, the first VSS strap at %.3f um" $m7_pitch [expr {$core_x + $m7_offset}]]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_gap -pitch [format %.3f $m7_pitch] \
  -offset [format %.3f $m7_offset] -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0 -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.57 -pitch 7.14 -offset 2.26 -starts_with GROUND -extend_to_boundary

# vias: default arrays between M6 and M7 and between M8 and M9 break the cut spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks: their M6 supply pins join the M7 straps that cross them, and the halo keeps
# the strip straps off their pin edges
define_pdn_grid -name bank -macro -cells qm_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
