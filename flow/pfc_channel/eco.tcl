# pfc_channel ECO on the routed partition
source $::env(FLOW_VARS)
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/../eco_route.tcl
source [file dirname [file normalize [info script]]]/eco_cells.tcl
set before [eco_open 6_final.sdc $::env(RESULTS_DIR)/6_final.spef]
set block [ord::get_db_block]
set db [ord::get_db]

# Clock leaves
# Once routed, ten leaves reached some of their registers at 60 to 118 ps of slew at SS (up to
# 81 ps at TT, where the limit is 60). Most carry a slot macro's 25 fF clock pin from 40 um away
# or a long gated branch. Each of them gets a driver twice the size.
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} continue
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  if {[regexp {^BUFx[0-9]+_} [[$driver getMaster] getName]] && [lsearch -exact $leaves $driver] < 0} {
    lappend leaves $driver
  }
}
foreach leaf $leaves {
  puts "Clock leaf [$leaf getName]: [[$leaf getMaster] getName] to [$leaf_master getName]"
  $leaf swapMaster $leaf_master
}

# Scan taps with long nets
# A lane's scan tap can drive its chain's next register from across the partition (442 ps of slew
# at SS on two taps once). A BUFx4 behind every tap that slews over half the limit carries that
# wire, and the launch flop still sees only the tap's input.
set tap_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach tap_pin [get_pins -of_objects [get_cells u_request_path.u_request_link/*_scan_tap] -filter "direction == output"] {
  if {[get_property $tap_pin slew_max] <= 160.0} continue
  set tap [sta::sta_to_db_inst [get_cells -of_objects $tap_pin]]
  set loads {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  puts "Scan tap [$tap getName]: [get_property $tap_pin slew_max] ps, BUFx4 behind it"
  drive_loads scan_tap_buffer_[incr index] $tap_buffer $loads $tap
}

# Shift hold on the link reset synchronizer
# clock_balance.tcl hangs the link reset flag 40 ps ahead of its leaf, so in shift mode it
# reaches the holding synchronizer's first stage 4 ps too early at SS. A hold buffer on that
# input costs nothing in function mode, where the path is a bounded crossing.
set sync_input [sta::sta_to_db_pin [get_pins -of_objects [get_cells u_return_link.u_link_control.u_holding_sync/first_stage*] -filter "name == D"]]
drive_loads holding_sync_delay [$db findMaster HB1xp67_ASAP7_75t_R] [list $sync_input]

# Shift hold behind chain lockups
# The lockup latch behind chain 0's head opens on the core tree, and the falling-edge capture
# flop behind it samples some 70 ps later on the return clock's tree, so its scan input missed
# hold in shift mode by 61 ps at SS and 24 ps at FF. Two HB4 delay cells in front of every
# falling-edge flop that a lockup feeds cost only part of the 10 ns shift period.
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_inputs [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}
set lockup_delay [$db findMaster HB4xp67_ASAP7_75t_R]
set index 0
set lockups [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] scan_lockup_*]
if {[llength $lockups] == 0} { error "eco.tcl: no scan lockup latch found" }
foreach name $lockups {
  foreach iterm [scan_inputs [[[$block findInst $name] findITerm Q] getNet]] {
    if {![string match SDFL* [[[$iterm getInst] getMaster] getName]]} continue
    puts "Lockup $name: two HB4 in front of [[$iterm getInst] getName]"
    set delay [drive_loads lockup_hold_[incr index] $lockup_delay [list $iterm]]
    drive_loads lockup_hold_[incr index] $lockup_delay [list [$delay findITerm A]]
  }
}

# Shift hold on the read pointer synchronizer
# The completion FIFO's read pointer reaches its synchronizer's first stages up to 8 ps early at
# SS in shift mode. They take the same hold buffer as the link reset above.
set index 0
set sync_inputs [get_pins -of_objects [get_cells u_return_link.u_completion_fifo.u_read_sync/first_stage*] -filter "name == D"]
puts "Read pointer synchronizer: hold buffers on [llength $sync_inputs] first stages"
foreach pin $sync_inputs {
  drive_loads read_sync_delay_[incr index] [$db findMaster HB1xp67_ASAP7_75t_R] [list [sta::sta_to_db_pin $pin]]
}

# Hold at scan inputs
# Once routed, three scan inputs missed hold at FF by up to 5.2 ps. Every scan input that misses
# takes a hold buffer, which costs the shift period only.
set index 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "name == SI"] {
  if {[get_property $pin slack_min] >= 2.0} continue
  puts "Scan input hold, [get_full_name $pin]: [get_property $pin slack_min] ps"
  drive_loads scan_hold_[incr index] [$db findMaster HB1xp67_ASAP7_75t_R] [list [sta::sta_to_db_pin $pin]]
}

# Address branch leaves
# An address branch's leaf can sit some 20 um from its registers, next to another entry's, so
# their clock pins saw 62 to 74 ps at TT behind a BUFx16f. Every address register more than 15 um
# from its leaf and over 60 ps at SS gets a second driver next to it.
set second_leaf [$db findMaster BUFx8_ASAP7_75t_L]
set far {}
foreach pin [get_pins -of_objects [get_cells u_request_path.u_queue.g_entry*] -filter "is_register_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *address_clk [[$iterm getNet] getName]] || [get_property $pin slew_max] <= 60.0} continue
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]]} continue
  set box [[$iterm getInst] getBBox]
  set leaf_box [$driver getBBox]
  set distance [expr {abs([$box xMin] - [$leaf_box xMin]) + abs([$box yMin] - [$leaf_box yMin])}]
  if {$distance > 15000} { dict lappend far $driver $iterm }
}
set index 0
dict for {driver loads} $far {
  puts "Clock leaf [$driver getName]: second driver for [llength $loads] registers"
  drive_loads address_leaf_[incr index] $second_leaf $loads
}

# Setup
# repair_timing can't estimate the nets it changes on a routed database (RSZ-0074 with the
# incremental global route, EST-0104 with placement estimates over the SPEF). The paths that
# still miss at SS are slow through buffers that drive 30 to 45 fF of the queue's head select,
# so every buffer on them whose output slews over 50 ps is sized up two steps, which keeps
# each net's wiring as it is.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set upsized 0
# Paths within 5 ps are taken too, because sign-off read the second round 4 ps worse than
# this session, whose SPEF lacks the new wires.
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 5.0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 50.0} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size flavor]} continue
    if {[[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} continue
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index + 2 >= [llength $sizes]} continue
    set master [$db findMaster [lindex $sizes [expr {$index + 2}]]_ASAP7_75t_$flavor]
    if {$master eq "NULL" || [$inst isDoNotTouch]} continue
    puts "Setup: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    incr upsized
  }
}

# Launch registers
# On the rebuilt layout the worst enable paths start at an SDFHx1 of the queue's insert compare
# that drives 13.5 fF of wire with 221 ps of slew and 180 ps of delay at SS, over a third of the
# path. Every scan register that starts a path within 5 ps at SS and slews over 120 ps at its
# output takes the size two steps up, one or two sites wider, which detailed placement makes room
# for beside it.
proc upsize_register {pin label figure} {
  set sizes {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst isDoNotTouch] || ![regexp {^(SDFHx[0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size flavor]} return
  set index [expr {min([lsearch -exact $sizes $size] + 2, [llength $sizes] - 1)}]
  set master [[ord::get_db] findMaster [lindex $sizes $index]_ASAP7_75t_$flavor]
  if {$master eq "NULL" || $master eq [$inst getMaster]} return
  puts "$label: [$inst getName] [[$inst getMaster] getName] to [$master getName], $figure ps"
  $inst swapMaster $master
}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 5.0] {
  set start ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { set start $pin; break }
  }
  if {$start eq "" || [get_property $start slew_max] <= 120.0} continue
  upsize_register $start "Launch register" [get_property $start slew_max]
}

# Address gate enables
# The enables of the queue's address gates end at a NOR2x2, which has no larger size, and
# missed by 1.6 ps at SS. Every RVT cell on those paths takes its LVT twin of the same
# footprint, so neither placement nor wiring changes.
proc lvt_twins {paths label} {
  set db [ord::get_db]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch] || ![regexp {^(.+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} continue
      if {[regexp {^(SDF|DFF|ICG)} $cell]} continue
      puts "$label: [$inst getName] $cell to LVT"
      $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
    }
  }
}
lvt_twins [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 10.0 -to [get_pins -hierarchical *u_address_gate/u_icg/ENA]] "Gate enable"

# Setup paths
# On the rebuilt layout the base route's worst path (-36.9 ps at SS) runs from the queue's head
# through three buffers of the head select, with 35 to 69 loads each, and six gates into a
# request address register. Besides the buffer sizes above, every RVT cell left on a path within
# 5 ps takes its LVT twin of the same footprint, as on the top, which needs no new wiring.
lvt_twins [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 5.0] "Setup path"

# Enable buffers
# The last gate on the worst enable paths (NOR2x2 or AOI21x1) drives 30 to 40 um of wire to the
# ICG and reaches it at about 100 ps, where the ICG wants 83 ps of setup at SS (70 ps at a sharp
# edge). Every enable with less than 15 ps of slack and over 80 ps of slew gets a BUFx4 beside
# its driver, which then sees only the buffer.
set enable_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set buffered {}
set index 0
foreach pin [get_pins -hierarchical *u_address_gate/u_icg/ENA] {
  if {[get_property $pin slack_max] >= 15.0 || [get_property $pin slew_max] <= 80.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [driver_of [$iterm getNet]]
  puts "Enable buffer, [get_full_name $pin]: [get_property $pin slack_max] ps, [get_property $pin slew_max] ps slew, BUFx4 beside [$driver getName]"
  drive_loads enable_buffer_[incr index] $enable_buffer [list $iterm] $driver
  lappend buffered $pin
}

# Enable buffer paths
# Once routed, gate, buffer and wire took 61 to 77 ps at SS where the gate alone had taken 47 ps,
# and the ICG's setup fell by only 6 to 11 ps. This session can't see the new wire, so the RVT
# cells left on every path within 15 ps into a buffered enable take their LVT twins, which needs
# no new wiring.
if {[llength $buffered] > 0} {
  lvt_twins [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 5 -slack_max 15.0 -to $buffered] "Enable buffer path"
}

# Data slew
# A buffer that fans out across 40 um has its slew set by the wire. A BUFx12f in place of the
# queue's insert slot select buffer still left nine loads at 339 ps. So every data net with a
# load over 300 ps at SS gets a second driver at the centre of its loads over 250 ps.
set slew_buffer [$db findMaster BUFx6f_ASAP7_75t_R]
set index 0
foreach cell [get_cells -filter "ref_name =~ BUFx*"] {
  set inst [sta::sta_to_db_inst $cell]
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$inst isDoNotTouch]} continue
  set worst 0.0
  set far {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 250.0} { lappend far [sta::sta_to_db_pin $pin] }
  }
  if {$worst <= 300.0} continue
  puts "Data slew: [$inst getName] ($worst ps), second driver for [llength $far] loads"
  drive_loads slew_buffer_[incr index] $slew_buffer $far
}

# Register output slew
# A register's output can reach a far load at over sign-off's 320 ps at SS: on the rebuilt layout
# a request address register drove an INVx1 33 um away at 327.6 ps. Every scan register with a
# data load over 300 ps at SS takes the size two steps up, as the launch registers above.
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst <= 300.0} continue
  upsize_register $pin "Register output slew" $worst
}

# Link reset flag clock
# clock_balance.tcl hangs the link reset flag from an upper tree net beside 12 leaf buffer
# inputs, and each reroute moved its clock pin's slew around the 60 ps limit at TT (63.2 ps in
# the second round). A BUFx4 beside that net's driver, fed from the driver's own input, now
# clocks the flag alone. The flag keeps its lead that way (it came 20 ps earlier at SS). A buffer
# at the flag itself would add about 15 ps, and the enable paths that start at the flag had 1 ps
# to spare at SS on the routed database.
set flag_pin [sta::sta_to_db_pin [get_pins -of_objects [get_cells u_return_link.u_link_control.link_in_reset*] -filter "is_register_clock == 1"]]
set flag_driver [driver_of [$flag_pin getNet]]
set flag_buffer [drive_loads link_reset_clock [$db findMaster BUFx4_ASAP7_75t_L] [list $flag_pin] $flag_driver]
[$flag_buffer findITerm A] disconnect
[$flag_buffer findITerm A] connect [[$flag_driver findITerm A] getNet]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Placement and routing of the changes
eco_place $before
eco_finish $before $::env(REPORTS_DIR)/5_route_drc.rpt $::env(ECO_RESULTS)
