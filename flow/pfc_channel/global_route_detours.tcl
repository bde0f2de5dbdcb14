# pfc_channel nets routed around a slot bank, after global routing
set block [ord::get_db_block]
set db [ord::get_db]

proc route_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set span [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    incr length $span
  }
  return $length
}

proc pin_box_length {net} {
  set box [$net getTermBBox]
  expr {[$box dx] + [$box dy]}
}

# Detours
# M2 and M4 can't cross a slot bank, so a net with pins on both sides of one goes around its
# 33.6 um. Placement sees only the pins' box. In one run a scan flop of the queue's insert
# logic (scan flops are never resized) drove 80 um of such wire at 272 ps of slew and missed setup
# by 54 ps. Every net on a path within the setup margin whose route is over three times its
# pins' box and 20 um longer gets a buffer beside its driver, which then sees only the buffer.
# A net is found only once the paths through it are the worst at their endpoints, so the search
# runs again after each round of buffers.
set margin $::env(SETUP_SLACK_MARGIN)
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set index 0
for {set round 1} {$round <= 4} {incr round} {
  set detoured {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[dict exists $detoured [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
      set routed [route_length $net]
      set direct [pin_box_length $net]
      if {$routed > 3 * $direct && $routed - $direct > 20000} {
        dict set detoured [$net getName] [list $pin $routed $direct]
      }
    }
  }
  if {[dict size $detoured] == 0} break

  global_route -start_incremental
  dict for {name entry} $detoured {
    lassign $entry pin routed direct
    set net [$block findNet $name]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    puts [format "Detour: %s routed %.1f um over a %.1f um box, %s slack %.1f ps, %s beside its driver" \
      $name [ord::dbu_to_microns $routed] [ord::dbu_to_microns $direct] [get_full_name $pin] \
      [get_property $pin slack_max] [$buffer_master getName]]
    set buffer [odb::dbInst_create $block $buffer_master detour_buffer_[incr index]]
    set output [odb::dbNet_create $block detour_net_$index]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_detours.rpt
  estimate_parasitics -global_routing
}
puts "Detours: $index nets buffered"

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Guides again, with the buffered nets
write_guides $::env(RESULTS_DIR)/route.guide
