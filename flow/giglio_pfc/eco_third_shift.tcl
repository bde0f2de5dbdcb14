# giglio_pfc third ECO round, shift mode, on the second round's routed database
# Writes what shift hold still needs, mends the pins over the slew limit and keeps each
# partition's scan clock where the second round put it. Everything is written as a plan for the
# round's function-mode session (eco_third.tcl), which makes the same edits.
source $::env(FLOW_VARS)
source $::env(ECO_SCRIPTS)/eco_edits.tcl
load_routed $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.spef $::env(ECO_SHIFT_SDC)
# Scan enable and hold margin
# With the mode's case analysis on scan_en, OpenSTA leaves every register behind a clock gate
# untimed (see flow/levels/load_flat.tcl); ECO_SHIFT_SCAN_ENABLE=free times them. The third
# round ran with the case analysis and a margin of 5 ps. With two corners loaded, the port
# budgets' reference register is the one nearest the mean at both, which put the APB inputs'
# launch 7.6 ps later at SS than sign-off's reference did on the third round's layout: a round
# that times those inputs gives paths from the top's input ports a margin over that
# (ECO_SHIFT_PORT_MARGIN, ps), and the others ECO_SHIFT_MARGIN.
set scan_enable [expr {[info exists ::env(ECO_SHIFT_SCAN_ENABLE)] ? $::env(ECO_SHIFT_SCAN_ENABLE) : "case"}]
switch -- $scan_enable {
  free { unset_case_analysis [get_ports scan_en] }
  case {}
  default { utl::error FLW 963 "ECO_SHIFT_SCAN_ENABLE is $scan_enable, not free or case" }
}
set shift_margin [expr {[info exists ::env(ECO_SHIFT_MARGIN)] ? $::env(ECO_SHIFT_MARGIN) : 5.0}]
set port_margin [expr {[info exists ::env(ECO_SHIFT_PORT_MARGIN)] ? $::env(ECO_SHIFT_PORT_MARGIN) : $shift_margin}]
puts "Shift session: scan_en $scan_enable, hold margin $shift_margin ps, $port_margin ps from input ports"
set block [ord::get_db_block]
set db [ord::get_db]
report_worst_slack -min -digits 1
set plan [open $::env(ECO_RESULTS)/eco_third_plan.txt w]

# Shift hold plan, timed on the extracted wires. The edits below change only the partitions'
# scan clock pins, which the top's own timing does not see through the partitions' views.
set needs [write_shift_needs $plan $shift_margin $port_margin]
puts "Third round shift plan: [dict size $needs] endpoints to delay"

set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
proc scan_arrivals {partitions} {
  set arrivals {}
  foreach partition $partitions {
    dict set arrivals $partition [mean_arrival [list [[[ord::get_db_block] findInst $partition] findITerm scan_clk]]]
  }
  return $arrivals
}
set extracted_before [scan_arrivals $partitions]

# Slew
# Sign-off allows 320 ps at SS at the pins of library cells. After the second round, the port
# buffer of scan_out[12], a BUFx2, drove its port at 369 ps, and partition 3's and partition 2's
# scan clock chains took 450 and 328 ps at their first cells, at the ends of a 266 um strip wire
# from a BUFx3. Every net with a library cell's pin over 315 ps is mended:
# - a buffer driver is sized up, one size at a time, until every pin of the net is under 250 ps;
#   only the master changes, so the net's extracted wire still times it;
# - where the largest buffer does not get there (a probe of the strip wire left 332 ps behind a
#   BUFx16f), or the driver is not a buffer, the driver keeps its master and the wire gets
#   BUFx12f repeaters below.
# The partitions' own input pins carry no limit in their views, and their scan_in pins take 325
# to 1,054 ps and test_mode up to 502 ps at SS. They are listed and left as they are: this
# session cannot time the scan data that reaches them (the arrival there reads -INF), and flat
# timing gives these paths only about 336 ps of hold slack, most of it in the slow wire that a
# repeater would take out.
# A driver's own output pin counts too: on the second round of the ninth pass, scan_out[11]'s
# BUFx2 gave 343.8 ps at its output and 305.7 ps at the port, and sign-off limits the former.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set slew_limit 315.0
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ni {INPUT OUTPUT}} continue
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  foreach bterm [$net getBTerms] {
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}
set slow_nets {}
set block_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[$iterm getInst] isBlock]} {
    dict set block_pins [$iterm getName] $slew
    continue
  }
  dict set slow_nets [$iterm getNet] 1
}
foreach port [get_ports -filter "direction == output"] {
  set slew [get_property $port slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_limit} continue
  dict set slow_nets [[$block findBTerm [get_full_name $port]] getNet] 1
}
dict for {name slew} $block_pins {
  puts [format "Slew: %s %.1f ps, a partition's pin, left as it is" $name $slew]
}
set long_nets {}
dict for {net unused} $slow_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    utl::error FLW 955 "[$net getName] has a pin over $slew_limit ps of slew and no driver in the database"
  }
  set start [net_slew $net]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.+)$} [[$driver getMaster] getName] -> size flavor]} {
    lappend long_nets $net
    puts [format "Slew: %s %.1f ps behind %s, repeaters follow" [$net getName] $start [[$driver getMaster] getName]]
    continue
  }
  set original [$driver getMaster]
  set index [lsearch -exact $sizes $size]
  while {[net_slew $net] > 250.0 && $index + 1 < [llength $sizes]} {
    incr index
    $driver swapMaster [$db findMaster [lindex $sizes $index]_ASAP7_75t_$flavor]
  }
  set end [net_slew $net]
  if {$end > 250.0} {
    $driver swapMaster $original
    lappend long_nets $net
    puts [format "Slew: %s %.1f ps, %.1f ps behind %s, repeaters follow" [$net getName] $start $end [lindex $sizes $index]]
    continue
  }
  puts [format "Slew: %s %.1f ps, driver %s %s, now %.1f ps" [$net getName] $start [$driver getName] \
    [[$driver getMaster] getName] $end]
  puts $plan "size [$driver getName] [[$driver getMaster] getName]"
}
set extracted_after [scan_arrivals $partitions]

# Repeaters
# Repeaters stand on the straight line from the driver to the farthest pin: the first within
# 10 um of a driver that is not a buffer, the others at most 150 um apart. Each takes the pins
# beyond it. New nets have no extracted wire, so what the repeaters change is timed with wires
# estimated from placement on both sides: the scan clock's arrival at the partitions.
estimate_parasitics -placement
set estimated_before [scan_arrivals $partitions]
set repeater_master BUFx12f_ASAP7_75t_R
set um [[$db getTech] getDbUnitsPerMicron]
foreach net $long_nets {
  set driver [driver_of $net]
  lassign [[$driver findITerm Y] getAvgXY] found x0 y0
  if {!$found} {
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq $net} { lassign [$iterm getAvgXY] found x0 y0 }
    }
  }
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend loads [list $iterm $distance]
    if {$distance > $far} {
      set far $distance
      set far_x $x
      set far_y $y
    }
  }
  # A net whose far end is a port, not a cell's pin, keeps its wire: sign-off limits the pins of
  # library cells.
  if {$far == 0} {
    puts "Slew: [$net getName] has no cell pin away from its driver and is left as it is"
    continue
  }
  set positions {}
  set first 0
  if {![regexp {^BUF} [[$driver getMaster] getName]]} {
    set first [expr {min(10 * $um, $far / 10)}]
    lappend positions $first
  }
  set segments [expr {int(ceil(double($far - $first) / (150 * $um)))}]
  for {set k 1} {$k < $segments} {incr k} {
    lappend positions [expr {$first + ($far - $first) * $k / $segments}]
  }
  if {[llength $positions] == 0} {
    lappend positions [expr {$far / 2}]
  }
  set source $net
  for {set k 0} {$k < [llength $positions]} {incr k} {
    set at [lindex $positions $k]
    set x [expr {$x0 + ($far_x - $x0) * $at / $far}]
    set y [expr {$y0 + ($far_y - $y0) * $at / $far}]
    set moved [lmap entry $loads { expr {[lindex $entry 1] > $at ? [lindex $entry 0] : [continue]} }]
    set cell [add_repeater $source $moved $repeater_master $x $y eco_slew_repeater]
    puts "Slew: [$cell getName] on [$source getName] at ($x $y) takes [llength $moved] pins"
    puts $plan "repeater [$source getName] $repeater_master $x $y [join [lmap iterm $moved {$iterm getName}] { }]"
    set source [[$cell findITerm Y] getNet]
  }
}
estimate_parasitics -placement

# Partitions' scan clock
# Delay cells at each partition's scan_clk pin give back what the sizing and the repeaters
# gained, within half a cell, so that the second round's balance to the top's registers holds.
# Function mode never uses these pins' clock.
set delay_master HB4xp67_ASAP7_75t_R
foreach partition $partitions {
  set pin [[$block findInst $partition] findITerm scan_clk]
  set gained [expr {[dict get $extracted_before $partition] - [dict get $extracted_after $partition]}]
  set target [expr {[dict get $estimated_before $partition] + $gained}]
  lassign [delay_to_target $pin $target $delay_master 4] cells start arrival
  set shift [expr {$arrival - $target}]
  puts [format "Partition scan clock: %s %.1f ps earlier after the edits, %d delay cells, %+.1f ps against the second round at SS" \
    $partition [expr {$target - $start}] $cells $shift]
  puts $plan "partition_scan_clock $partition $delay_master $cells"
  # What is left moves the partition's registers against the top's, in ps at SS
  puts $plan [format "partition_scan_shift %s %.1f" $partition $shift]
}
close $plan
