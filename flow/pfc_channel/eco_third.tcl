# pfc_channel third ECO round, on the second round's final database
source $::env(FLOW_VARS)
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/../eco_route.tcl
source [file dirname [file normalize [info script]]]/eco_cells.tcl
set ::env(RESULTS_DIR) $::env(ECO_BASE)
set before [eco_open 6_1_fill.sdc $::env(ECO_BASE)/6_final.spef]
set block [ord::get_db_block]
set db [ord::get_db]

# Far clock pins
# On the ninth pass's layout five request path registers (sent_first_slot and sent_second_slot)
# stand 42 um from their leaf, and their clock pins saw 92 ps of slew at SS and 90 ps at TT,
# where sign-off allows 60. Every register clock pin over 75 ps at SS gets a leaf of its own at
# the centre of its leaf's far pins, fed from the leaf's input, so the long wire moves up one
# level and their insertion stays about where it was.
set relief_master [$db findMaster BUFx8_ASAP7_75t_L]
set far {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 75.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [driver_of [$iterm getNet]]
  if {$leaf eq "NULL" || ![regexp {^BUFx} [[$leaf getMaster] getName]]} continue
  dict lappend far $leaf $iterm
}
set index 0
dict for {leaf loads} $far {
  puts "Clock leaf [$leaf getName]: a leaf of its own for [llength $loads] registers"
  drive_loads far_clock_leaf_[incr index] $relief_master $loads NULL [[$leaf findITerm A] getNet]
}

# Shift hold on the write pointer synchronizer
# The completion FIFO's write pointer reached its synchronizer's first stages 4.8 to 5.3 ps early
# at FF in shift mode, as the read pointer's did in the first round. They take the same hold
# buffer, which costs nothing in function mode, where the path is a bounded crossing.
set index 0
set sync_inputs [get_pins -of_objects [get_cells u_return_link.u_completion_fifo.u_write_sync/first_stage*] -filter "name == D"]
if {[llength $sync_inputs] == 0} {
  utl::error FLW 970 "no first stage of the write pointer synchronizer found"
}
puts "Write pointer synchronizer: hold buffers on [llength $sync_inputs] first stages"
foreach pin $sync_inputs {
  drive_loads write_sync_delay_[incr index] [$db findMaster HB1xp67_ASAP7_75t_R] [list [sta::sta_to_db_pin $pin]]
}

# Hold at scan inputs
# A scan input of the queue missed hold at FF by 4.0 ps on the second round's layout. Every scan
# input under 3 ps takes a hold buffer, which costs the shift period only.
set index 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "name == SI"] {
  if {[get_property $pin slack_min] >= 3.0} continue
  puts "Scan input hold, [get_full_name $pin]: [get_property $pin slack_min] ps"
  drive_loads scan_hold_third_[incr index] [$db findMaster HB1xp67_ASAP7_75t_R] [list [sta::sta_to_db_pin $pin]]
}

# Placement and routing of the changes, with the nets that the last route report names
eco_place $before
eco_finish $before $::env(ECO_DRC_REPORT) $::env(ECO_RESULTS)
