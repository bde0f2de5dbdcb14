# Placement and routing of an ECO on a routed database, for both levels

# Every cell's master and origin before the edits
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  return $cells
}

proc eco_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} name
  return $name
}

# Only new and resized cells are placed, and the rest stays where it was routed. A swap to
# another Vt keeps the footprint and pins, so such a cell is held with the rest. Each placed cell
# keeps a site free on both sides, because a cell set hard against a routed register once left
# that register's scan enable pin with no access point (DRT-1231), an hour into the top's route.
proc eco_place {before} {
  set locked {}
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    if {[dict exists $before $name]} {
      set master [lindex [dict get $before $name] 0]
      if {[eco_footprint $master] eq [eco_footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
      }
    }
    lappend placed $inst
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if {[llength $placed] > 0} {
    set_placement_padding -instances [lmap inst $placed { sta::find_instance [$inst getName] }] -left 1 -right 1
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Only the nets of new, resized and moved cells lose their wires, with the signal nets that the
# base route's report names, so that every other net keeps the routing that was timed. With
# SCOPE signal, every signal net loses its wires and is routed again along its guides, and only
# clock nets that no edit touched keep theirs. The incremental global route must have been
# started before the edits.
#
# Detailed routing can stop with DRT-1231 (a pin without an access point) on a net that no edit
# touched. Such a net loses its wires too and routing starts again, in the same session up to
# RETRIES times. With a BLOCKED file, a stop beyond those is written there and the session ends
# with an error; the next session reads the file and takes those nets' wires out ahead of the
# incremental global route, so that they get guides of their own. Retried in their sessions, the
# top's route went from 1,758 to 13,509 violations over three attempts, and the partition's
# stalled at 834 on its third; both levels now pass no retries.
proc eco_route {before base_drc_report drc_report {retries 3} {blocked_file ""} {scope changed}} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master origin
      if {[eco_footprint $master] eq [eco_footprint [[$inst getMaster] getName]] && $origin eq [$inst getOrigin]} continue
    }
    lappend changed $inst
  }
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set rerouted $net 1
    }
  }
  set report [open $base_drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted $net]} continue
    puts "ECO: [$net getName] has a violation in the base route"
    dict set rerouted $net 1
  }
  close $report
  if {$blocked_file ne "" && [file exists $blocked_file]} {
    set file [open $blocked_file]
    foreach name [split [string trim [read $file]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 947 "$blocked_file names $name, which is not in the database"
      }
      if {[dict exists $rerouted $net]} continue
      puts "ECO: [$net getName] stopped an earlier attempt's route"
      dict set rerouted $net 1
    }
    close $file
  }
  if {$scope eq "signal"} {
    set kept 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted $net]} continue
      if {[$net getSigType] eq "CLOCK"} {
        incr kept
        continue
      }
      dict set rerouted $net 1
    }
    puts "ECO: every signal net routed again, $kept clock nets that no edit touched keep their wires"
  } elseif {$scope ne "changed"} {
    utl::error FLW 948 "eco_route scope $scope is neither changed nor signal"
  }
  dict for {net unused} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $changed] new, resized or moved cells, [dict size $rerouted] nets routed again"
  global_route -end_incremental

  set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  set attempt 1
  set ::eco_route_log ""
  while {[catch {tee -variable ::eco_route_log $route} message]} {
    set blocked {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $::eco_route_log] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm NULL
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      }
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net ne "NULL"} {
        lappend blocked $net
      }
    }
    set wired [lmap net $blocked { expr {[$net getWire] ne "NULL" ? $net : [continue]} }]
    if {[llength $wired] > 0 && [incr attempt] <= $retries + 1} {
      foreach net $wired {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: detailed route attempt $attempt, wires taken out of [join [lmap net $wired {$net getName}] {, }]"
      continue
    }
    if {$blocked_file eq "" || [llength $blocked] == 0} {
      error "detailed route stopped: $message"
    }
    set file [open $blocked_file a]
    foreach net $blocked {
      puts $file [$net getName]
    }
    close $file
    set ::eco_route_blocked 1
    error "detailed route stopped on DRT-1231 at [join [lmap net $blocked {$net getName}] {, }], written to $blocked_file for the next session"
  }
}

# The ECO's route, then fill, supply connections and the placement check, written as the fill
# stage into RESULTS. Each attempt is a session of its own: a stop on a pin without an access
# point leaves its nets in RESULTS/eco_blocked_nets.txt and the file RESULTS/eco_route_restart,
# and the make target then runs the level's script again.
proc eco_finish {before base_drc_report results {scope changed}} {
  file delete $results/eco_route_restart
  if {[catch {eco_route $before $base_drc_report $results/5_route_drc.rpt 0 $results/eco_blocked_nets.txt $scope} message]} {
    if {[info exists ::eco_route_blocked]} {
      close [open $results/eco_route_restart w]
    }
    error $message
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $results/6_1_fill.odb
}
