# Placed design and flow settings against the floorplan and scan targets
if {![info exists ::env(FLOW_VARS)] || ![file readable $::env(FLOW_VARS)]} {
  puts "FAIL missing input FLOW_VARS [expr {[info exists ::env(FLOW_VARS)] ? $::env(FLOW_VARS) : {}}]"
  exit 1
}
source $::env(FLOW_VARS)
set odb_file $::env(RESULTS_DIR)/$::env(FLOW_CHECK_ODB)
if {![file readable $odb_file]} {
  puts "FAIL missing input $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]
set failures {}

# Settings that the checks below compare with the plan
set settings {MAX_ROUTING_LAYER SCAN_CHAINS}
if {$design eq "giglio_pfc"} { lappend settings KEEPOUT DESCRIPTOR_MACRO_EDGES }
foreach name $settings {
  if {![info exists ::env($name)]} {
    puts "FAIL setting $name is missing from $::env(FLOW_VARS)"
    exit 1
  }
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc box {shape} {
  list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 + 0.001 && $oy0 <= $iy0 + 0.001 && $ox1 >= $ix1 - 0.001 && $oy1 >= $iy1 - 0.001}
}

# Edge of a port: the side of the die its pin touches
proc pin_edge {bterm die} {
  lassign $die x0 y0 x1 y1
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lassign [box $shape] sx0 sy0 sx1 sy1
      if {abs($sy0 - $y0) < 0.01} { return south }
      if {abs($sy1 - $y1) < 0.01} { return north }
      if {abs($sx0 - $x0) < 0.01} { return west }
      if {abs($sx1 - $x1) < 0.01} { return east }
    }
  }
  return none
}

# x of a port's pin, or nothing for a port without a pin shape, which pin_edge reports
proc pin_x {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || ![llength [$pin getBoxes]]} { return "" }
  set shape [lindex [$pin getBoxes] 0]
  expr {([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}
}

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Utilization
# Cells, taps and macros over the core. The partition's outline is sized so that 53% is reached
# after scan, the tree and repair, so a placed partition sits between 53% / 1.35 and 53%. The
# top's outline follows from the partitions.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "[$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$design eq "pfc_channel" && ($utilization > 53.0 || $utilization < 53.0 / 1.35)} {
  fail [format "placed utilization %.1f%% is outside 39.3%% to 53%%" $utilization]
}

# Routing layers
set top_layer [dict get {pfc_channel M5 giglio_pfc M7} $design]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the plan allows $top_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply shape of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [[$shape getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# Scan chains
# Each chain runs from scan_in[k] through scan flops and lockup latches to scan_out[k].
set chain_count [dict get {pfc_channel 8 giglio_pfc 8} $design]
if {$::env(SCAN_CHAINS) != $chain_count} {
  fail "SCAN_CHAINS is $::env(SCAN_CHAINS), the plan has $chain_count chains at this level"
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} { incr scan_flops }
  if {[regexp {^DFF[HL]Q} $master_name]} { fail "[$inst getName] is a flop without scan" }
}
# The next element of a chain behind a net: a scan flop's SI, a lockup latch's D or the chain's
# scan_out port, looked for through the buffers that placement and repair add.
proc successor {net end} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $end] >= 0} { return port }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master_name [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SI" && [string match SDF* $master_name]) || ($pin eq "D" && [string match D?Lx* $master_name])} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # Repair puts buffers and hold delay cells on the chains.
    set master_name [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master_name] || [string match HB* $master_name])} {
      set found [successor [[$inst findITerm Y] getNet] $end]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set next [successor $net "scan_out\[$chain\]"]
    if {$next eq "port"} break
    if {$next eq "" || $length > 100000} {
      fail "chain $chain breaks after $length flops at net [$net getName]"
      break
    }
    if {[string match SDF* [[$next getMaster] getName]]} {
      incr length
      set last [$next getName]
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
  }
  if {[string match *first_stage* $last]} {
    fail "chain $chain ends on synchronizer stage $last"
  }
  if {$length == 0} { fail "chain $chain holds no scan flop" }
  puts "chain $chain: $length flops"
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on a chain"
}

# Pin sides
proc expect_side {patterns side} {
  foreach pattern $patterns {
    set found 0
    foreach bterm [$::block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr found
      set edge [pin_edge $bterm $::die]
      if {$edge ne $side} { fail "pin [$bterm getName] is on the $edge edge, the plan puts it $side" }
    }
    if {$found == 0} { fail "no port matches $pattern" }
  }
}

set die_middle [expr {($die_x0 + $die_x1) / 2}]
if {$design eq "pfc_channel"} {
  expect_side {rx_clk rx_rst_n rx_lane* txc tx_lane*} south
  expect_side {core_clk core_rst_n scan_* test_mode timeout_cycles* fetch_* emit_* read_* poison_* link_reset group_* status_*} north
  foreach bterm [$block getBTerms] {
    set x [pin_x $bterm]
    if {[string match rx_lane* [$bterm getName]] && $x > $die_middle} { fail "[$bterm getName] is east of the centre" }
    if {[string match tx_lane* [$bterm getName]] && $x < $die_middle} { fail "[$bterm getName] is west of the centre" }
  }
  } else {
  expect_side {core_clk core_rst_n cu_* mc_*} north
  expect_side {ch*_rx_clk ch*_rx_rst_n ch*_rx_lane* ch*_txc ch*_tx_lane*} south
  expect_side {apb_* scan_* test_mode} west
}
set core_clock [$block findBTerm core_clk]
if {$core_clock eq "NULL" || [pin_x $core_clock] eq "" || abs([pin_x $core_clock] - $die_middle) > 2.0} {
  fail "core_clk is not at the centre of the north edge"
}

# Macros
set slot_macros {}
set descriptor_macros {}
set partitions {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend slot_macros $inst }
    fakeram_256x64 { lappend descriptor_macros $inst }
    pfc_channel { lappend partitions $inst }
  }
}
foreach inst $macros {
  set outline [box [$inst getBBox]]
  if {![covers $die $outline]} { fail "[$inst getName] lies outside the die" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
}

if {$design eq "pfc_channel"} {
  # Four slot macros in one row across the middle, every pin edge facing the centre
  if {[llength $slot_macros] != 4} { fail "[llength $slot_macros] slot macros, the plan has 4" }
  set rows [lsort -unique [lmap inst $slot_macros { lindex [box [$inst getBBox]] 1 }]]
  if {[llength $rows] != 1} { fail "slot macros are not in one row" }
  foreach inst $slot_macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set expected [expr {$centre < $die_middle ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} { fail "[$inst getName] is [$inst getOrient], its pins must face the centre ($expected)" }
    if {abs(($y0 + $y1) / 2 - ($core_y0 + $core_y1) / 2) > 1.0} { fail "[$inst getName] is not across the middle" }
  }
} else {
  # Partitions in a row on the south edge, partition 0 at the west, channels of 10 um at most
  # Lanes and keep-out are placed from the partitions, so without all four the check stops here.
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions, the plan has 4"
    puts "FLOORPLAN CHECK FAIL: [llength $failures] problems, the strip and keep-out not checked"
    exit 1
  }
  set partitions [lsort -command {apply {{a b} { expr {[lindex [box [$a getBBox]] 0] < [lindex [box [$b getBBox]] 0] ? -1 : 1} }}} $partitions]
  set previous_x1 ""
  foreach inst $partitions n {0 1 2 3} {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {![string match *u_channel$n [$inst getName]]} { fail "[$inst getName] stands where partition $n belongs" }
    if {$y0 - $die_y0 > 5.0} { fail "[$inst getName] is not on the south edge" }
    if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], not R0" }
    if {$previous_x1 ne "" && ($x0 - $previous_x1 > 10.0 || $x0 - $previous_x1 < 0)} {
      fail [format "channel west of %s is %.1f um, the plan allows 10" [$inst getName] [expr {$x0 - $previous_x1}]]
    }
    set previous_x1 $x1
    dict set spans $n [list $x0 $x1 $y1]
    foreach bterm [$block getBTerms] {
      if {[string match "ch${n}_*" [$bterm getName]]} {
        set x [pin_x $bterm]
        if {$x < $x0 || $x > $x1} { fail "[$bterm getName] is not under partition $n" }
      }
    }
  }

  # Descriptor macros at the end of each lane's stretch that DESCRIPTOR_MACRO_EDGES names, with
  # their pins facing into the stretch (MY at the west end, R0 at the east end)
  if {[llength $descriptor_macros] != 4} { fail "[llength $descriptor_macros] descriptor macros, the plan has 4" }
  foreach inst $descriptor_macros {
    if {![regexp {u_lane([0-3])} [$inst getName] -> lane]} {
      fail "[$inst getName] belongs to no lane"
      continue
    }
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lassign [dict get $spans $lane] lane_x0 lane_x1 partition_y1
    set edge [lindex $::env(DESCRIPTOR_MACRO_EDGES) $lane]
    if {$edge eq "east"} {
      if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], its pins must face west (R0)" }
      if {$x1 < $lane_x1 - 6.0 || $x1 > $lane_x1 + 6.0} { fail "[$inst getName] is not at the east end of lane $lane" }
    } elseif {$edge eq "west"} {
      if {[$inst getOrient] ne "MY"} { fail "[$inst getName] is [$inst getOrient], its pins must face east (MY)" }
      if {$x0 < $lane_x0 - 6.0 || $x0 > $lane_x0 + 6.0} { fail "[$inst getName] is not at the west end of lane $lane" }
    } else {
      fail "DESCRIPTOR_MACRO_EDGES names '$edge' for lane $lane, not east or west"
    }
    if {$y0 < $partition_y1} { fail "[$inst getName] is not in the strip" }
  }

  # Keep-out: 20 um square, 70 um east of partition 1's west edge and 8 um above the partitions
  lassign [dict get $spans 1] partition_x0 partition_x1 partition_y1
  if {[lrange $::env(KEEPOUT) 0 end] ne {70 8 20}} {
    fail "KEEPOUT is $::env(KEEPOUT), the plan has 70 um east, 8 um north, 20 um square"
  }
  set keepout [list [expr {$partition_x0 + 70}] [expr {$partition_y1 + 8}] [expr {$partition_x0 + 90}] [expr {$partition_y1 + 28}]]
  puts "keep-out $keepout"
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [box [$blockage getBBox]] $keepout] && ![$blockage isSoft]} { set placement_blocked 1 }
  }
  if {!$placement_blocked} { fail "no hard placement blockage covers the keep-out" }
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [covers [box [$obstruction getBBox]] $keepout]} { lappend blocked_layers [$layer getName] }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked_layers} { fail "no routing obstruction on $layer covers the keep-out" }
  }
  foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $keepout]} { fail "row [$row getName] runs through the keep-out" }
  }
  # Global placement is not legal and leaves cells at the edges of closed areas, so standard cells
  # are held out of the keep-out from detailed placement on, and macros always.
  set legalized [expr {![regexp {^[12]_|^3_[1-4]_} $::env(FLOW_CHECK_ODB)]}]
  foreach inst [$block getInsts] {
    if {($legalized || [[$inst getMaster] isBlock]) && [overlaps [box [$inst getBBox]] $keepout]} {
      fail "[$inst getName] lies in the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps [box $shape] $keepout]} {
          fail "supply shape of [$net getName] lies in the keep-out"
          break
        }
      }
    }
  }
}

# Macros on the manufacturing grid and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "[$inst getName] is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    if {[overlaps [box [$first getBBox]] [box [$second getBBox]]]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# Supplies
# Every supply pin of every cell and macro must be on a supply net.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr unconnected
      if {$unconnected <= 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
    }
  }
}
if {$unconnected > 5} { fail "[expr {$unconnected - 5}] more supply pins are not on a supply net" }

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
