# giglio_pfc ECO, shift mode: what the APB tree's and the partitions' scan clocks need, and
# the shift hold that remains, written as a plan for the ECO session
source $::env(FLOW_VARS)
source $::env(ECO_SCRIPTS)/eco_edits.tcl
load_routed $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.spef $::env(ECO_SHIFT_SDC)
set block [ord::get_db_block]
report_worst_slack -min -digits 1

# Scan clock into the APB tree
# In shift, scan_clk reaches the APB registers through their own short tree and the core
# registers through the core tree's delay line, about 540 ps later at SS, so every path from
# the APB registers into core synchronizers missed hold by up to 400 ps. Delay cells on the APB
# clock mux's scan input bring that tree to the core tree's mean. Function mode never passes
# this input.
set apb_sinks [tree_sinks [mux_output u_apb_clock_mux]]
set core_sinks [tree_sinks [mux_output u_core_clock_mux]]
set scan_input [mux_scan_input u_apb_clock_mux]
set delay_master HB4xp67_ASAP7_75t_R
set delay_cells 0
set step 0.0
set gap [expr {[mean_arrival $core_sinks] - [mean_arrival $apb_sinks]}]
puts [format "Scan clock: APB tree %.1f ps before the core tree at SS (%d and %d sinks)" $gap [llength $apb_sinks] [llength $core_sinks]]
while {$gap > $step / 2.0 && $delay_cells < 16} {
  set cell [insert_before $scan_input $delay_master eco_scan_clock]
  set scan_input [$cell findITerm A]
  incr delay_cells
  set last $gap
  set gap [expr {[mean_arrival $core_sinks] - [mean_arrival $apb_sinks]}]
  set step [expr {$last - $gap}]
  puts [format "Scan clock: %d delay cells, APB tree %.1f ps before the core tree" $delay_cells $gap]
}
report_worst_slack -min -digits 1
set plan [open $::env(ECO_RESULTS)/eco_shift_plan.txt w]
puts $plan "scan_clock_cells $delay_master $delay_cells"

# Partitions' scan clock
# Under scan_clk the top's registers take their clock through the core tree's delay line, about
# 1,060 ps after the pin at SS, while each partition's scan_clk pin hangs on a buffer chain along
# the strip at 170 to 650 ps, west to east, and the partition's own tree adds about 340 ps. On the
# ninth pass, flat timing found hold misses of up to 402 ps across the edges of partitions 0 and
# 1. The top's own timing reads the partitions' function-mode views, which carry no scan clock, so
# it does not see these paths. Delay cells at each partition's scan_clk pin bring its arrival to
# the top's core mean less the partition's own insertion (ECO_PARTITION_INSERTION, in ps at SS),
# with HB4xp67 cells while a whole cell is still short, and then with HB1xp67 cells to within half
# of one. HB4xp67 alone, to within half a cell, left the tenth pass's partitions 44 ps early to
# 29 ps late. Function mode never uses these pins' clock.
set insertion $::env(ECO_PARTITION_INSERTION)
set core_mean [mean_arrival $core_sinks]
set target [expr {$core_mean - $insertion}]
puts [format "Partition scan clock: core tree mean %.1f ps at SS, pin target %.1f ps" $core_mean $target]
foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
  set pin [[$block findInst $partition] findITerm scan_clk]
  lassign [delay_to_target $pin $target $delay_master 12 1.0] cells start arrival
  lassign [delay_to_target $pin $target HB1xp67_ASAP7_75t_R 4] fine_cells
  set arrival [mean_arrival [list $pin]]
  puts [format "Partition scan clock: %s %.1f ps, %d and %d delay cells, %.1f ps" $partition $start $cells $fine_cells $arrival]
  puts $plan "partition_scan_clock $partition $delay_master $cells"
  puts $plan "partition_scan_clock $partition HB1xp67_ASAP7_75t_R $fine_cells"
}
report_worst_slack -min -digits 1

# Shift hold plan, with the delay cells above in place
set needs [write_shift_needs $plan]
close $plan
puts "Shift plan: $delay_cells scan clock cells, [dict size $needs] endpoints to delay"
