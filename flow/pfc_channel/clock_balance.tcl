# pfc_channel tree finishing and timing repair, after the tree builder
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Nets below a clock net, through buffers and inverters, that clock flops
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} { incr registers }
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[leaf_nets $output] }
    }
  }
  if {$registers > 0} { lappend leaves $net }
  return $leaves
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] left bottom
    incr x $left
    incr y $bottom
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Slot macro clocks
# Each macro clock pin gets a buffer of its own beside the pin, fed from the input of the nearest
# register leaf of its own clock, so it sees about that leaf's latency. Hung on the leaf itself,
# the write clocks of three macros shared one return clock leaf 35 to 118 um from them: at FF
# their pins saw 438 ps of slew and 193 ps of wire, which cost 32.7 ps of hold on 99 write
# address and data pins and left the leaf's own registers at 151 ps of slew at TT.
set macro_clock_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::slot_macro_clocks {
  lassign $entry name pin root
  set macro [$block findInst $name]
  set iterm [$macro findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [leaf_nets [$block findNet $root]] {
    lassign [[driver_of $net] getLocation] left bottom
    set distance [expr {abs($left - $x) + abs($bottom - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set leaf [driver_of [lindex $best 1]]
  set buffer [odb::dbInst_create $block $macro_clock_buffer slot_macro_clock_[incr index]]
  set net [odb::dbNet_create $block slot_macro_clock_[set index]_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Past the macro's end nearer the pin; detailed placement moves it clear of the halo.
  set box [$macro getBBox]
  $buffer setLocation $x [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 2000 : [$box yMax] + 2000}]
  $buffer setPlacementStatus PLACED
  puts "Slot macro clock $name/$pin: [$buffer getName] beside the pin, fed with leaf [$leaf getName] ([expr {[lindex $best 0] / 1000.0}] um away)"
}

# Request link leaf
# The 49 launch flops and the txc forward cell share one leaf buffer at the centre of the launch
# cluster, which takes the place of the leaves that the tree builder gave them. It is large,
# because a slow edge at the flops stretches their falling output more than their rising one.
set forward [$block findInst u_txc_forward/u_forward]
set loads {}
foreach inst [$block getInsts] {
  if {[string match *u_request_link/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend loads [$inst findITerm CLK]
  }
}
set old_leaves {}
foreach iterm $loads {
  dict incr old_leaves [driver_of [$iterm getNet]]
}
lappend loads [$forward findITerm A]
set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $old_leaves] 0]
set leaf [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] txc_leaf]
set leaf_net [odb::dbNet_create $block txc_leaf_clock]
$leaf_net setSigType CLOCK
[$leaf findITerm A] connect [[$main findITerm A] getNet]
[$leaf findITerm Y] connect $leaf_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $leaf_net
}
$leaf setLocation {*}[centre [lrange $loads 0 end-1]]
$leaf setPlacementStatus PLACED
dict for {inst count} $old_leaves {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "Request link leaf: [llength $loads] loads on [[$leaf getMaster] getName], [dict size $old_leaves] tree leaves replaced"

# Branch balance
# The tree builder balances gated branches and the capture sub-tree against the free registers
# only roughly: at SS the queue's gated branches came some 60 ps early and the capture flops
# 36 ps late. Each branch more than 10 ps off is moved towards the mean of its clock's free
# flops. An early one gets delay cells in front of its input, a late one hangs from an earlier
# net of the tree.
set ::ladder {BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ::inserted 0
set ::clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set ::clock_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Flops below a clock net, through buffers, inverters and clock gates
proc branch_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend flops [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB|ICG)} $master] && [output_net $inst] ne "NULL"} {
      lappend flops {*}[branch_flops [output_net $inst]]
    }
  }
  return $flops
}

# Mean latency at SS of the named flops, each at its active edge
proc mean_latency {names} {
  set values {}
  foreach name $names {
    set pin [dict get $::clock_pins $name]
    if {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend values [expr {([get_property $pin arrival_min_fall] + [get_property $pin arrival_max_fall]) / 2.0 - 469.0}]
    } else {
      lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Puts a cell of the master between a net and the given loads of it, next to the first load
proc insert_cell {loads master} {
  set block [ord::get_db_block]
  set name clock_balance_[incr ::inserted]
  set net [[lindex $loads 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $cell setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

# Takes out a cell that insert_cell put in
proc remove_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm $loads { $iterm disconnect }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  foreach iterm $loads { $iterm connect $input }
}

# Delay cells in front of a branch input, each the ladder's best, while they bring it nearer
proc delay_branch {iterm flops target} {
  set mean [mean_latency $flops]
  while {$target - $mean > 5.0} {
    set cell [insert_cell [list $iterm] [lindex $::ladder 0]]
    set best {}
    foreach master $::ladder {
      $cell swapMaster [[ord::get_db] findMaster $master]
      lappend best [list [expr {abs($target - [mean_latency $flops])}] $master]
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $best] 0 1]]
    set now [mean_latency $flops]
    if {abs($target - $now) >= abs($target - $mean)} {
      remove_cell $cell
      break
    }
    set mean $now
  }
  return $mean
}

# Hangs a late branch input from the earlier net of the tree that best makes up its delay
proc lift_branch {iterm flops target} {
  set late [expr {[mean_latency $flops] - $target}]
  set net [$iterm getNet]
  set here [get_property [get_pins -of_objects [get_cells [[driver_of $net] getName]] -filter "direction == output"] arrival_max_rise]
  set best [list $late $net]
  set driver [driver_of $net]
  while {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
    set there [get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"] arrival_max_rise]
    set error [expr {abs($late - ($here - $there))}]
    if {$error < abs([lindex $best 0])} { set best [list $error $net] }
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $best 1]
  while {[llength [$old getITerms]] == 1} {
    set driver [driver_of $old]
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $up
  }
}

# The request queue's address clock gates take their enable through ten levels of the queue's
# insert logic and have 72 to 83 ps of setup of their own, which missed by 46 ps at SS once routed.
# Their registers only feed the head select and the neighbour compare, with over 200 ps to spare,
# so those branches are balanced 40 ps after the free flops and the gates see the clock that much
# later.
set address_skew 40.0

foreach clock {core_clk rx_clk} {
  set gates {}
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
    if {$clock in [lmap object [get_property $pin clocks] { get_name $object }]} { lappend gates $pin }
  }
  if {$clock eq "rx_clk"} {
    lappend gates [get_pins rx_capture_root/A]
  }
  set branches {}
  set branched {}
  foreach pin $gates {
    set iterm [sta::sta_to_db_pin $pin]
    dict set branches $pin [branch_flops [output_net [$iterm getInst]]]
    foreach name [dict get $branches $pin] { dict set branched $name 1 }
  }
  set free [lmap name $flops { expr {[dict exists $branched $name] ? [continue] : $name} }]
  set target [mean_latency $free]
  foreach pin $gates {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [dict get $branches $pin]
    set goal $target
    if {[string match *u_address_gate* [[$iterm getInst] getName]]} {
      set goal [expr {$target + $address_skew}]
    }
    set offset [expr {[mean_latency $branch] - $goal}]
    if {$offset < -10.0} {
      delay_branch $iterm $branch $goal
    } elseif {$offset > 10.0} {
      lift_branch $iterm $branch $goal
      estimate_parasitics -placement
      delay_branch $iterm $branch $goal
    }
    puts [format "Branch %s: %+.1f ps from its goal, now %+.1f from the free flops" [[$iterm getInst] getName] $offset [expr {[mean_latency $branch] - $target}]]
  }
  estimate_parasitics -placement
}

# Link reset flag
# The address gates' worst enables start at the core side's link reset flag, whose own input
# comes from a synchronizer with most of the cycle to spare. It hangs from the earlier net of the
# tree that comes nearest 40 ps ahead of its leaf.
foreach inst [$block getInsts] {
  if {[string match *u_link_control.link_in_reset* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set before [mean_latency [list $name]]
    lift_branch [$inst findITerm CLK] [list $name] [expr {$before - 40.0}]
    estimate_parasitics -placement
    puts [format "Link reset flag %s: %.1f ps, now %.1f" $name $before [mean_latency [list $name]]]
  }
}

# Return clock insertion
# The return clock must reach its registers 350 ps after the pin at SS. Delay cells at its root
# make up what the tree falls short of, and being shared by every sink they add no skew.
proc root_net {mux} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $mux/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![string match $mux/* [[$load getInst] getName]]} { return [$iterm getNet] }
      }
    }
  }
  return NULL
}

source /opt/signoff/sdc.tcl
set target 350.0
set root [root_net u_rx_clock_mux]
set padding 0
set mean [mean_clock_arrival rx_clk slow]
puts [format "Return clock: mean arrival %.1f ps at SS from the tree" $mean]
while {$target - $mean > 5.0} {
  set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set cell [insert_cell $loads [lindex $::ladder 0]]
  $cell setLocation {*}[[driver_of $root] getLocation]
  estimate_parasitics -placement
  set best {}
  foreach master $::ladder {
    $cell swapMaster [$db findMaster $master]
    lappend best [list [expr {abs($target - [mean_clock_arrival rx_clk slow])}] $master]
  }
  $cell swapMaster [$db findMaster [lindex [lsort -real -index 0 $best] 0 1]]
  incr padding
  set mean [mean_clock_arrival rx_clk slow]
}
estimate_parasitics -placement
puts [format "Return clock: %d delay cells at the root, mean arrival %.1f ps at SS" $padding [mean_clock_arrival rx_clk slow]]
puts [format "Core clock: mean arrival %.1f ps at SS" [mean_clock_arrival core_clk slow]]

# Scan input delay
# In shift mode scan_in meets the first register of its chain with no logic between, and its
# input delay counts from the mean clock arrival of all registers. A chain that started on the
# return clock's tree, padded to 350 ps at its root, missed hold by 118 ps at SS. Each scan input
# gets delay cells in front of its first register for that register's lag behind the mean, plus
# 55 ps for the flop's hold time, the hold uncertainty and the scan side of the clock muxes, which
# this mode can't time. An HB4xp67 gives about 60 ps at SS and scales with the registers' clock at
# FF, and the chains' setup has 4.5 ns to spare.
set registers [lmap name [dict keys $::clock_pins] {
  expr {[regexp {^(SDF|DFF)} [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}
}]
set registers_mean [mean_latency $registers]
set delay_master [$db findMaster HB4xp67_ASAP7_75t_R]
set scan_delays 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} continue
  set first ""
  set net [$bterm getNet]
  while {$first eq "" && $net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set first $iterm
      } elseif {[regexp {^BUF} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {$first eq ""} {
    utl::error FLW 914 "[$bterm getName] reaches no scan input through buffers"
  }
  set lag [expr {[mean_latency [list [[$first getInst] getName]]] - $registers_mean}]
  set cells [expr {max(0, int(ceil(($lag + 55.0) / 60.0)))}]

  # A chain that starts on a falling-edge register needs none: its hold is checked half a period
  # away, and its setup has only 500 ps after the 4.5 ns input delay.
  if {[string match SDFL* [[[$first getInst] getMaster] getName]]} {
    set cells 0
  }
  for {set count 0} {$count < $cells} {incr count} {
    set cell [odb::dbInst_create $block $delay_master scan_delay_[incr scan_delays]]
    set output [odb::dbNet_create $block scan_delay_${scan_delays}_out]
    [$cell findITerm A] connect [$first getNet]
    $first disconnect
    $first connect $output
    [$cell findITerm Y] connect $output
    $cell setLocation {*}[[$first getInst] getLocation]
    $cell setPlacementStatus PLACED
  }
  puts [format "Scan input %s: first register %+.1f ps from the mean, %d delay cells" [$bterm getName] $lag $cells]
}
estimate_parasitics -placement

# Supplies of the new cells
# The forward cell is held again. The launch flops stay free, because hold repair must be able
# to delay the scan path into them, and no repair move on their own paths changes them.
global_connect
$forward setDoNotTouch 1

# Timing repair with the tree's latencies
# The port budgets count from the mean clock arrival, so the SDC is read again now that the tree
# exists, which also drops txc's placement latency.
detailed_placement
unset_clock_latency [get_clocks txc]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# With both corners loaded, txc's latency mixes them and the lanes read hundreds of ps wrong.
# The lanes are held cells and are judged one corner at a time (lane_skew.tcl), so this session
# leaves them out of repair.
set_false_path -to [get_ports tx_lane*]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
