# giglio_pfc timing view at one corner, and its abstract

# The stage, corner, folders and partition views come from the make target, and are taken
# before vars.tcl, which can carry another run's values.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set results $::env(VIEW_RESULTS)
set objects $::env(VIEW_OBJECTS)
set partition_views $::env(VIEW_PARTITION)
set sdc_file $::env(VIEW_SDC)
source $::env(FLOW_VARS)
source [file dirname [file normalize [info script]]]/../view_outputs.tcl

# Libraries
# The partitions are timed through their own views of the same corner.
set kit_libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
define_corners $corner
foreach lib [concat $::env($kit_libs) \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $partition_views/pfc_channel_$corner.lib] {
  read_liberty -corner $corner $lib
}
read_db $results/$stage.odb

# SDC for the view
# As in the partition's view: no driving cell, since the top would count it twice, the request
# clocks left plain outputs, so that each carries core_clk through its partition to its port,
# and no port delays. The outside arrivals measured for those delays go with them.
set ::clock_tree_built [regexp {^[456]_} $stage]
set file [open $sdc_file]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^.*(txc|tx_lane).*$} $constraints {} constraints
regsub -all -line {^[ \t]*set_(input|output)_delay .*$} $constraints {} constraints
regsub -all -line {^set \w+ \[at_mean_arrival .*$} $constraints {} constraints
set sdc $objects/giglio_pfc_view.sdc
set file [open $sdc w]
puts $file $constraints
close $file
read_sdc $sdc

# Parasitics
# The clocks are propagated first, because the estimate leaves out the nets of an ideal clock.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

# Model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name giglio_pfc_$corner -cell_name giglio_pfc $objects/giglio_pfc_${corner}_model.lib

# Arc measurement, as for the partition's view
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
}
set_clock_uncertainty 0 [all_clocks]
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}

# The capturing clock of each data input
proc port_clock {name} {
  if {[regexp {^(ch\d)_rx_lane} $name -> channel]} {
    return ${channel}_rx_clk
  }
  if {[string match {apb_*} $name]} {
    return apb_clk
  }
  return core_clk
}

# apb_clk has its own period, which its checks are measured against.
set file [open $objects/giglio_pfc_${corner}_arcs.txt w]
puts $file "period [sta::time_sta_ui [[sta::find_clock core_clk] period]]"
puts $file "period apb_clk [sta::time_sta_ui [[sta::find_clock apb_clk] period]]"

# Checks, derated
set clocks {core_clk apb_clk ch0_rx_clk ch1_rx_clk ch2_rx_clk ch3_rx_clk}
set controls {^(core_clk|apb_clk|ch\d_rx_clk|scan_clk|test_mode|scan_en|core_rst_n|apb_rst_n|ch\d_rx_rst_n|scan_in)}
foreach name $ports {
  if {[get_property [get_ports $name] direction] ne "input"} continue
  if {[regexp $controls $name]} continue
  set_input_delay 0 -clock [port_clock $name] [get_ports $name]
}
sta::worst_slack_cmd max
foreach port [get_ports {core_rst_n apb_rst_n ch*_rx_rst_n scan_in*}] {
  set name [get_full_name $port]
  foreach clock $clocks {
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
  if {[regexp $controls $name]} continue
  set pin [sta::find_pin $name]
  foreach side {max min} {
    foreach rf {rise fall} {
      set slack [get_property $pin slack_${side}_$rf]
      if {$slack eq "INF" || abs($slack) > 1e6} continue
      puts $file "check $name [port_clock $name] $side $rf $slack"
    }
  }
}

# Clock-to-output, not derated
write_output_arcs $file $constraints $sdc_file $ports
close $file

if {$corner eq "slow"} {
  write_open_abstract $objects/giglio_pfc_bloated.lef $results/giglio_pfc.lef
}
