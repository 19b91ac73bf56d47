# the flow's port buffering skips inputs held by case analysis, so each of these
# that drives anything gets a buffer at its pin here, ahead of the repair that
# builds its tree
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(CASE_PORT_BUFFER) cell input output
set master [[ord::get_db] findMaster $cell]

foreach name $::env(CASE_PORTS) {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  [$buffer findITerm $input] connect $net
  [$buffer findITerm $output] connect $buffered
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 940 "$name buffered by ${name}_buffer"
}
global_connect
