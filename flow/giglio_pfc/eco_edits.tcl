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

# A new cell of the master between a load pin and its net, placed at the pin. The new cell's
# input takes the old net.
set ::eco_cells 0
proc insert_before {iterm master prefix} {
  set block [ord::get_db_block]
  set name ${prefix}_[incr ::eco_cells]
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
