# Both levels flat in OpenSTA: netlists, parasitics and one mode's constraints at one corner

# Limits
# Every limit must be a number, since Tcl compares a word with a number as text and such a
# comparison can pass.
foreach {name count} {LEVELS_SPEF_WARNINGS 1 LEVELS_UNANNOTATED 1 LEVELS_CORE_WINDOW 2 LEVELS_CORE_MEAN 2
                      LEVELS_RX_WINDOW 2 LEVELS_PORT_WINDOW 1} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  set numbers [llength $value]
  foreach word $value {
    if {![string is double -strict $word]} { set numbers 0 }
  }
  if {$numbers != $count} {
    puts "FAIL $name is '$value', not [lindex {{} {a number} {two numbers}} $count]"
    exit 1
  }
}

if {![info exists ::env(FLOW_VARS)] || ![file readable $::env(FLOW_VARS)]} {
  puts "FAIL missing input FLOW_VARS [expr {[info exists ::env(FLOW_VARS)] ? $::env(FLOW_VARS) : {}}]"
  exit 1
}

# The level's vars.tcl may hold stale copies of our own settings, so ours are kept.
set settings [array get ::env LEVELS_*]
source $::env(FLOW_VARS)
array set ::env $settings
set corner $::env(LEVELS_CORNER)
set mode $::env(LEVELS_MODE)
set report_dir $::env(LEVELS_REPORTS)
set prefix $report_dir/${session}_${mode}_${corner}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc require {path} {
  if {![file readable $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
}

proc count_warnings {log} {
  set channel [open $log]
  set count [regexp -all -line {^Warning} [read $channel]]
  close $channel
  return $count
}

# Inputs
set top_netlist $::env(LEVELS_TOP_NETLIST)
set top_spef $::env(LEVELS_TOP_SPEF)
set partition_netlist $::env(LEVELS_PARTITION_NETLIST)
set partition_spef $::env(LEVELS_PARTITION_SPEF)
set sdc $::env(LEVELS_SDC_DIR)/giglio_pfc.$mode.sdc
set libraries [concat $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib]
foreach path [concat $top_netlist $top_spef $partition_netlist $partition_spef $sdc $libraries] {
  require $path
}
puts "flat $mode $corner: [file normalize $top_netlist] [file normalize $partition_netlist]"

# Libraries
# The standard cells of the partition's corner list (RVT, LVT and the SLVT lane cells) and both
# macros. The partition's own timing view is never read, so u_channel0 to u_channel3 link to the
# partition netlist.
define_corners $corner
foreach lib $libraries {
  read_liberty $lib
}

# Netlists
sta::redirect_file_begin ${prefix}_link.log
set linked [catch {
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design giglio_pfc
} message]
sta::redirect_file_end
if {$linked} {
  puts "FAIL netlists do not link: $message"
  exit 1
}
set link_warnings [count_warnings ${prefix}_link.log]
if {$link_warnings > 0} { fail "$link_warnings warnings while reading and linking the netlists" }
foreach n {0 1 2 3} {
  set partition [get_cells -quiet u_channel$n]
  if {$partition eq "" || ![get_property $partition is_hierarchical]} {
    fail "u_channel$n is missing or not linked to the partition netlist"
  }
}
puts "instances [llength [get_cells -hierarchical *]]"

# Parasitics
# Each partition's SPEF joins the top's at the instance pins. Both are read again after the
# constraints, because a port load set after the parasitics is timed wrongly until they are read
# again, and the top's SPEF alone read again loses the join.
proc read_parasitics {log} {
  sta::redirect_file_begin $log
  read_spef $::top_spef
  foreach n {0 1 2 3} {
    read_spef -path u_channel$n $::partition_spef
  }
  sta::redirect_file_end
  return [count_warnings $log]
}
set spef_warnings [read_parasitics ${prefix}_spef.log]

# Constraints
# The tree is built, so the port budgets count from the mean arrival.
set ::clock_tree_built 1
sta::redirect_file_begin ${prefix}_sdc.log
set read [catch {
  read_sdc $sdc
} message]
sta::redirect_file_end
if {$read} {
  puts "FAIL $sdc: $message"
  exit 1
}
set sdc_warnings [count_warnings ${prefix}_sdc.log]
if {$sdc_warnings > 0} { fail "$sdc_warnings warnings while reading $sdc" }

# Scan enable in shift mode
# The library's clock gates (ICGx*) carry their clock arc under the condition
# (ENA) + (!ENA * SE). Once the mode's case analysis holds SE at 1, OpenSTA passes no rising edge
# through the gate, and every register behind a clock gate goes untimed in shift mode: the
# sign-off runs of the seventh pass reported shift hold misses at such registers (APB
# configuration and counter index registers) that this check did not see. With scan_en free, the
# gates pass the clock and those registers are timed. In the RTL scan_en reaches only the clock
# gates' test enables, and the scan insertion joins it to the scan flops' SE pins, whose D and SI
# hold checks the sign-off's shift reports show as well. LEVELS_SHIFT_SCAN_ENABLE=case keeps
# the mode's case analysis, as the check read it up to the top's third ECO round.
if {$mode eq "shift"} {
  switch -- $::env(LEVELS_SHIFT_SCAN_ENABLE) {
    free { unset_case_analysis [get_ports scan_en] }
    case {}
    default { puts "FAIL LEVELS_SHIFT_SCAN_ENABLE is $::env(LEVELS_SHIFT_SCAN_ENABLE), not free or case"; exit 1 }
  }
}

# Partition exceptions, named from the top
# At the top the partitions are timed by their views, so the top's constraints carry none of the
# partition's own exceptions. These repeat them with the same reasons.
if {$mode eq "func"} {
  foreach n {0 1 2 3} {
    # core_clk and chN_rx_clk meet only inside partition N, in synchronizers, the Gray-coded
    # completion FIFO and FIFO data held stable by it, so each path is bounded to one period and
    # has no hold check.
    set_max_delay 938 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch${n}_rx_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch${n}_rx_clk]
    set_max_delay 938 -ignore_clock_latency -from [get_clocks ch${n}_rx_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks ch${n}_rx_clk] -to [get_clocks core_clk]

    # The core reset gates every request lane after its launch flop, and its release can't change
    # a lane, since the launch flops still hold zero after the releasing edge. The path from the
    # reset synchronizer's clock to the lanes carries no transition.
    set reset_clocks [get_pins -quiet u_channel$n/u_core_reset_sync/rst_n*/CLK]
    if {$reset_clocks eq ""} { fail "u_channel$n has no core reset synchronizer output flop" }
    set_false_path -from $reset_clocks -to [get_ports ch${n}_tx_lane*]
  }
}
set_propagated_clock [all_clocks]

set spef_warnings [expr {$spef_warnings + [read_parasitics ${prefix}_spef_again.log]}]

# Annotation
# A driver without a load has no wire to extract (unread inputs, unused macro outputs and the
# tree's dummy loads), so only drivers with loads count.
set spef_limit $::env(LEVELS_SPEF_WARNINGS)
set unannotated_limit $::env(LEVELS_UNANNOTATED)
sta::redirect_file_begin ${prefix}_annotation.log
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open ${prefix}_annotation.log]
set annotation [read $channel]
close $channel
foreach heading {unannotated {partially unannotated}} {
  if {![regexp -line "^Found \\d+ $heading drivers\\.\$" $annotation]} {
    puts "FAIL ${prefix}_annotation.log has no line 'Found N $heading drivers.'"
    exit 1
  }
}
# A name that is neither a pin nor a net of the design is counted as unannotated.
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} continue
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    lappend unannotated $name
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {$loads ne "" || [get_ports -quiet -of_objects $net -filter "direction == output"] ne ""} {
    lappend unannotated $name
  }
}
puts "parasitics: $spef_warnings SPEF warnings (limit $spef_limit), [llength $unannotated] loaded nets unannotated (limit $unannotated_limit)"
foreach name [lrange $unannotated 0 9] {
  puts "  unannotated $name"
}
if {$spef_warnings > $spef_limit} { fail "$spef_warnings warnings while reading the SPEF files, the limit is $spef_limit" }
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] loaded nets have no parasitics, the limit is $unannotated_limit"
}
