# pfc_channel at one corner, timed flat or by its view under a one-instance wrapper

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set wrapper $work/pfc_channel_wrapper.v
set view $::env(CHECK_VIEW)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set figures_file $::env(CHECK_OUT)
source $::env(FLOW_VARS)

# Design
# Flat: the partition's netlist and parasitics, with the partition on top. View: a wrapper whose
# ports carry the partition's names and connect straight to its one instance, so the same
# constraints serve both runs. The wrapper is written from the netlist's own port declarations.
if {$side eq "flat"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design pfc_channel
  read_spef $spef
} else {
  set file [open $netlist]
  set header {}
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend header $name
      lappend declarations "  $direction $range $name;"
    } elseif {[llength $header] && ![regexp {^\s*(//.*)?$} $line]} {
      break
    }
  }
  close $file
  set file [open $wrapper w]
  puts $file "module pfc_channel_wrapper ([join $header {, }]);"
  puts $file [join $declarations \n]
  set connections {}
  foreach name $header {
    lappend connections ".$name\($name\)"
  }
  puts $file "  pfc_channel u_channel ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_liberty $view
  read_verilog $wrapper
  link_design pfc_channel_wrapper
}

# Clocks
create_clock -name core_clk -period 938 [get_ports core_clk]
create_clock -name rx_clk -period 938 [get_ports rx_clk]
create_generated_clock -name txc -source [get_ports core_clk] -divide_by 1 [get_ports txc]
set_clock_uncertainty -setup 28.2 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Mode, load and derates, as at the top
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load [expr {[info exists ::env(CHECK_LOAD)] ? $::env(CHECK_LOAD) : 10}] [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$side eq "flat"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
}

# Ports
# Inputs are launched and outputs required at 0 ps from an ideal clock edge, so each figure is
# the partition's own, counted from its clock pin.
set north_inputs [get_ports {timeout_cycles* fetch_valid fetch_tile* fetch_slot* emit_valid emit_slot* emit_block* emit_empty emit_last group_credit}]
set north_outputs [get_ports {fetch_ready emit_ready read_valid read_slot* poison_valid poison_slot* poison_withhold link_reset group_valid group_data* group_last group_error group_block* group_marker status_*}]
set_input_delay 0 -clock core_clk $north_inputs
set_output_delay 0 -clock core_clk $north_outputs
set_input_delay 0 -clock rx_clk [get_ports rx_lane*]
set_output_delay -clock txc -max -35 [get_ports tx_lane*]
set_output_delay -clock txc -min 35 [get_ports tx_lane*]
set_multicycle_path 0 -setup -to [get_ports tx_lane*]
set_multicycle_path -1 -hold -to [get_ports tx_lane*]
set_max_delay 938 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n scan_in*}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n scan_in*}]
set_max_delay 938 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# The partition's own exception on the lanes' reset gates, which its view leaves out
if {$side eq "flat"} {
  set_false_path -from [get_pins u_core_reset_sync/rst_n*/CLK] -to [get_ports tx_lane*]
}

# Figures
set figures [open $figures_file w]
sta::worst_slack_cmd max

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Clock-to-output at each north output, and core_clk to txc
foreach name [concat [port_names {fetch_ready emit_ready read_valid read_slot* poison_valid poison_slot* poison_withhold link_reset group_valid group_data* group_last group_error group_block* group_marker status_*}] txc] {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach rf {rise fall} {
    foreach minmax {min max} {
      set found {}
      set paths [$vertex path_iterator $rf $minmax]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        if {$clock ni {core_clk txc}} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        if {![dict exists $found $edge] || ($minmax eq "max" ? $time > [dict get $found $edge] : $time < [dict get $found $edge])} {
          dict set found $edge $time
        }
      }
      $paths finish
      dict for {edge time} $found {
        set kind [expr {$name eq "txc" ? "clock" : "output"}]
        puts $figures "$kind $name $edge $minmax $rf [format %.2f $time]"
      }
    }
  }
}

# Setup and hold at each data input, and the bound on resets and scan inputs
foreach name [port_names {timeout_cycles* fetch_valid fetch_tile* fetch_slot* emit_valid emit_slot* emit_block* emit_empty emit_last group_credit rx_lane* core_rst_n rx_rst_n scan_in*}] {
  set pin [sta::find_pin $name]
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set connected [$edges has_next]
  $edges finish
  if {!$connected} continue
  foreach minmax {max min} {
    foreach rf {rise fall} {
      set slack [get_property $pin slack_${minmax}_$rf]
      if {$slack eq "INF" || abs($slack) > 1e6} continue
      puts $figures "input $name - $minmax $rf [format %.2f $slack]"
    }
  }
}

# Each lane against txc
# Flat timing credits the clock path that a lane's launch and txc share inside the partition
# (clock reconvergence pessimism). A view has no inner clock path to credit, so the flat run
# also records that credit.
foreach name [port_names tx_lane*] {
  foreach minmax {max min} {
    sta::redirect_string_begin
    report_checks -to [get_ports $name] -path_delay $minmax -digits 3
    set report [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
      puts $figures "untimed $name $minmax"
      continue
    }
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> credit]} {
      set credit 0
    }
    puts $figures "lane $name - $minmax worst [format %.2f $slack] [format %.2f $credit]"
  }
}

# The comparison takes a file without this last line as a session that stopped.
puts $figures end
close $figures
