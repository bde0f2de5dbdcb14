# pfc_channel timing view at one corner, and its abstract

# The stage, corner and folders come from the make target. vars.tcl is written from the
# environment of whatever make ran last, so it can carry another run's VIEW_STAGE or
# RESULTS_DIR, and it is sourced only after these are taken.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set results $::env(VIEW_RESULTS)
set objects $::env(VIEW_OBJECTS)
source $::env(FLOW_VARS)
source [file dirname [file normalize [info script]]]/../view_outputs.tcl

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $results/$stage.odb

# SDC for the view
# write_timing_model counts an input's driving cell into every arc from it, which the top then
# counts a second time, so the view is written from the functional SDC less that line. It also
# makes a generated clock on an output into an arc from that output to itself, so txc is left a
# plain output here: the view then carries core_clk through the forward cell to txc, and the top
# creates txc on its own port from that. The port delays go too: the model ignores them, and the
# arc measurement below sets its own, which OpenSTA can't do over delays with a reference pin.
set ::clock_tree_built [regexp {^[456]_} $stage]
set file [open $::env(FLOW_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^.*(txc|tx_lane).*$} $constraints {} constraints
regsub -all -line {^set_(input|output)_delay .*$} $constraints {} constraints
set sdc $objects/pfc_channel_view.sdc
set file [open $sdc w]
puts $file $constraints
close $file
read_sdc $sdc

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The lanes' reset gates
# Their reset input carries no transition at release (see the functional SDC), and
# write_timing_model would put that path into the lanes' arcs, which the false path does not stop.
# Each lane is walked back from its pin through single-input cells to the gate that also takes
# the reset, and the gate's arc from the input that does not lead back to the lane's launch flop
# (in the request link) is disabled.
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc from_launch {iterm depth} {
  set driver [driver_of $iterm]
  if {$driver eq "NULL" || $depth > 3} {
    return 0
  }
  if {[[$driver getMaster] isSequential]} {
    return [string match {*u_request_link*} [$driver getName]]
  }
  set inputs [signal_inputs $driver]
  return [expr {[llength $inputs] == 1 && [from_launch [lindex $inputs 0] [expr {$depth + 1}]]}]
}

set ::reset_gates 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {tx_lane\[*} [$bterm getName]]} continue
  set gate NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      set output [[$iterm getMTerm] getName]
    }
  }
  while {$gate ne "NULL" && [llength [signal_inputs $gate]] == 1} {
    set input [lindex [signal_inputs $gate] 0]
    set next [driver_of $input]
    if {$next eq "NULL" || [[$next getMaster] isSequential]} break
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
      }
    }
    set gate $next
  }
  set inputs [signal_inputs $gate]
  if {[llength $inputs] != 2} {
    error "views.tcl: no reset gate found behind [$bterm getName]"
  }
  set launched [lmap iterm $inputs {from_launch $iterm 0}]
  if {[lsort $launched] ne {0 1}} {
    error "views.tcl: no single launch input at the reset gate of [$bterm getName]"
  }
  set reset [lindex $inputs [lsearch $launched 0]]
  set name [string map {[ \\[ ] \\]} [$gate getName]]
  set_disable_timing -from [[$reset getMTerm] getName] -to $output [get_cells $name]
  incr ::reset_gates
}
puts "views.tcl: $::reset_gates lane reset gates disabled"

# Model
# With the tree built and clocks propagated, every arc counts the partition's own insertion from
# the core_clk or rx_clk pin, as flat timing does. The model works without the port delays,
# output loads and derates of the SDC.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pfc_channel_$corner -cell_name pfc_channel $objects/pfc_channel_${corner}_model.lib

# Arc measurement
# The model keeps only the longest clock-to-output path, so the top would take it for hold too,
# and it times setup and hold arcs without the derates, which the top applies to delays but never
# to checks. view_arcs.py rewrites those arcs from the figures below. The parasitics are read
# again first: their reduction is kept from the model's run without output loads, and the SDC's
# load restored after it did not reach the delay calculation.
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
}
set_clock_uncertainty 0 [all_clocks]
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
set file [open $objects/pfc_channel_${corner}_arcs.txt w]
puts $file "period [sta::time_sta_ui [[sta::find_clock core_clk] period]]"

# Checks, derated
# Each data input is launched at 0 ps on the clock that captures it, so its slack gives the
# margin of each check. The resets and scan inputs carry only a bound that ignores clock
# latency (see the functional SDC), so their margin is the path's delay and its check.
set bounded {core_rst_n rx_rst_n scan_in*}
foreach name $ports {
  if {[get_property [get_ports $name] direction] ne "input"} continue
  if {[regexp {^(core_clk|rx_clk|scan_clk|test_mode|scan_en)$} $name]} continue
  set clock [expr {[string match {rx_lane*} $name] ? "rx_clk" : "core_clk"}]
  set_input_delay 0 -clock $clock [get_ports $name]
}
sta::worst_slack_cmd max
foreach port [get_ports $bounded] {
  set name [get_full_name $port]
  foreach clock {core_clk rx_clk} {
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay max -group_path_count 1]
      if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} continue
      set end [lindex $ends 0]
      puts $file "bound $name $clock $rf [sta::time_sta_ui [expr {[$end data_arrival_time] + [$end margin]}]]"
    }
  }
}
foreach name $ports {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} continue
  if {[regexp {^(core_clk|rx_clk|scan_clk|core_rst_n|rx_rst_n|test_mode|scan_en|scan_in)} $name]} continue
  set clock [expr {[string match {rx_lane*} $name] ? "rx_clk" : "core_clk"}]
  set pin [sta::find_pin $name]
  foreach side {max min} {
    foreach rf {rise fall} {
      set slack [get_property $pin slack_${side}_$rf]
      if {$slack eq "INF" || abs($slack) > 1e6} continue
      puts $file "check $name $clock $side $rf $slack"
    }
  }
}

# Clock-to-output, not derated
write_output_arcs $file $constraints $::env(FLOW_SDC) $ports
close $file

if {$corner eq "slow"} {
  write_open_abstract $objects/pfc_channel_bloated.lef $results/pfc_channel.lef
}
