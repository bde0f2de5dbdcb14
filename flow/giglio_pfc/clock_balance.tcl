# giglio_pfc tree finishing and timing repair, after the tree builder
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# The net that a clock mux drives out of its wrapper
proc root_net {mux} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $mux/* [$inst getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![string match $mux/* [[$load getInst] getName]]} { return $net }
    }
  }
  utl::error FLW 915 "no clock leaves $mux"
}

# Nets below a clock net, through buffers and inverters, that clock flops
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} { incr flops }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      lappend leaves {*}[leaf_nets [output_net $inst]]
    }
  }
  if {$flops > 0} { lappend leaves $net }
  return $leaves
}

# Flops below a clock net, through buffers, inverters and clock gates
proc branch_flops {net} {
  set flops {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend flops [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      lappend flops {*}[branch_flops [output_net $inst]]
    }
  }
  return $flops
}

# Latency of a clock at a pin at one corner, midway between early and late, in ps
proc pin_latency {pin clock {corner slow}} {
  set object [lindex [get_pins $pin] 0]
  get_property $object arrival_max_rise
  set vertex [lindex [$object vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock $corner]} { utl::error FLW 916 "$clock does not reach $pin" }
  sta::time_sta_ui [dict get $times $clock $corner]
}

proc mean_latency {flops {corner slow}} {
  set sum 0.0
  foreach name $flops {
    set sum [expr {$sum + [pin_latency $name/CLK core_clk $corner]}]
  }
  expr {$sum / [llength $flops]}
}

# Puts a cell of the master between a net and the given loads of it, next to the first load
proc insert_cell {loads master} {
  set block [ord::get_db_block]
  set name clock_balance_[incr ::inserted]
  set net [[lindex $loads 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc remove_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# Delay cells go in by rounds, one in front of each branch that is still short. Every master of
# the ladder is tried on all of a round's cells at once and timed only after parasitics are
# estimated again, because a swap drops the wire parasitics of the cell's nets and a branch then
# reads up to 100 ps early. Each branch keeps the slowest master that leaves it within 5 ps of its
# target, and a cell that overshoots with every master is taken out again. A request is a list of
# loads, a target in ps and the command that measures it.
set ::ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx4_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ::inserted 0
proc match_delays {requests} {
  set active $requests
  for {set round 0} {$round < 6 && [llength $active]} {incr round} {
    set cells {}
    foreach request $active {
      lassign $request loads target measure
      if {$target - [uplevel #0 $measure] <= 5.0} continue
      lappend cells [list [insert_cell $loads [lindex $::ladder 0]] $target $measure {}]
    }
    if {![llength $cells]} break
    foreach master $::ladder {
      foreach entry $cells {
        [lindex $entry 0] swapMaster [[ord::get_db] findMaster $master]
      }
      estimate_parasitics -placement
      set timed {}
      foreach entry $cells {
        lassign $entry cell target measure kept
        set latency [uplevel #0 $measure]
        if {$latency <= $target + 5.0 && ($kept eq {} || $latency > [lindex $kept 1])} {
          set kept [list $master $latency]
        }
        lappend timed [list $cell $target $measure $kept]
      }
      set cells $timed
    }
    set active {}
    foreach entry $cells {
      lassign $entry cell target measure kept
      if {$kept eq {}} {
        remove_cell $cell
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster [lindex $kept 0]]
      lappend active [list [list [$cell findITerm A]] $target $measure]
    }
    estimate_parasitics -placement
    puts [format "Delay round %d: %d cells kept" [expr {$round + 1}] [llength $active]]
  }
}

set core_root [root_net u_core_clock_mux]
set core_flops {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[is_flop $inst]} { lappend core_flops [$inst getName] }
}

# Descriptor macro clocks
# Each macro clock pin joins the nearest register leaf of the core tree, so it is clocked with
# the registers around it.
set leaves [leaf_nets $core_root]
foreach entry $::macro_clocks {
  lassign $entry name pin net
  if {$pin ne "clk"} continue
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [[driver_of $leaf] getLocation] left bottom
    set distance [expr {abs($left - $x) + abs($bottom - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }
  $iterm connect [lindex $best 1]
  puts "Descriptor macro clock $name on [[lindex $best 1] getName]"
}

# Gated branches
# The tree builder balances the clock gates' branches against the free registers only roughly.
# Each early branch gets delay cells in front of its gate until it is within 5 ps. A late one hangs from
# the earlier net of the tree that best makes up the difference.
set gated {}
set branches {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set flops [branch_flops [output_net [$iterm getInst]]]
  if {![llength $flops]} continue
  lappend branches [list $iterm $flops]
  foreach name $flops { dict set gated $name 1 }
}
set free [lmap name $core_flops { expr {[dict exists $gated $name] ? [continue] : $name} }]
set free_mean [mean_latency $free]
puts [format "Core clock: %d free flops at %.1f ps, %d gated branches" [llength $free] $free_mean [llength $branches]]

# A late branch is moved up the buffer chain that feeds it. All late branches move together, and
# each goes back unless it came closer to the free flops once parasitics are estimated again,
# since its new driver can stand far from the gate.
proc lift_branch {iterm late} {
  set net [$iterm getNet]
  set here [get_property [get_pins [[driver_of $net] getName]/Y] arrival_max_rise]
  set best [list $late $net]
  set driver [driver_of $net]
  while {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set error [expr {abs($late - ($here - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]))}]
    if {$error < abs([lindex $best 0])} { set best [list $error $net] }
  }
  set old [$iterm getNet]
  if {[lindex $best 1] eq $old} return
  $iterm disconnect
  $iterm connect [lindex $best 1]
  return $old
}

proc remove_idle_buffers {name} {
  set net [[ord::get_db_block] findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $up
  }
}

set offsets {}
set lifted {}
foreach branch $branches {
  lassign $branch iterm flops
  set offset [expr {[mean_latency $flops] - $free_mean}]
  dict set offsets [[$iterm getInst] getName] $offset
  if {$offset > 10.0} {
    set old [lift_branch $iterm $offset]
    if {$old ne ""} { lappend lifted [list $iterm $old $flops $offset] }
  }
}
estimate_parasitics -placement
set idle {}
foreach entry $lifted {
  lassign $entry iterm old flops offset
  if {abs([mean_latency $flops] - $free_mean) >= abs($offset)} {
    $iterm disconnect
    $iterm connect $old
  } else {
    lappend idle [$old getName]
  }
}
foreach name [lsort -unique $idle] {
  remove_idle_buffers $name
}
puts "Late branches: [llength $lifted] moved up, [llength $idle] kept there"
estimate_parasitics -placement
match_delays [lmap branch $branches {
  lassign $branch iterm flops
  list [list $iterm] $free_mean [list mean_latency $flops]
}]
foreach branch $branches {
  lassign $branch iterm flops
  set name [[$iterm getInst] getName]
  puts [format "Branch %s: %+.1f ps from the free flops, now %+.1f" $name [dict get $offsets $name] [expr {[mean_latency $flops] - $free_mean}]]
}

# Core clock insertion
# Delay cells at the root, shared by every register and clock gate, bring the mean to the
# target. They add no skew. The partitions' branches leave the root ahead of them.
set core_target $::env(CORE_CLOCK_INSERTION)
set reference [lindex $free 0]/CLK
set offset [expr {[mean_clock_arrival core_clk slow] - [pin_latency $reference core_clk]}]
puts [format "Core clock mean %.1f ps against %.1f" [mean_clock_arrival core_clk slow] $core_target]
match_delays [list [list [input_loads $core_root] [expr {$core_target - $offset}] [list pin_latency $reference core_clk]]]

# Partition core clock branches
# One buffer below the core_clk port feeds a chain of large buffers to each partition's core_clk
# pin, one every CLOCK_REPEATER_DISTANCE, and delay cells ahead of the chain's last buffer bring
# the pin to the top's own mean arrival less the partition's own insertion, so that the two
# levels' sinks share one mean.
proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set partition_target [expr {[mean_clock_arrival core_clk slow] - $::env(PARTITION_CORE_INSERTION)}]
set repeater [$db findMaster $::env(CLOCK_REPEATER)]
set spacing [ord::microns_to_dbu $::env(CLOCK_REPEATER_DISTANCE)]
lassign [[driver_of $core_root] getLocation] root_x root_y
set root_x [[lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0] xMin]
set partition_root [odb::dbInst_create $block $repeater partition_clock_root]
[$partition_root findITerm A] connect $core_root
set partition_net [odb::dbNet_create $block partition_clock]
$partition_net setSigType CLOCK
[$partition_root findITerm Y] connect $partition_net
place_at $partition_root $root_x $root_y
set chains {}
foreach entry $::macro_clocks {
  lassign $entry name pin net
  if {$pin ne "core_clk"} continue
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set count [expr {max(1, round((abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($spacing)))}]
  set input $partition_net
  for {set k 1} {$k <= $count} {incr k} {
    set buffer [odb::dbInst_create $block $repeater ${name}_core_clock_buffer_$k]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_core_clock_$k]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
    place_at $buffer [expr {$root_x + ($pin_x - $root_x) * $k / ($count + 0.5)}] [expr {$root_y + ($pin_y - $root_y) * $k / ($count + 0.5)}]
  }
  $iterm connect $input
  lappend chains [list $name/$pin core_clk $buffer $partition_target]
}

# Return clocks
# Each port reaches its partition's rx_clk pin through delay cells and a buffer in the rows under
# the partition, which bring the pin to the target less the partition's own insertion.
set rx_target [expr {$::env(RX_CLOCK_INSERTION) - $::env(PARTITION_RX_INSERTION)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
foreach entry $::macro_clocks {
  lassign $entry name pin net
  if {$pin ne "rx_clk"} continue
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] ${name}_rx_clock_buffer]
  [$buffer findITerm A] connect [$block findNet $net]
  set output [odb::dbNet_create $block ${name}_rx_clock]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  place_at $buffer $pin_x [expr {$core_y + 2 * $row_height}]
  regexp {u_channel([0-3])} $name -> n
  lappend chains [list $name/$pin ch${n}_rx_clk $buffer $rx_target]
}

# Delay cells of the branches to the partitions
# The new buffers are legalized first, because their place moved the partitions' pins by up to
# 70 ps, and the delay cells go in ahead of each branch's last buffer.
detailed_placement
estimate_parasitics -placement
match_delays [lmap chain $chains {
  lassign $chain pin clock buffer target
  list [list [$buffer findITerm A]] $target [list pin_latency $pin $clock]
}]
detailed_placement
estimate_parasitics -placement
foreach chain $chains {
  lassign $chain pin clock buffer target
  puts [format "Delay for %s: %.1f ps against %.1f" $pin [pin_latency $pin $clock] $target]
}

# Figures at both corners
proc spread {pins clock corner} {
  set values [lsort -real [lmap pin $pins { pin_latency $pin $clock $corner }]]
  format "%.1f to %.1f, mean %.1f" [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach corner {slow fast} {
  puts "Core clock at $corner: flops [spread [lmap name $core_flops { expr {"$name/CLK"} }] core_clk $corner]"
  foreach chain $chains {
    lassign $chain pin clock buffer target
    puts [format "Partition clock %s at %s: %.1f ps, target at SS %.1f" $pin $corner [pin_latency $pin $clock $corner] $target]
  }
}

# Supplies of the new cells
global_connect
detailed_placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Timing repair with the tree's latencies
# The port budgets count from the mean clock arrival, so the SDC is read again now that the tree
# exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The partitions' views carry txc from core_clk with a rising delay of 2.4 ns at SS, against
# 0.41 ns in the partition's own timing, so every request lane reads 2.3 ns early against it.
# The lanes are held cells, matched by placement, and this session leaves them out of repair.
set_false_path -to [get_ports ch*_tx_lane*]

# Hold repair of the scan paths between leaves that the tree leaves apart needs more than the
# default fifth of the design in buffers: with margin it stopped at 11,992 (RSZ-0060).
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
