# giglio_pfc second ECO round, shift mode: the partitions' scan clock and what shift hold still
# needs, written as a plan for the round's function-mode session
source $::env(FLOW_VARS)
source $::env(ECO_SCRIPTS)/eco_edits.tcl
load_routed $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.spef $::env(ECO_SHIFT_SDC)
set block [ord::get_db_block]
report_worst_slack -min -digits 1

# Partitions' scan clock
# Under scan_clk the top's registers take their clock through the core tree's delay line, about
# 1,060 ps after the pin at SS, while each partition's scan_clk pin hangs on a buffer chain along
# the strip at 170 to 650 ps, west to east, and the partition's own tree adds about 340 ps. Flat
# timing of the first round found hold misses of up to 402 ps across the edges of partitions 0
# and 1. The top's own timing reads the partitions' function-mode views, which carry no scan
# clock, so it does not see these paths. Delay cells at each partition's scan_clk pin bring its
# arrival to the top's core mean less the partition's own insertion (ECO_PARTITION_INSERTION, in
# ps at SS), within half a cell. Function mode never uses these pins' clock.
set insertion $::env(ECO_PARTITION_INSERTION)
set core_mean [mean_arrival [tree_sinks [mux_output u_core_clock_mux]]]
set target [expr {$core_mean - $insertion}]
set delay_master HB4xp67_ASAP7_75t_R
set plan [open $::env(ECO_RESULTS)/eco_second_plan.txt w]
puts [format "Partition scan clock: core tree mean %.1f ps at SS, pin target %.1f ps" $core_mean $target]
foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
  set pin [[$block findInst $partition] findITerm scan_clk]
  lassign [delay_to_target $pin $target $delay_master 12] cells start arrival
  puts [format "Partition scan clock: %s %.1f ps, %d delay cells, %.1f ps" $partition $start $cells $arrival]
  puts $plan "partition_scan_clock $partition $delay_master $cells"
}
report_worst_slack -min -digits 1

# Shift hold plan, with the delay cells above in place
set needs [write_shift_needs $plan]
close $plan
puts "Second round shift plan: [dict size $needs] endpoints to delay"
