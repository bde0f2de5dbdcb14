# giglio_pfc ECO: loading the routed top and the netlist edits that both ECO sessions make

# The routed database with its extracted parasitics and one mode's constraints. The parasitics
# are read before the constraints, because the port budgets count from the mean clock arrival
# of the routed tree.
proc load_routed {odb spef sdc} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}

# isOutputSignal is false on a clock buffer's output, so the pin's direction is read instead.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

# The port that a net comes from through buffers, or the empty string
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The pin of a clock mux that takes scan_clk
proc mux_scan_input {mux} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $mux/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [source_port [$iterm getNet]] eq "scan_clk"} {
        return $iterm
      }
    }
  }
  utl::error FLW 940 "scan_clk does not reach $mux"
}

# The net that a clock mux's cells drive out of the mux
proc mux_output {mux} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $mux/* [$inst getName]]} continue
    set net [output_net $inst]
    foreach load [$net getITerms] {
      if {![string match $mux/* [[$load getInst] getName]]} { return $net }
    }
  }
  utl::error FLW 941 "no clock leaves $mux"
}

# Register clock pins below a clock net, through buffers and clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|ICG)} $master] && [output_net $inst] ne "NULL"} {
      lappend sinks {*}[tree_sinks [output_net $inst]]
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The timing pin of a database pin
proc sta_pin {iterm} {
  sta::find_pin [$iterm getName]
}

# Mean arrival at SS of the pins that the clock reaches
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 944 "no clock reaches the [llength $iterms] pins"
  }
  expr {$sum / $count}
}

# A name for a new cell, PREFIX_N, that neither a cell nor a net of the database (NAME_net) has
# taken yet: a second round runs on a database that already holds the first round's cells.
set ::eco_cells 0
proc eco_name {prefix} {
  set block [ord::get_db_block]
  while {1} {
    set name ${prefix}_[incr ::eco_cells]
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} { return $name }
  }
}

# A new cell of the master between a load pin and its net, placed at the pin. The new cell's
# input takes the old net.
proc insert_before {iterm master prefix} {
  set block [ord::get_db_block]
  set name [eco_name $prefix]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# A net of the memory links, between a link port and a partition's lane or clock pin. The links
# are timed by their skew to the forwarded clock, so the ECO leaves their nets as they are.
proc link_net {net} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^ch[0-9]_(rx|tx)} [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock] && [regexp {^(rx_|tx_|txc)} [[$iterm getMTerm] getName]]} { return 1 }
  }
  return 0
}

# Hold delay cells and their delay at FF into one load, in ps. At SS each takes about twice as
# long.
set ::hold_cells {HB4xp67_ASAP7_75t_R 36 HB3xp67_ASAP7_75t_R 28 HB2xp67_ASAP7_75t_R 20 HB1xp67_ASAP7_75t_R 13}

# The largest hold cell that the need calls for and the setup slack allows, or the empty string
proc hold_cell {need setup} {
  set chosen ""
  foreach {master delay} $::hold_cells {
    if {$setup - 2.2 * $delay < 15.0} continue
    set chosen $master
    if {$delay <= $need} break
  }
  return $chosen
}

# The register and macro pins whose hold slack is under the margin, each with its slack in ps
proc hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    if {[catch {sta::sta_to_db_pin [get_property $path endpoint]} iterm] || $iterm eq "NULL"} continue
    lappend misses $iterm [get_property $path slack]
  }
  return $misses
}

# Setup slack at a pin in ps, the worst of every corner
proc setup_slack {iterm} {
  get_property [sta_pin $iterm] slack_max
}

# Shift hold plan
# Each endpoint that still misses hold in shift gets a delay need in FF ps, written to the plan
# as a hold line; the needs are returned. A miss at SS needs half as much at FF, since the cells
# take about twice as long there. Paths from the top's input ports are given port_margin, and
# the others margin (see eco_third_shift.tcl).
proc write_shift_needs {plan {margin 5.0} {port_margin ""}} {
  if {$port_margin eq ""} { set port_margin $margin }
  set needs {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max [expr {max($margin, $port_margin)}] -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
      set limit [expr {[[get_property $path startpoint] is_top_level_port] ? $port_margin : $margin}]
      set need [expr {$limit - [get_property $path slack]}]
      if {$need <= 0.0} continue
      if {$corner eq "slow"} {
        set need [expr {$need / 2.0}]
      }
      set name [$iterm getName]
      if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
        dict set needs $name $need
      }
    }
  }
  dict for {name need} $needs {
    puts $plan [format "hold %s %.1f" $name $need]
  }
  return $needs
}

# Hold in function mode
# Delay cells go in front of every endpoint that misses hold by rounds, one cell per endpoint
# and round, and only where setup at SS keeps 15 ps after twice the cell's FF delay. New nets
# carry no parasitics in the session, so each round is timed again before the next. Returns a
# dict: added, the FF delay given to each pin, and blocked, the pins that setup left as they were.
proc hold_rounds {margin} {
  set added {}
  set blocked {}
  for {set round 1} {$round <= 8} {incr round} {
    set count 0
    foreach {iterm slack} [hold_misses $margin] {
      if {[$iterm getNet] eq "NULL"} {
        utl::warn FLW 951 "hold endpoint [$iterm getName] has no net in the database"
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [link_net [$iterm getNet]]} continue
      set master [hold_cell [expr {$margin - $slack}] [setup_slack $iterm]]
      if {$master eq ""} {
        dict set blocked [$iterm getName] $slack
        continue
      }
      insert_before $iterm $master eco_hold
      dict incr added [$iterm getName] [dict get $::hold_cells $master]
      incr count
    }
    puts "Hold round $round: $count delay cells"
    if {$count == 0} break
  }
  dict create added $added blocked $blocked
}

# Shift mode's own misses, from a plan's needs
# Only what the function mode cells have not already given is added, by the same rule.
proc shift_hold {needs added blocked} {
  set block [ord::get_db_block]
  set cells 0
  dict for {name need} $needs {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 943 "shift plan names $name, which is not in the database"
    }
    if {[link_net [$iterm getNet]]} continue
    if {[dict exists $added $name]} {
      set need [expr {$need - [dict get $added $name]}]
    }
    while {$need > 0.0} {
      set master [hold_cell $need [setup_slack $iterm]]
      if {$master eq ""} {
        dict set blocked $name shift
        break
      }
      insert_before $iterm $master eco_hold
      set need [expr {$need - [dict get $::hold_cells $master]}]
      incr cells
    }
  }
  puts "Shift hold: $cells delay cells"
  dict for {name slack} $blocked {
    puts "Hold: $name left at $slack, setup has no room"
  }
}

# A buffer of the master at (x, y), in dbu, that takes the given load pins off the net and drives
# them from a net of its own, of the same signal type
proc add_repeater {net loads master x y prefix} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name $prefix]]
  set output [odb::dbNet_create $block [$cell getName]_net]
  $output setSigType [$net getSigType]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# The start of an ECO session on the routed database of ECO_BASE in one mode: its timing, no
# fill, the masters and origins of every cell (eco_snapshot, eco_route.tcl), and the incremental
# global route begun. Returns the snapshot, which tells new, resized and moved cells from the
# rest after the edits.
proc eco_open {sdc} {
  load_routed $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.spef $sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  remove_fillers
  set before [eco_snapshot]
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  return $before
}

# Delay cells of the master ahead of a clock pin, one at a time at the far end of the chain,
# while the pin's mean arrival at SS is more than SHARE of a cell short of the target, up to LIMIT
# cells. Returns the count, the arrival before and the arrival after.
proc delay_to_target {pin target master limit {share 0.5}} {
  set arrival [mean_arrival [list $pin]]
  set start $arrival
  set input $pin
  set cells 0
  set step 0.0
  while {$target - $arrival > $step * $share && $cells < $limit} {
    set cell [insert_before $input $master eco_partition_scan_clock]
    set input [$cell findITerm A]
    incr cells
    set last $arrival
    set arrival [mean_arrival [list $pin]]
    set step [expr {$arrival - $last}]
  }
  list $cells $start $arrival
}
