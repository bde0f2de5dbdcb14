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
# Pin names keep their escaped brackets, so lines are split by pattern, not as lists.
while {[gets $plan line] >= 0} {
  if {[regexp {^scan_clock_cells (\S+) ([0-9]+)$} $line -> scan_clock_master scan_clock_cells]} continue
  if {[regexp {^hold (\S+) ([-0-9.]+)$} $line -> name need]} {
    dict set shift_needs $name $need
    continue
  }
  utl::error FLW 945 "shift plan line not understood: $line"
}
if {![info exists scan_clock_cells]} {
  utl::error FLW 946 "shift plan gives no scan clock cells"
}
close $plan
set scan_input [mux_scan_input u_apb_clock_mux]
for {set index 0} {$index < $scan_clock_cells} {incr index} {
  set scan_input [[insert_before $scan_input $scan_clock_master eco_scan_clock] findITerm A]
}
puts "Scan clock: $scan_clock_cells cells of $scan_clock_master on the APB clock mux's scan input"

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
  set cell [odb::dbInst_create $block $slew_buffer [eco_name eco_slew]]
  set output [odb::dbNet_create $block [$cell getName]_net]
  set x 0
  set y 0
  foreach load $far {
    lassign [$load getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
    $load disconnect
    $load connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $cell setPlacementStatus PLACED
  puts "Data slew: [$net getName], second driver for [llength $far] loads"
}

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
