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

# Small clock gates
# The tree builder gives each clock gate a buffer tree of its own, even one of 20 flops, so the
# gate itself is clocked early: the merge's sample gates stood 266 ps before their flops' mean,
# which is what mc_ready's setup into their enables lost. A gate of at most SMALL_GATE_FLOPS flops
# behind buffers alone drives them itself at the size below, and the balance of gated branches
# further down then puts its delay cells ahead of the gate, where they give the enable the time.
set small_gate_flops 24
set small_gate_master ICGx5_ASAP7_75t_R
# A trial flattened the status counters' gates too, whose 24 flops span 63 to 78 um: their clock
# pins slewed over 100 ps at SS. Only gates whose flops lie within SMALL_GATE_SPAN um (half the
# box's perimeter) are flattened; the sample gates span 26 to 68 um.
set small_gate_span 45.0

# Half the perimeter of the box round some pins, in um
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc output_free {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# Flop clock pins and buffers below a net, or {} when anything else hangs on it. The tree
# builder's dummy loads, cells with no output net, count as buffers.
proc gate_tree {net} {
  set flops {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $inst]} {
      lappend flops $iterm
    } elseif {[output_free $inst]} {
      # A dummy load of the tree builder, which goes with the buffers
      lappend buffers $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set below ""
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { set below [$pin getNet] }
      }
      set tree [gate_tree $below]
      if {$tree eq {}} { return {} }
      lappend buffers $inst {*}[lindex $tree 1]
      lappend flops {*}[lindex $tree 0]
    } else {
      return {}
    }
  }
  list $flops $buffers
}

set flattened 0
set kept_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set tree [gate_tree $gclk]
  set flops [lindex $tree 0]
  set buffers [lindex $tree 1]
  if {$tree eq {} || [llength $flops] == 0 || [llength $flops] > $small_gate_flops} {
    dict incr kept_gates [expr {$tree eq {} ? "other loads" : ([llength $flops] == 0 ? "no flops" : "over $small_gate_flops flops")}]
    continue
  }
  if {![llength $buffers]} {
    dict incr kept_gates "no buffers"
    continue
  }
  if {[pin_span $flops] > $small_gate_span} {
    dict incr kept_gates "over $small_gate_span um"
    continue
  }
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $gclk
  }
  foreach buffer $buffers {
    set below NULL
    foreach pin [$buffer getITerms] {
      if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { set below [$pin getNet] }
    }
    odb::dbInst_destroy $buffer
    if {$below ne "NULL"} {
      odb::dbNet_destroy $below
    }
  }
  $inst swapMaster [$db findMaster $small_gate_master]
  incr flattened
}
puts "Small clock gates: $flattened drive their flops directly; kept: $kept_gates"
estimate_parasitics -placement

# Clock leaves
# A leaf that drives a long wire slews too much once routed: the first pass left 627 register
# clock pins over sign-off's 60 ps at TT, behind 152 leaves. Every buffer or gate whose register
# clock pins slew over LEAF_SLEW ps at SS on placement parasitics takes the largest size of its
# kind here, ahead of the balance.
set leaf_slew 60.0
set leaf_sizes {BUF BUFx16f_ASAP7_75t_L ICG ICGx5_ASAP7_75t_R}
set slow_leaves {}
set slews {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  lappend slews $slew
  if {$slew <= $leaf_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver NULL
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "OUTPUT"} { set driver [$load getInst] }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName] -> kind]} continue
  dict set slow_leaves $driver [dict get $leaf_sizes $kind]
}
set slews [lsort -real $slews]
puts [format "Clock pins: %d, slew at SS %.1f to %.1f ps, %d over %.0f ps" [llength $slews] [lindex $slews 0] [lindex $slews end] [llength [lmap s $slews { expr {$s > $leaf_slew ? 1 : [continue]} }]] $leaf_slew]
set sized 0
dict for {leaf master} $slow_leaves {
  if {[[$leaf getMaster] getName] eq $master} continue
  $leaf swapMaster [$db findMaster $master]
  incr sized
}
puts "Clock leaves: $sized of [dict size $slow_leaves] drivers sized up"
estimate_parasitics -placement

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
  # The first pass hung lane 3's macro at the end of a leaf's long wire (226 ps of slew at its
  # pin at FF, 100 ps of wire), so each macro gets a buffer of its own at the pin.
  insert_cell [list $iterm] BUFx12f_ASAP7_75t_L
  puts "Descriptor macro clock $name on [[lindex $best 1] getName], through its own buffer"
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

# Register tree
# The tree builder's latency balancing is off (-no_insertion_delay, see config.mk). With it, the
# third pass hung lane 3's gates at the end of chains of up to five delay buffers, 120 to 200 ps
# after the free flops, at a mean of 699 ps. Without it, the gates' tree and the register tree
# leave the root side by side (clock.tcl puts the free flops below a root of their own), the free
# flops come at about 400 ps, and every gated branch comes its gate and sub-tree later (+42 to
# +247 ps, median +122 ps, in a trial on the third pass's placement). Delay cells ahead of the
# register tree's root bring the free flops to the
# REGISTER_TREE_QUANTILE of the branches' offsets, since they are shared and add no skew. Most
# branches are then early and take delay cells of their own below, and only the rest move to
# earlier nets.
set register_tree_quantile 0.9
set regs_root [$block findInst core_register_root]
if {$regs_root eq "NULL"} { utl::error FLW 918 "no register tree below [$core_root getName]" }
set offsets [lsort -real [lmap branch $branches {
  expr {[mean_latency [lindex $branch 1]] - $free_mean}
}]]
set lead [lindex $offsets [expr {int([llength $offsets] * $register_tree_quantile)}]]
puts [format "Register tree: branches %+.1f to %+.1f ps from the free flops, root delayed by %.1f ps" \
  [lindex $offsets 0] [lindex $offsets end] $lead]
if {$lead > 5.0} {
  match_delays [list [list [list [$regs_root findITerm A]] [expr {$free_mean + $lead}] [list mean_latency $free]]]
  set free_mean [mean_latency $free]
  puts [format "Register tree: free flops now at %.1f ps" $free_mean]
}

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

# A late branch or register often hangs from the end of a chain of the tree builder's delay
# buffers that runs from a leaf far away (the status counter 18's gate: four BUFx8 over 97 um,
# 90 ps late), so moving it up that chain only lengthens its wire. It moves instead to the net of
# the free tree whose driver stands within REHANG_RADIUS um and comes latest while still ahead of
# its target by the allowance for the new wire; the delay cells below then make up the rest. Only
# a pin that already hangs from the free tree moves, so that no gate is bypassed.
set ::rehang_radius 30.0
set ::rehang_allowance 10.0
proc free_tree_nets {root} {
  set nets {}
  set stack [list $root]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { lappend stack [$pin getNet] }
      }
    }
  }
  return $nets
}

proc rehang {iterm late} {
  set old [$iterm getNet]
  if {![dict exists $::free_nets $old]} {
    return [lift_branch $iterm $late]
  }
  set target [expr {[get_property [sta::find_pin [$iterm getName]] arrival_max_rise] - $late - $::rehang_allowance}]
  lassign [$iterm getAvgXY] found x y
  set radius [ord::microns_to_dbu $::rehang_radius]
  set best ""
  set best_arrival 0.0
  dict for {net unused} $::free_nets {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $radius} continue
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    if {$arrival > $target} continue
    if {$best eq "" || $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq "" || $best eq $old} {
    return [lift_branch $iterm $late]
  }
  $iterm disconnect
  $iterm connect $best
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
set ::free_nets [free_tree_nets $core_root]
foreach branch $branches {
  lassign $branch iterm flops
  set offset [expr {[mean_latency $flops] - $free_mean}]
  dict set offsets [[$iterm getInst] getName] $offset
  if {$offset > 10.0} {
    set old [rehang $iterm $offset]
    if {$old ne ""} { lappend lifted [list $iterm $old $flops $offset] }
  }
}
estimate_parasitics -placement
set idle {}
foreach entry $lifted {
  lassign $entry iterm old flops offset
  set now [expr {[mean_latency $flops] - $free_mean}]
  if {$now > 5.0 && abs($now) >= abs($offset)} {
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

# Port registers
# Sign-off holds every register on a port path within 5% of the period (46.9 ps) of its clock's
# mean at every corner, and the plan within 25 ps. The first pass left 42 core_clk port
# registers up to 78 ps off. Each one over PORT_WINDOW ps early at SS gets a delay cell at its
# clock pin, and each one as late moves up the buffer chain that feeds it.
set port_window 15.0
set port_flops {}
set core_flop_set {}
foreach name $core_flops { dict set core_flop_set $name 1 }
# Flops reached from a net through logic, forward from an input or back from an output
proc port_cone {net forward seen_name flops_name} {
  upvar 1 $seen_name seen $flops_name flops
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set io [$iterm getIoType]
      if {$forward ? $io ne "INPUT" : $io ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[$inst isBlock]} continue
      if {[is_flop $inst]} {
        dict set flops [$inst getName] 1
        continue
      }
      foreach pin [$inst getITerms] {
        set next [$pin getNet]
        if {$next eq "NULL" || [$pin getIoType] ne ($forward ? "OUTPUT" : "INPUT")} continue
        lappend stack $next
      }
    }
  }
}
set seen_forward {}
set seen_back {}
set cone {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(scan_|test_mode|ch[0-9]_(rx|tx)|core_clk|apb_clk)} $name] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    port_cone [$bterm getNet] 1 seen_forward cone
  } else {
    port_cone [$bterm getNet] 0 seen_back cone
  }
}
foreach name [dict keys $cone] {
  if {[dict exists $core_flop_set $name]} { dict set port_flops $name 1 }
}
set port_mean [mean_clock_arrival core_clk slow]
set early {}
set late {}
set ::free_nets [free_tree_nets $core_root]
foreach name [dict keys $port_flops] {
  set iterm [[$block findInst $name] findITerm CLK]
  set offset [expr {[pin_latency $name/CLK core_clk] - $port_mean}]
  if {$offset < -$port_window} {
    lappend early [list [list $iterm] $port_mean [list pin_latency $name/CLK core_clk]]
  } elseif {$offset > $port_window && [dict exists $::free_nets [$iterm getNet]]} {
    set old [rehang $iterm $offset]
    if {$old ne ""} {
      lappend late [list $name $iterm $old $offset]
    }
  }
}
estimate_parasitics -placement
set idle {}
foreach entry $late {
  lassign $entry name iterm old offset
  set now [expr {[pin_latency $name/CLK core_clk] - $port_mean}]
  if {$now > 5.0 && abs($now) >= abs($offset)} {
    $iterm disconnect
    $iterm connect $old
    continue
  }
  lappend idle [$old getName]
  if {$now < -$port_window} {
    lappend early [list [list $iterm] $port_mean [list pin_latency $name/CLK core_clk]]
  }
}
set moved [llength $idle]
foreach name [lsort -unique $idle] {
  remove_idle_buffers $name
}
estimate_parasitics -placement
match_delays $early
set offsets [lmap name [dict keys $port_flops] { expr {[pin_latency $name/CLK core_clk] - $port_mean} }]
set offsets [lsort -real $offsets]
puts [format "Port registers: %d on core_clk, %d with delay cells and %d moved by over %.0f ps; now %+.1f to %+.1f ps from the mean" \
  [dict size $port_flops] [llength $early] $moved $port_window [lindex $offsets 0] [lindex $offsets end]]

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
