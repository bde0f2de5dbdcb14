# Clock insertion at every sink of both levels, and port registers against their clock's mean
set session clock
source [file dirname [info script]]/load_flat.tcl
sta::worst_slack_cmd max

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Insertion of one sink: the arrival of the clock edge that triggers it, midway between early and
# late, less the edge's time at the source. A falling-edge flop is triggered by the source's fall.
proc insertion {pin clock} {
  set cell [get_cells -of_objects $pin]
  set mark [expr {[regexp {^(SDFL|DFFL)} [get_property $cell ref_name]] ? "v" : "^"}]
  set edge_time [[sta::find_clock $clock] time [expr {$mark eq "v" ? "fall" : "rise"}]]
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name source]
            && $name eq $clock && $source eq $mark} {
          lappend times [expr {[$path arrival] - $edge_time}]
        }
      }
      $paths finish
    }
  }
  if {![llength $times]} { return "" }
  ps [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc level {name} {
  if {[regexp {^(u_channel[0-3])/} $name -> instance]} { return $instance }
  return top
}

# Sinks
# Flops and latches at both levels, and the top's clock gates and macro clock pins. The
# partitions' own clock gates and slot macro pins are reported apart and not judged.
proc add_sinks {kind cells pins} {
  foreach cell $cells {
    foreach pin $pins {
      set found [get_pins -quiet [get_full_name $cell]/$pin]
      if {$found ne ""} { dict set ::sinks [get_full_name $found] [list $found $kind] }
    }
  }
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin judged]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  add_sinks [expr {[regexp {^u_channel[0-3]/} [get_full_name $cell]] ? "gate inside" : "judged"}] $cell CLK
}
add_sinks judged [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] clk
add_sinks "macro inside" [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {wclk rclk}

set clocks {core_clk ch0_rx_clk ch1_rx_clk ch2_rx_clk ch3_rx_clk apb_clk}
set insertion {}
set by_level {}
dict for {name entry} $sinks {
  lassign $entry pin kind
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {$clock_name ni $clocks} continue
    set value [insertion $pin $clock_name]
    if {$value eq ""} {
      fail "$name has no propagated arrival of $clock_name"
      continue
    }
    if {$kind eq "judged"} {
      dict set insertion $clock_name $name $value
      dict lappend by_level $clock_name,[level $name] [list $value $name]
    } else {
      dict lappend by_level "$clock_name,[level $name] ${kind}" [list $value $name]
    }
  }
}

# Insertion by clock and level
proc summary {clock label entries} {
  set entries [lsort -real -index 0 $entries]
  set values [lmap entry $entries { lindex $entry 0 }]
  puts [format "%-11s %-22s %6d sinks  insertion %6.1f %6.1f %6.1f ps (min mean max)  skew %5.1f ps  earliest %s  latest %s" \
    $clock $label [llength $values] [lindex $values 0] [mean $values] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] [lindex $entries 0 1] [lindex $entries end 1]]
}

puts "clock insertion at $corner"
set means {}
foreach clock $clocks {
  if {![dict exists $insertion $clock]} {
    fail "$clock reaches no sink"
    continue
  }
  foreach label {top u_channel0 u_channel1 u_channel2 u_channel3} {
    foreach suffix {"" " gate inside" " macro inside"} {
      if {[dict exists $by_level $clock,$label$suffix]} { summary $clock $label$suffix [dict get $by_level $clock,$label$suffix] }
    }
  }
  set entries {}
  dict for {name value} [dict get $insertion $clock] {
    lappend entries [list $value $name]
  }
  summary $clock "both levels" $entries
  dict set means $clock [mean [dict values [dict get $insertion $clock]]]
}

# Targets at SS
# core_clk at every sink of both levels and its mean, each return clock at every sink
lassign $::env(LEVELS_CORE_WINDOW) core_low core_high
lassign $::env(LEVELS_CORE_MEAN) core_target core_tolerance
lassign $::env(LEVELS_RX_WINDOW) rx_low rx_high
if {$corner eq "slow"} {
  foreach clock {core_clk ch0_rx_clk ch1_rx_clk ch2_rx_clk ch3_rx_clk} {
    if {![dict exists $insertion $clock]} continue
    if {$clock eq "core_clk"} {
      set low $core_low
      set high $core_high
    } else {
      set low $rx_low
      set high $rx_high
    }
    set outside 0
    dict for {name value} [dict get $insertion $clock] {
      if {$value >= $low && $value <= $high} continue
      incr outside
      if {$outside <= 5} { fail [format "%s at %s is %.1f ps, outside %s to %s ps" $clock $name $value $low $high] }
    }
    if {$outside > 5} { fail "[expr {$outside - 5}] more $clock sinks outside $low to $high ps" }
  }
  if {[dict exists $means core_clk] && abs([dict get $means core_clk] - $core_target) > $core_tolerance} {
    fail [format "core_clk mean insertion %.1f ps is more than %s ps from %s ps" [dict get $means core_clk] $core_tolerance $core_target]
  }
}

# Port registers
# The first registers behind each input and the last ones ahead of each output of the top, and the
# registers on both sides of each partition's north and link pins, against their clock's mean
# over both levels. One search a side finds them from the timer's paths.
set port_window $::env(LEVELS_PORT_WINDOW)
set top_inputs [get_ports {cu_valid cu_data* mc_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* ch*_rx_lane*}]
set top_outputs [get_ports {cu_ready mc_valid* mc_error* mc_samples* mc_end apb_prdata* apb_pready apb_pslverr apb_irq ch*_tx_lane*}]
set not_data {core_clk rx_clk scan_clk txc test_mode scan_en scan_in* scan_out* core_rst_n rx_rst_n}
set partition_inputs {}
set partition_outputs {}
foreach pin [get_pins u_channel*/*] {
  set skip 0
  foreach pattern $not_data {
    if {[string match $pattern [get_property $pin name]]} { set skip 1 }
  }
  if {$skip} continue
  if {[get_property $pin direction] eq "input"} {
    lappend partition_inputs $pin
  } else {
    lappend partition_outputs $pin
  }
}

# Flops and latches only: a path from a port may also end at a clock gate's enable.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

proc clock_pin {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]/CLK
  if {[dict exists $::register_pins $name]} { return $name }
  return ""
}

set searches [list \
  [list -from $top_inputs] endpoint \
  [list -to $top_outputs] startpoint \
  [list -through $partition_inputs] {startpoint endpoint} \
  [list -through $partition_outputs] {startpoint endpoint}]
set port_registers {}
foreach {selection sides} $searches {
  foreach end [find_timing_paths {*}$selection -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach side $sides {
      set name [clock_pin [get_property $end $side]]
      if {$name ne ""} { dict set port_registers $name 1 }
    }
  }
}

# The 25 ps rule serves the 938 ps clocks, so apb_clk's port registers are only reported.
puts "port registers at $corner, within $port_window ps of their clock's mean"
set offsets {}
foreach name [dict keys $port_registers] {
  foreach clock [dict keys $insertion] {
    if {![dict exists $insertion $clock $name]} continue
    set offset [expr {[dict get $insertion $clock $name] - [dict get $means $clock]}]
    dict lappend offsets "$clock [level $name]" $offset
    if {$clock ne "apb_clk" && abs($offset) > $port_window} {
      lappend misses [format "%s (%s) is %+.1f ps from the mean, the limit is %s ps" $name $clock $offset $port_window]
    }
  }
}
foreach key [lsort [dict keys $offsets]] {
  set values [dict get $offsets $key]
  puts [format "%-11s %-11s %6d port registers  %+6.1f to %+6.1f ps from the mean" {*}$key \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach clock {core_clk ch0_rx_clk ch1_rx_clk ch2_rx_clk ch3_rx_clk} {
  if {![llength [dict filter $offsets key "$clock *"]]} { fail "no port register of $clock found" }
}
if {[info exists misses]} {
  foreach miss [lrange $misses 0 4] {
    fail "port register $miss"
  }
  if {[llength $misses] > 5} { fail "[expr {[llength $misses] - 5}] more port registers outside $port_window ps" }
}

if {[llength $failures]} {
  puts "CLOCK LEVELS $corner FAIL: [llength $failures] problems"
  exit 1
}
puts "CLOCK LEVELS $corner PASS"
