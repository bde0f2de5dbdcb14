# Scan chains stitched by location
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Follows a clock pin back through buffers and clock gates to its clock mux or port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    if {[regexp {^(.*clock_mux)/} [$inst getName] -> root]} { return $root }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return [$inst getName] }
    set net [$next getNet]
  }
  return unknown
}

# The tie cell and buffer that held a scan output low in synthesis go with their nets.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { drop_unloaded $input }
}

# Scan flops by edge and clock tree
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} continue
  set order [expr {$edge eq "L" ? 0 : 1}]
  dict lappend groups [list $order [clock_root $clock] $edge] $inst
}

# Serpentine through columns of each group, falling-edge groups first
# A rising-edge flop ahead of a falling-edge one in the same chain would pass its bit on in the
# same shift cycle, so every chain holds its falling-edge flops before its rising-edge ones,
# except the head flop that the chain loop below gives a lockup latch.
set core [$block getCoreArea]
set column_width [expr {max(2000, ([$core xMax] - [$core xMin]) / ($chain_count * 4))}]
set ordered {}
foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $groups]]] {
  set placed {}
  foreach inst [dict get $groups $key] {
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend placed [list $column $height $inst [lrange $key 1 2]]
  }
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $placed]] {
    lappend ordered [lrange $entry 2 3]
  }
}

set total [llength $ordered]
if {$total < $chain_count} {
  utl::error FLW 902 "$total scan flops for $chain_count chains"
}
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $ordered $first $last]

  # A chain that starts on a falling-edge flop would give scan_in half a shift period, so its
  # first rising-edge flop moves to the head, and a lockup latch behind it (below) holds that
  # flop's bit for the falling-edge flops that follow.
  set head [lsearch -exact -index {1 1} $members H]
  if {[lindex $members 0 1 1] eq "L" && $head > 0} {
    set members [linsert [lreplace $members $head $head] 0 [lindex $members $head]]
  }

  # A chain must not end on a synchronizer's first stage, whose output would then reach a port.
  set tail [expr {[llength $members] - 1}]
  while {$tail > 0 && [string match *first_stage* [[lindex $members $tail 0] getName]]} {
    incr tail -1
  }
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  set previous ""
  foreach member $members {
    lassign $member inst domain
    lassign $domain root edge
    if {$previous ne ""} {
      lassign $previous previous_inst previous_root previous_edge
      # Crossing to another clock tree on the same edge goes through a lockup latch that holds
      # the bit for half a cycle of the launching clock, so skew between the trees can't race.
      # A rising-edge flop ahead of a falling-edge one needs the same latch, open while the
      # launching clock is low, or the falling-edge flop would take the bit in the same cycle.
      if {($root ne $previous_root && $edge eq $previous_edge) || ($previous_edge eq "H" && $edge eq "L")} {
        set latch_master [$db findMaster [expr {$previous_edge eq "H" ? "DLLx1" : "DHLx1"}]_ASAP7_75t_R]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        lassign [$previous_inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        incr lockups
      }
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
    set previous [list $inst $root $edge]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL"} { drop_unloaded $tied }
}
puts "Scan chains: $chain_count chains, $total flops, $lockups lockup latches"
