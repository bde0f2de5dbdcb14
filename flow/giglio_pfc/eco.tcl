# giglio_pfc ECO on the routed top
source $::env(FLOW_VARS)
source $::env(ECO_SCRIPTS)/eco_edits.tcl
source $::env(ECO_SCRIPTS)/../eco_route.tcl
set before [eco_open $::env(ECO_FUNC_SDC)]
set block [ord::get_db_block]
set db [ord::get_db]

# Scan clock into the APB tree, as measured in shift mode
set plan [open $::env(ECO_RESULTS)/eco_shift_plan.txt]
set shift_needs {}
set scan_chains {}
# Pin names keep their escaped brackets, so lines are split by pattern, not as lists.
while {[gets $plan line] >= 0} {
  if {[regexp {^scan_clock_cells (\S+) ([0-9]+)$} $line -> scan_clock_master scan_clock_cells]} continue
  if {[regexp {^partition_scan_clock (\S+) (\S+) ([0-9]+)$} $line -> partition master cells]} {
    lappend scan_chains $partition $master $cells
    continue
  }
  if {[regexp {^hold (\S+) ([-0-9.]+)$} $line -> name need]} {
    dict set shift_needs $name $need
    continue
  }
  utl::error FLW 945 "shift plan line not understood: $line"
}
if {![info exists scan_clock_cells]} {
  utl::error FLW 946 "shift plan gives no scan clock cells"
}
set planned {}
foreach {partition master cells} $scan_chains {
  dict set planned $partition 1
}
if {[dict size $planned] != 4} {
  utl::error FLW 950 "shift plan gives the scan clock of [dict size $planned] partitions, not 4"
}
close $plan
set scan_input [mux_scan_input u_apb_clock_mux]
for {set index 0} {$index < $scan_clock_cells} {incr index} {
  set scan_input [[insert_before $scan_input $scan_clock_master eco_scan_clock] findITerm A]
}
puts "Scan clock: $scan_clock_cells cells of $scan_clock_master on the APB clock mux's scan input"
foreach {partition master cells} $scan_chains {
  set input [[$block findInst $partition] findITerm scan_clk]
  for {set index 0} {$index < $cells} {incr index} {
    set input [[insert_before $input $master eco_partition_scan_clock] findITerm A]
  }
  puts "Partition scan clock: $cells cells of $master at $partition/scan_clk"
}

# Descriptor macro clocks
# Each macro's clock pin hangs at the end of a leaf's long wire (226 ps of slew and 100 ps of
# wire at FF on lane 3), so the macro is clocked about 110 ps after the registers that write it.
# A BUFx12f at the pin takes the wire's load off the macro.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set clock_pin [$inst findITerm clk]
  set slew [get_property [sta_pin $clock_pin] slew_max]
  if {$slew <= 60.0} continue
  puts [format "Macro clock: [$inst getName] %.1f ps of slew, BUFx12f at its pin" $slew]
  insert_before $clock_pin BUFx12f_ASAP7_75t_L eco_macro_clock
}

# Clock leaves
# Sign-off allows 60 ps of slew at a register's clock pin at TT, and the routed tree gave 627
# pins more, up to 291 ps behind leaves that drive long wires. Every buffer or clock gate that
# reaches a register at over 60 ps at SS takes the largest size of its kind. A swap keeps the
# net's parasitics, so the hold rounds below see the new arrivals.
set leaf_sizes {BUF BUFx16f_ASAP7_75t_L ICG ICGx5_ASAP7_75t_R}
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} continue
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName] -> kind]} continue
  dict set leaves $driver [dict get $leaf_sizes $kind]
}
set swapped 0
dict for {leaf master} $leaves {
  if {[[$leaf getMaster] getName] eq $master || [$leaf isDoNotTouch]} continue
  $leaf swapMaster [$db findMaster $master]
  incr swapped
}
puts "Clock leaves: $swapped of [dict size $leaves] drivers sized up"

# Clock pins still over the slew limit
# What the sizing above leaves over 60 ps hangs on delay cells of the balancing step, which drive
# their registers over long wires (365 ps at lane 3's FIFO read_select behind clock_balance_86 on
# the ninth pass), and on leaves of the largest size whose farthest pins lie far from them. Each
# such pin is measured at SS, which is slower than TT.
# - behind a delay cell: a BUFx16f at the centre of the cell's registers takes them over, and
#   the delay cell then drives only that buffer;
# - behind a leaf buffer: a second BUFx16f on the leaf's input, at the centre of the pins over
#   the limit, takes those pins over.
# Clock gates are left as they are. New nets carry no parasitics in this session.
set clock_buffer [$db findMaster BUFx16f_ASAP7_75t_L]

# A new cell of the master at the centre of some loads of a net, which it then drives
proc move_loads {net loads master prefix {type CLOCK}} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master [eco_name $prefix]]
  set output [odb::dbNet_create $block [$cell getName]_net]
  $output setSigType $type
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

# mc_ready into the heads
# Each head's retire was an AND5 of mc_ready and the four lanes' finished flags. The placer puts
# it in the middle of the strip, where the flags meet, up to 250 um and two buffers from the
# head's registers: head 3's retire missed setup by 80 ps on the tenth pass's tree, before
# routing. It is split into an AND4 of the flags, which stays in its place and drives the
# retire's buffers, and an AND2 with mc_ready in front of the head's registers, fed from the
# buffer of mc_ready's tree nearest to them.
# A trunk of BUFx16f every 70 um along the strip in place of mc_ready's whole tree was tried on
# the ninth pass's base layout and made lane 0's FIFO 82 ps worse on placement parasitics,
# so the tree stays.

# Buffers below a net, and the other loads that they reach
proc buffer_tree {net buffers_name loads_name} {
  upvar $buffers_name buffers $loads_name loads
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^BUFx} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      buffer_tree [output_net $inst] buffers loads
    } else {
      lappend loads $iterm
    }
  }
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc new_cell {master prefix x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name $prefix]]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

set port_loads [lmap iterm [[[$block findBTerm mc_ready] getNet] getITerms] {
  expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
}]
if {[llength $port_loads] != 1 || ![regexp {^BUFx} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  utl::error FLW 953 "mc_ready does not enter through one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root [output_net $port_buffer]
set buffers {}
set loads {}
buffer_tree $root buffers loads
puts "mc_ready: [llength $buffers] buffers, [llength $loads] loads"

foreach load $loads {
  set inst [$load getInst]
  if {![string match "u_merge.g_head*" [$inst getName]] || ![regexp {^AND5} [[$inst getMaster] getName]]} continue
  set flags {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne [[$load getMTerm] getName]} {
      lappend flags [$iterm getNet]
    }
  }
  set retire [output_net $inst]
  set retire_buffers {}
  set retire_loads {}
  buffer_tree $retire retire_buffers retire_loads
  lassign [$inst getLocation] flags_x flags_y
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  set flags_cell [new_cell AND4x2_ASAP7_75t_R eco_retire $flags_x $flags_y]
  foreach pin {A B C D} net $flags {
    [$flags_cell findITerm $pin] connect $net
  }
  [$flags_cell findITerm Y] connect $retire
  # One AND2 in front of the retire's loads on each net of its buffer chain
  set groups {}
  foreach iterm $retire_loads {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net_name group} $groups {
    set net [$block findNet $net_name]
    lassign [centre $group] x y
    set gate [new_cell AND2x2_ASAP7_75t_L eco_retire $x $y]
    set output [odb::dbNet_create $block [$gate getName]_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$gate findITerm A] connect $net
    [$gate findITerm Y] connect $output
    set nearest {}
    foreach driver [concat [list $port_buffer] $buffers] {
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [output_net $driver]]
      }
    }
    [$gate findITerm B] connect [lindex $nearest 1]
  }
  puts [format "mc_ready: %s split, %d buffers of its retire kept, AND2 before %d loads on %d nets" \
    $name [llength $retire_buffers] [llength $retire_loads] [dict size $groups]]
}
report_worst_slack -max -digits 1

# Setup
# Every RVT cell on a path within 5 ps at SS takes its LVT twin of the same footprint, so
# neither placement nor wiring changes. Clock cells are left as they are.
proc setup_paths {slack} {
  find_timing_paths -path_delay max -slack_max $slack -group_path_count 5000 -endpoint_path_count 1
}
proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    if {[catch {sta::sta_to_db_pin [get_property $path endpoint]} endpoint] || $endpoint eq "NULL"} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[$inst isBlock] || [$inst isDoNotTouch]} continue
      set net [output_net $inst]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [link_net $net]} continue
      dict set cells $inst 1
    }
  }
  dict keys $cells
}
set twins 0
foreach inst [path_cells [setup_paths 5.0]] {
  if {![regexp {^(.+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} continue
  if {[regexp {^(ICG|DLL|DHL)} $cell]} continue
  set twin [$db findMaster ${cell}_ASAP7_75t_L]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr twins
}
puts "Setup: $twins cells to LVT"

# Buffers that still slew over 50 ps on those paths are sized up two steps.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set upsized 0
foreach inst [path_cells [setup_paths 5.0]] {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size flavor]} continue
  set output [sta_pin [$inst findITerm Y]]
  if {[get_property $output slew_max] <= 50.0} continue
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index + 2 >= [llength $sizes]} continue
  set master [$db findMaster [lindex $sizes [expr {$index + 2}]]_ASAP7_75t_$flavor]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr upsized
}
puts "Setup: $upsized buffers sized up"

# Long wires on those paths
# A path pin that a far driver reaches at over 120 ps of slew at SS is set by the wire: on the
# tenth pass's base layout, lane 0's sample gate 6 took mc_ready 67 ps after its buffer, at 203 ps
# of slew, and its setup time grew to 96 ps. A BUFx12f halfway along the wire takes such a pin
# over when the driver stands more than 30 um away.
set repeated {}
foreach path [setup_paths 5.0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= 120.0} continue
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [dict exists $repeated [$iterm getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [link_net $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver isBlock]} continue
    lassign [$driver getLocation] driver_x driver_y
    lassign [pin_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu 30.0]} continue
    set cell [insert_before $iterm BUFx12f_ASAP7_75t_L eco_setup_wire]
    $cell setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    dict set repeated [$iterm getName] 1
  }
}
puts "Setup: [dict size $repeated] pins behind long wires take a repeater"
report_worst_slack -max -digits 1

# Data slew
# A net that fans out across a macro's width has its slew set by the wire. Every data net with a
# load over the limit gets a second driver at the centre of its loads over 250 ps.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_buffer [$db findMaster BUFx6f_ASAP7_75t_R]
set seen {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $name]
  }
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [link_net $net] || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set far {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [get_property [sta_pin $load] slew_max] > 250.0} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} continue
  move_loads $net $far $slew_buffer eco_slew SIGNAL
  puts "Data slew: [$net getName], second driver for [llength $far] loads"
}

# Forwarded clocks
# In flat timing of the ninth pass's first round, every request lane reached the top's pins 15.9
# to 59.8 ps after its txc at SS and 10.1 to 34.6 ps after it at FF, where the window is -27 to
# +6.8 ps. The partition places its lanes in that window against 10 fF on each port, and at the
# top its ports drive only a port buffer's input: the weak forward cell that drives txc gains more
# from the lighter load than the lanes' gates do. An HB1xp67 and a BUFx2 in front of each txc
# port buffer give back about 48 ps at SS and 25 ps at FF, which centres the lanes at SS and
# leaves FF's setup a few ps short. The lanes' nets are left as they are.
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
eco_place $before
source $::env(PRE_DETAIL_ROUTE_TCL)
# Each attempt is a session of its own (see eco_finish).
# Routing only the changed nets stopped with DRT-1231 in each of four sessions, on the D, SE and
# SI pins of scan registers that no edit touched (each of those pins has an M2 shape), one to
# three new pins a session; five of the seven had a new delay cell beside them or in the row
# above or below, and no pin of an untouched cell had lost or moved its access point.
# Every signal net is therefore routed again along its guides, and the clock nets that no edit
# touched keep the wiring that the tree was timed with.
eco_finish $before $::env(ECO_BASE_REPORTS)/5_route_drc.rpt $::env(ECO_RESULTS) signal
