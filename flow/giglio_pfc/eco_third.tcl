# giglio_pfc third ECO round, on the second round's final database
# The second round's own edits were timed without parasitics on their new nets. Its sign-off
# left hold misses in both modes, three pins over the slew limit and, in flat timing, shift hold
# across the partitions' edges. This round times every one of those on the extracted second
# round, makes the edits of the shift session's plan, gives the hold delay that function mode,
# shift mode and the flat timing of both levels call for, and routes every signal net again.
source $::env(FLOW_VARS)
source $::env(ECO_SCRIPTS)/eco_edits.tcl
source $::env(ECO_SCRIPTS)/../eco_route.tcl
set before [eco_open $::env(ECO_FUNC_SDC)]
set block [ord::get_db_block]
set db [ord::get_db]

# Plan of the shift session (eco_third_shift.tcl)
set plan [open $::env(ECO_RESULTS)/eco_third_plan.txt]
set sizes {}
set repeaters {}
set scan_chains {}
set scan_shift {}
set shift_needs {}
while {[gets $plan line] >= 0} {
  if {[regexp {^size (\S+) (\S+)$} $line -> name master]} {
    lappend sizes $name $master
  } elseif {[regexp {^repeater (\S+) (\S+) ([0-9]+) ([0-9]+) (.+)$} $line -> net master x y pins]} {
    lappend repeaters [list $net $master $x $y $pins]
  } elseif {[regexp {^partition_scan_clock (\S+) (\S+) ([0-9]+)$} $line -> partition master cells]} {
    lappend scan_chains $partition $master $cells
  } elseif {[regexp {^partition_scan_shift (\S+) ([-0-9.]+)$} $line -> partition shift]} {
    dict set scan_shift $partition $shift
  } elseif {[regexp {^hold (\S+) ([-0-9.]+)$} $line -> name need]} {
    dict set shift_needs $name $need
  } else {
    utl::error FLW 956 "third round plan line not understood: $line"
  }
}
close $plan
if {[dict size $scan_shift] != 4 || [llength $scan_chains] != 12} {
  utl::error FLW 957 "third round plan gives the scan clock of [dict size $scan_shift] partitions, not 4"
}

# Hold across the partitions' edges, from flat timing of both levels on the second round
# (make flat-timing, written into ECO_FLAT). Each file gives the top's pins where delay can go
# and the slack there; see flow/levels/flat_timing.tcl. A miss at SS needs half as much delay at
# FF, as for the shift plan. In shift mode the shift session's delay cells at a partition's
# scan_clk pin moved its registers by what remains of their step (partition_scan_shift, ps at
# SS, half of it at FF): later registers in a partition need more delay on paths into it and
# less on paths out of it. The pins are found on the second round's nets, before the edits
# below move any of them.
# ECO_BOUNDARY_MARGIN (ps) is the slack that these pins are given; the third round gave 5 ps.
set boundary_margin [expr {[info exists ::env(ECO_BOUNDARY_MARGIN)] ? $::env(ECO_BOUNDARY_MARGIN) : 5.0}]
set boundary_needs {}
proc boundary_need {name need} {
  upvar boundary_needs needs
  if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
    dict set needs $name $need
  }
}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set path $::env(ECO_FLAT)/flat_${mode}_${corner}_boundary_needs.txt
    if {![file readable $path]} { utl::error FLW 959 "$path is missing" }
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {[lindex $lines end] ne "end"} { utl::error FLW 960 "$path does not end with its end line" }
    set scale [expr {$corner eq "slow" ? 0.5 : 1.0}]
    set count 0
    foreach line [lrange $lines 0 end-1] {
      if {![regexp {^(into|at) (\S+) (u_channel[0-3]) ([-0-9.]+)$} $line -> side name partition slack]} {
        utl::error FLW 962 "$path: line not understood: $line"
      }
      # Paths out to the top's ports are the links, which the round leaves as they are
      if {[string first / $name] < 0} continue
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} { utl::error FLW 961 "$path names $name, which is not in the database" }
      set iterm [sta::sta_to_db_pin $pin]
      set moved 0.0
      if {$mode eq "shift"} {
        set moved [expr {[dict get $scan_shift $partition] * ($corner eq "slow" ? 1.0 : 0.5)}]
      }
      if {$side eq "into"} {
        set net [$iterm getNet]
        if {[link_net $net]} continue
        foreach load [$net getITerms] {
          if {[[$load getInst] getName] ne $partition || [$load getIoType] ne "INPUT"} continue
          boundary_need [$load getName] [expr {($boundary_margin - $slack + $moved) * $scale}]
          incr count
        }
      } else {
        boundary_need [$iterm getName] [expr {($boundary_margin - $slack - $moved) * $scale}]
        incr count
      }
    }
    puts "Boundary: $count pins from flat timing in $mode at $corner"
  }
}
dict for {name need} $boundary_needs {
  if {$need <= 0.0} { dict unset boundary_needs $name }
}
puts "Boundary: [dict size $boundary_needs] pins need delay"

# Slew: the drivers that the shift session sized
foreach {name master} $sizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 958 "third round plan sizes $name, which is not in the database" }
  $inst swapMaster [$db findMaster $master]
  puts "Slew: $name sized to $master"
}

foreach repeater $repeaters {
  lassign $repeater name master x y pins
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 958 "third round plan puts a repeater on $name, which is not in the database" }
  set loads {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { utl::error FLW 958 "third round plan moves $pin, which is not on $name" }
    lappend loads $iterm
  }
  set cell [add_repeater $net $loads $master $x $y eco_slew_repeater]
  puts "Slew: [$cell getName] on $name takes $pins"
}

# Partitions' scan clock, as the shift session measured it
foreach {partition master cells} $scan_chains {
  set input [[$block findInst $partition] findITerm scan_clk]
  for {set index 0} {$index < $cells} {incr index} {
    set input [[insert_before $input $master eco_partition_scan_clock] findITerm A]
  }
  puts "Partition scan clock: $cells cells of $master at $partition/scan_clk"
}

# Hold, in function mode, then the shift plan's misses and the boundary's, each where the
# function mode cells have not already given enough (see eco_edits.tcl)
# ECO_HOLD_MARGIN (ps) is the function mode's hold margin; the third round gave 5 ps.
set hold [hold_rounds [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]]
dict for {name need} $boundary_needs {
  if {![dict exists $shift_needs $name] || [dict get $shift_needs $name] < $need} {
    dict set shift_needs $name $need
  }
}
shift_hold $shift_needs [dict get $hold added] [dict get $hold blocked]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Placement and routing of the changes, as in the second round
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
  puts "Third round: stopped before placement, as ECO_STOP_BEFORE_ROUTE asks"
  exit 0
}
eco_place $before
source $::env(PRE_DETAIL_ROUTE_TCL)
# ECO_ROUTE_SCOPE: signal routes every signal net again, as the third round did; changed routes
# only the nets of new, resized and moved cells (see eco_route.tcl).
set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "signal"}]
if {$scope ni {signal changed}} { utl::error FLW 964 "ECO_ROUTE_SCOPE is $scope, not signal or changed" }
eco_finish $before $::env(ECO_BASE)/5_route_drc.rpt $::env(ECO_RESULTS) $scope
