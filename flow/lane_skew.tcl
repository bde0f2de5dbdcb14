# Clock insertion, skew and link lane skew of a placed or routed partition, one corner a session
#
# Each figure is held to its limit from the environment: LANE_SKEW_PORT (ps from the clock's mean
# for a port register), LANE_SKEW_SPREAD (return link clock minus data spread, ps) and
# LANE_SKEW_LATE and LANE_SKEW_EARLY (request lanes against txc at the pins, ps). A miss prints a
# FAIL line, and the session then exits with status 1 after its last figure; an unset limit, a
# clock or link with nothing to measure, or an error stops the session with status 1 too.
source $::env(FLOW_VARS)
foreach name {LANE_SKEW_PORT LANE_SKEW_SPREAD LANE_SKEW_LATE LANE_SKEW_EARLY} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "lane skew: FAIL, no numeric limit $name"
    exit 1
  }
}
set port_limit $::env(LANE_SKEW_PORT)
set spread_limit $::env(LANE_SKEW_SPREAD)
set late_limit $::env(LANE_SKEW_LATE)
set early_limit $::env(LANE_SKEW_EARLY)
set misses 0

proc miss {text} {
  puts "lane skew: FAIL, $text"
  incr ::misses
}

proc require {values what} {
  if {[llength $values] == 0} {
    puts "lane skew: FAIL, no $what to measure"
    exit 1
  }
}
set corner $::env(LANE_SKEW_CORNER)
set level [dict get {slow SLOW fast FAST} $corner]
define_corners $corner
foreach lib $::env(${level}_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(LANE_SKEW_ODB)

# The tree is built, so the SDC's port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LANE_SKEW_SPEF)] && $::env(LANE_SKEW_SPEF) ne ""} {
  read_spef $::env(LANE_SKEW_SPEF)
  set parasitics "extracted"
} else {
  # The same clock wire estimate as the tree was built on
  set_wire_rc -clock -layer M4
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

proc mid {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latency of a register's active edge at its clock pin, midway between early and late. A
# falling edge arrives half a period after the rising one.
proc latency {pin} {
  if {[regexp {^(SDFL|DFFL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set clock [lindex [get_property $pin clocks] 0]
    set half [expr {[get_property $clock period] / 2.0}]
    return [expr {[mid [list [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]]] - $half}]
  }
  mid [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

puts "corner $corner, parasitics $parasitics, [file tail $::env(LANE_SKEW_ODB)]"

# Port registers: the flops that a port reaches through buffers, or that drive it through
# buffers, inverters and the request lanes' reset gates
proc port_flops_in {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend found {*}[port_flops_in [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc port_flop_out {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return [$inst getName] }
    if {[regexp {^(BUF|HB|INV|AND2)} $master]} { return [port_flop_out [[$inst findITerm A] getNet]] }
  }
  return ""
}

set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    foreach name [port_flops_in $net] { dict set port_registers $name 1 }
  } else {
    set name [port_flop_out $net]
    if {$name ne ""} { dict set port_registers $name 1 }
  }
}

# Insertion and skew
foreach clock {core_clk rx_clk} {
  set latencies {}
  set port_latencies {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set value [latency $pin]
    lappend latencies $value
    if {[dict exists $port_registers [[sta::sta_to_db_inst $cell] getName]]} { lappend port_latencies $value }
  }
  require $latencies "$clock sinks"
  require $port_latencies "$clock port registers"
  set average [mean $latencies]
  set port_early [expr {[tcl::mathfunc::min {*}$port_latencies] - $average}]
  set port_late [expr {[tcl::mathfunc::max {*}$port_latencies] - $average}]
  puts [format "%-8s %5d sinks  insertion %.1f to %.1f, mean %.1f ps  skew %.1f ps  %d port registers %+.1f to %+.1f ps from the mean" \
    $clock [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $average \
    [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}] [llength $port_latencies] \
    $port_early $port_late]
  if {$port_early < -$port_limit || $port_late > $port_limit} {
    miss [format "%s port registers %+.1f to %+.1f ps from the mean, limit %.1f ps" $clock $port_early $port_late $port_limit]
  }
}

# Return link: clock minus data at the capture flops
set differences {}
foreach pin [get_pins -hierarchical u_return_link.u_capture/*/D] {
  set flop [get_cells -of_objects $pin]
  set clock [latency [get_pins [get_full_name $flop]/CLK]]
  set data [mid [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
  lappend differences [expr {$clock - $data}]
}
require $differences "return link capture flops"
set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
puts [format "return   %5d capture flops  clock minus data %.1f to %.1f ps  spread %.1f ps" [llength $differences] \
  [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $spread]
if {$spread > $spread_limit} {
  miss [format "return link clock minus data spread %.1f ps, limit %.1f ps" $spread $spread_limit]
}

# Request link: each lane against txc at the pins, with OCV and uncertainty, from the timer's
# slack. The window the SDC leaves is 35 - 28.2 = 6.8 ps late and 35 - 8 = 27 ps early, so a lane
# meets LANE_SKEW_LATE = 6.8 and LANE_SKEW_EARLY = -27 exactly when it meets the SDC.
set late {}
set early {}
# A path end lives only until the next search, so each slack is read before the next one.
proc lane_slack {port delay} {
  set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
  if {$path eq ""} {
    puts "lane skew: FAIL, no timed $delay path to [get_full_name $port]"
    exit 1
  }
  get_property $path slack
}

foreach port [get_ports tx_lane*] {
  lappend late [expr {6.8 - [lane_slack $port max]}]
  lappend early [expr {[lane_slack $port min] - 27.0}]
}
require $late "request lanes"
set latest [tcl::mathfunc::max {*}$late]
set earliest [tcl::mathfunc::min {*}$early]
set txc [get_pins -of_objects [get_nets txc] -filter "direction == output"]
puts [format "request  %5d lanes  txc %.1f ps after core_clk  lane minus txc: latest %.1f ps (window %.1f), earliest %.1f ps (window %.1f)" \
  [llength $late] [mid [list [get_property $txc arrival_min_rise] [get_property $txc arrival_max_rise]]] \
  $latest $late_limit $earliest $early_limit]
if {$latest > $late_limit || $earliest < $early_limit} {
  miss [format "request lanes %+.1f / %+.1f ps against txc, window %+.1f / %+.1f ps" $latest $earliest $late_limit $early_limit]
}

if {$misses > 0} {
  puts "lane skew $corner: FAIL, $misses figures over their limits"
  exit 1
}
puts "lane skew $corner: PASS"
