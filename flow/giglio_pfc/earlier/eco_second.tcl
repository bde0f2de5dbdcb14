# giglio_pfc second ECO round, on the first round's final database
# The first round left hold misses in both modes, clock pins over the slew limit behind delay
# cells and long leaves, and, in flat timing, shift hold across the partitions' edges. This round
# mends those with the first round's rules and routes every signal net again.
source $::env(FLOW_VARS)
source $::env(ECO_SCRIPTS)/eco_edits.tcl
source $::env(ECO_SCRIPTS)/../eco_route.tcl
set before [eco_open $::env(ECO_FUNC_SDC)]
set block [ord::get_db_block]
set db [ord::get_db]

# Plan of the shift session (eco_second_shift.tcl)
set plan [open $::env(ECO_RESULTS)/eco_second_plan.txt]
set scan_chains {}
set shift_needs {}
while {[gets $plan line] >= 0} {
  if {[regexp {^partition_scan_clock (\S+) (\S+) ([0-9]+)$} $line -> partition master cells]} {
    lappend scan_chains $partition $master $cells
    continue
  }
  if {[regexp {^hold (\S+) ([-0-9.]+)$} $line -> name need]} {
    dict set shift_needs $name $need
    continue
  }
  utl::error FLW 949 "second round plan line not understood: $line"
}
close $plan
if {[llength $scan_chains] != 12} {
  utl::error FLW 950 "second round plan gives the scan clock of [expr {[llength $scan_chains] / 3}] partitions, not 4"
}

# Partitions' scan clock, as measured in shift mode
foreach {partition master cells} $scan_chains {
  set input [[$block findInst $partition] findITerm scan_clk]
  for {set index 0} {$index < $cells} {incr index} {
    set input [[insert_before $input $master eco_partition_scan_clock] findITerm A]
  }
  puts "Partition scan clock: $cells cells of $master at $partition/scan_clk"
}

# Clock pins over the slew limit
# Sign-off allows 60 ps at a register's clock pin at TT. The first round sized every leaf buffer
# and clock gate that missed it to the largest of its kind; what is left hangs on delay cells of
# the balancing step, which drive their registers over long wires (365 ps at lane 3's FIFO
# read_select behind clock_balance_86), and on leaves of the largest size whose farthest pins
# lie far from them. Each such pin is measured at SS, which is slower than TT.
# - behind a delay cell: a BUFx16f at the centre of the cell's registers takes them over, and
#   the delay cell then drives only that buffer;
# - behind a leaf buffer: a second BUFx16f on the leaf's input, at the centre of the pins over
#   the limit, takes those pins over.
# Clock gates are left as they are. New nets carry no parasitics in this session.
set clock_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
proc move_loads {net loads master prefix} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master [eco_name $prefix]]
  set output [odb::dbNet_create $block [$cell getName]_net]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
    $load disconnect
    $load connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $cell setPlacementStatus PLACED
  return $cell
}
set over {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} continue
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL"} continue
  dict lappend over $driver $iterm
}
set behind_delay 0
set split 0
dict for {driver pins} $over {
  set master [[$driver getMaster] getName]
  set net [output_net $driver]
  if {[regexp {^HB} $master]} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $driver ? [continue] : $iterm} }]
    move_loads $net $loads $clock_buffer eco_clock_slew
    incr behind_delay
  } elseif {[regexp {^BUF} $master]} {
    # Where every pin of the leaf is over, the half farthest from the leaf moves.
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $driver ? [continue] : $iterm} }]
    if {[llength $pins] == [llength $loads]} {
      lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
      set far [lsort -integer -decreasing -index 1 [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      }]]
      set pins [lmap entry [lrange $far 0 [expr {[llength $far] / 2 - 1}]] { lindex $entry 0 }]
    }
    if {[llength $pins] == 0} continue
    move_loads [[$driver findITerm A] getNet] $pins $clock_buffer eco_clock_slew
    incr split
  }
}
puts "Clock slew: $behind_delay delay cells and $split leaves, [dict size $over] drivers with pins over 60 ps at SS"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Forwarded clocks
# In flat timing of the first round, every request lane reached the top's pins 15.9 to 59.8 ps
# after its txc at SS and 10.1 to 34.6 ps after it at FF, where the window is -27 to +6.8 ps
# (setup -53.0 and -27.8 ps, hold +42.9 and +37.1 ps). The partition places its lanes in that
# window against 10 fF on each port, and at the top its ports drive only a port buffer's input:
# the weak forward cell that drives txc gains more from the lighter load than the lanes' gates
# do. An HB1xp67 and a BUFx2 in front of each txc port buffer give back about 48 ps at SS and
# 25 ps at FF, which centres the lanes at SS and leaves FF's setup a few ps short. The lanes'
# nets are left as they are.
set forwarded 0
foreach n {0 1 2 3} {
  set port [$block findBTerm ch${n}_txc]
  set buffer [driver_of [$port getNet]]
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    utl::error FLW 952 "ch${n}_txc is not driven by a port buffer"
  }
  # The port buffer and its nets are held against repair (links.tcl), and are held again after
  # the insertion.
  set input [[$buffer findITerm A] getNet]
  set held [list $buffer [$buffer isDoNotTouch] $input [$input isDoNotTouch]]
  $buffer setDoNotTouch 0
  $input setDoNotTouch 0
  set cell [insert_before [$buffer findITerm A] BUFx2_ASAP7_75t_R eco_txc_delay]
  insert_before [$cell findITerm A] HB1xp67_ASAP7_75t_R eco_txc_delay
  foreach {object flag} $held { $object setDoNotTouch $flag }
  incr forwarded
}
puts "Forwarded clocks: HB1xp67 and BUFx2 in front of $forwarded txc port buffers"

# Hold, in function mode and then the shift plan's own misses (see eco_edits.tcl)
set hold [hold_rounds 5.0]
shift_hold $shift_needs [dict get $hold added] [dict get $hold blocked]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Placement and routing of the changes
# Routing only the changed nets of this round stopped with DRT-1231 at 60% of its first pass, on
# the scan enable pin of a FIFO register that no edit touched, as the first round's did in all
# four sessions. Every signal net is therefore routed again along its guides, as in the first
# round, and the clock nets that no edit touched keep their wiring.
eco_place $before
source $::env(PRE_DETAIL_ROUTE_TCL)
eco_finish $before $::env(ECO_BASE)/5_route_drc.rpt $::env(ECO_RESULTS) signal
