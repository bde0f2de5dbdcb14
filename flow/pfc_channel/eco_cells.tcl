# Session start and cell edits of the partition's ECO rounds

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# A new cell of the given master drives the given loads, placed at their centre or next to
# another cell, from the net given or else from the loads' own net.
proc drive_loads {name master loads {near NULL} {input ""}} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  if {$input eq ""} { set input $net }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType [$net getSigType]
  set x 0
  set y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $output
  }
  if {$near ne "NULL"} {
    set x [expr {[[$near getBBox] xMin] * [llength $loads]}]
    set y [expr {[[$near getBBox] yMin] * [llength $loads]}]
  }
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# A round's session: the routed database without its fill, the incremental global route
# started before any edit, and the extracted parasitics at both corners (the kit has one set of
# extraction rules, so both read the same SPEF). Returns every cell's master and origin before
# the edits.
proc eco_open {sdc spef} {
  load_design 6_final.odb $sdc
  remove_fillers
  set before [eco_snapshot]
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  return $before
}
