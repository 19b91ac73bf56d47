# late change on the routed bank: a free that finds its cell in state 0 and not
# claimed is still dropped, and is now reported on event code 6
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the global router keeps the routed block's guides while cells and nets change
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

proc register_named {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 921 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# registers and nets of the state pipeline's write stage
set code0 [register_named {u_state.evt_code[0]}]
set code1 [register_named {u_state.evt_code[1]}]
set code2 [register_named {u_state.evt_code[2]}]
set write_valid [register_named u_state.write_valid]
set modify_refill [register_named u_state.modify_refill]

set code0_next [pin_net $code0 D]
set code1_next [pin_net $code1 D]
set code2_next [pin_net $code2 D]
set valid_next [pin_net $write_valid D]
set not_refill [pin_net $modify_refill QN]

# the write stage's valid input already carries the reset, and a valid update
# that is not a refill reports no event only when it is such a free
set stale_cells {
  eco_stale_idle   NOR3x1_ASAP7_75t_R
  eco_stale_free   AND3x1_ASAP7_75t_R
  eco_stale_code1  OR2x2_ASAP7_75t_R
  eco_stale_code2  OR2x2_ASAP7_75t_R
}

# the new cells go beside the event logic of the state pipeline, east of the
# state macro, where the frozen floorplan left room for them
set near {}
foreach iterm [$code1_next getITerms] {
  if {[$iterm isOutputSignal]} {
    set near [[$iterm getInst] getLocation]
  }
}
set new_insts {}
foreach {name master_name} $stale_cells {
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $near 0] [lindex $near 1]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  # a net named like its driver would confuse the readers of the parasitics
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
}

proc eco_connect {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  [$inst findITerm $pin] connect $net
}

set idle [$block findNet eco_stale_idle_out]
set stale [$block findNet eco_stale_free_out]
eco_connect eco_stale_idle A $code0_next
eco_connect eco_stale_idle B $code1_next
eco_connect eco_stale_idle C $code2_next
eco_connect eco_stale_free A $idle
eco_connect eco_stale_free B $valid_next
eco_connect eco_stale_free C $not_refill
eco_connect eco_stale_code1 A $code1_next
eco_connect eco_stale_code1 B $stale
eco_connect eco_stale_code2 A $code2_next
eco_connect eco_stale_code2 B $stale

# code 6 sets bits 1 and 2 of the event register
[$code1 findITerm D] disconnect
[$code1 findITerm D] connect [$block findNet eco_stale_code1_out]
[$code2 findITerm D] disconnect
[$code2 findITerm D] connect [$block findNet eco_stale_code2_out]

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# legalize the new cells alone: every other cell is locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  utl::info FLW 922 "[$inst getName] at [$inst getLocation]"
}

# route the changed nets: their old wires are removed and the router adds the
# new connections to the routed block
foreach net [list $code1_next $code2_next $code0_next $valid_next $not_refill $idle $stale \
                  [$block findNet eco_stale_code1_out] [$block findNet eco_stale_code2_out]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
