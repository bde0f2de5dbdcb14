# giglio_pfc second ECO round, shift mode: the partitions' scan clock and what shift hold still
# needs, written as a plan for the round's function-mode session
source $::env(FLOW_VARS)
source $::env(ECO_SCRIPTS)/eco_edits.tcl
load_routed $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.spef $::env(ECO_SHIFT_SDC)
set block [ord::get_db_block]
report_worst_slack -min -digits 1

# Partitions' scan clock
# Under scan_clk the top's registers take their clock through the core tree's delay line, about
# 1,100 ps after the pin at SS on average, while each partition's scan_clk pin hangs on a buffer
# chain along the strip at 170 to 650 ps, west to east, and the partition's own tree adds about
# 315 ps to its port registers. The top's own timing reads the partitions' function-mode views,
# which carry no scan clock, so it does not see the paths across the partitions' edges; flat
# timing of the first round found hold misses of up to 402 ps there. Balanced to the whole core
# tree's mean (second round, sixth pass), partition 3 came 182 ps late for the top registers on
# its edge, which take the clock earlier than the mean. Each partition's pin is therefore
# brought to the mean arrival of the top's registers on its own edge, less the partition's own
# insertion to its port registers (ECO_PARTITION_INSERTION, in ps at SS), within half a delay
# cell. The driver of the pin's net is sized up first, since the chain's first cell takes the
# strip's long wire (450 ps of slew at SS in the sixth pass). Function mode never uses these
# pins' clock.
set insertion $::env(ECO_PARTITION_INSERTION)
set delay_master HB4xp67_ASAP7_75t_R
set plan [open $::env(ECO_RESULTS)/eco_second_plan.txt w]
foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
  set inst [$block findInst $partition]
  set edge [edge_registers $inst]
  if {[llength $edge] == 0} {
    utl::error FLW 953 "no top register found on the edge of $partition"
  }
  set target [expr {[mean_arrival $edge] - $insertion}]
  set pin [$inst findITerm scan_clk]
  size_scan_driver $pin
  set arrival [mean_arrival [list $pin]]
  set start $arrival
  set cells 0
  set step 0.0
  set input $pin
  while {$target - $arrival > $step / 2.0 && $cells < 12} {
    set cell [insert_before $input $delay_master eco_partition_scan_clock]
    set input [$cell findITerm A]
    incr cells
    set last $arrival
    set arrival [mean_arrival [list $pin]]
    set step [expr {$arrival - $last}]
  }
  puts [format "Partition scan clock: %s, %d top registers on its edge, pin target %.1f ps, %.1f ps, %d delay cells, %.1f ps" \
    $partition [llength $edge] $target $start $cells $arrival]
  puts $plan "partition_scan_clock $partition $delay_master $cells"
}
report_worst_slack -min -digits 1

# Shift hold plan, with the delay cells above in place
set needs [write_shift_needs $plan]
close $plan
puts "Second round shift plan: [dict size $needs] endpoints to delay"
