# Setup and hold across both levels, one mode and corner a session
set session flat
source [file dirname [info script]]/load_flat.tcl

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Whole design
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
puts "flat $mode $corner: setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"
# With no constrained path the timer gives 1e30 s of slack.
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
  if {$wns > 1e9} {
    fail "no constrained $check path in $mode at $corner"
  } elseif {$wns < 0} {
    fail "$check WNS $wns ps in $mode at $corner, the limit is 0 ps"
  }
}

set paths ${prefix}_paths.txt
sta::redirect_file_begin $paths
puts "Worst setup paths, three per clock group"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "Worst hold paths, three per clock group"
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# Partition boundary
# Every signal pin of the four partition instances; the clock pins carry no data path. One
# search a side serves all four, and each path is counted for the partition it starts or ends in.
set clock_pins {core_clk rx_clk scan_clk txc}
set boundary {}
foreach pin [get_pins u_channel*/*] {
  if {[get_property $pin name] ni $clock_pins} { lappend boundary $pin }
}
# Each endpoint's worst hold path across the boundary is also written to
# ${prefix}_boundary_needs.txt, as the top's pin where delay can go and the slack in ps:
#   into PIN PARTITION SLACK   PIN drives the net into the partition (the pin's own net at the top)
#   at PIN PARTITION SLACK     PIN is the top's endpoint of a path out of the partition
# and a last line 'end'.
# The top's third ECO round reads these, since the top's own timing reads the partitions'
# function-mode views and does not time these paths in shift mode. It delays those under 5 ps,
# and those that its own edits bring under 5 ps.
set needs [open ${prefix}_boundary_needs.txt w]
sta::redirect_file_begin ${prefix}_boundary.txt
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    if {$check eq "hold"} {
      set slack [format %.1f [get_property $end slack]]
      if {[regexp {^u_channel([0-3])/} $stop -> n]} {
        # The last pin outside the partition before the path enters it drives the net
        set last ""
        foreach point [get_property $end points] {
          set name [get_full_name [get_property $point pin]]
          if {[string match u_channel$n/* $name]} break
          set last $name
        }
        if {$last eq ""} {
          fail "hold path into u_channel$n from $start has no pin at the top"
        } else {
          puts $needs "into $last u_channel$n $slack"
        }
      } elseif {[regexp {^u_channel([0-3])/} $start -> n]} {
        puts $needs "at $stop u_channel$n $slack"
      }
    }
    if {![regexp {^u_channel([0-3])/} $stop -> n] && ![regexp {^u_channel([0-3])/} $start -> n]} continue
    if {[info exists worst($n,$check)]} continue
    set worst($n,$check) [format "%s WNS %.1f ps (%s to %s)" $check [get_property $end slack] $start $stop]
    puts "u_channel$n worst $check path across the boundary"
    sta::report_path_end $end
  }
}
sta::redirect_file_end
puts $needs end
close $needs
foreach n {0 1 2 3} {
  set line "boundary u_channel$n"
  foreach check {setup hold} {
    if {![info exists worst($n,$check)]} {
      fail "no timed $check path across the boundary of u_channel$n"
      continue
    }
    append line ", $worst($n,$check)"
  }
  puts $line
}

# Links
# Each request lane against its txc and each return lane at its capture flop, with the clock
# paths through both levels and their common part removed
if {$mode eq "func"} {
  foreach {link selection} [list request [list -to [get_ports ch*_tx_lane*]] return [list -from [get_ports ch*_rx_lane*]]] {
    foreach {check side} {setup max hold min} {
      foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set port [expr {$link eq "request" ? [get_property $end endpoint] : [get_property $end startpoint]}]
        if {![regexp {^ch([0-3])_} [get_full_name $port] -> n]} continue
        set slack [get_property $end slack]
        if {![info exists link_slack($link,$n,$check)] || $slack < $link_slack($link,$n,$check)} {
          set link_slack($link,$n,$check) $slack
        }
      }
    }
    foreach n {0 1 2 3} {
      if {![info exists link_slack($link,$n,setup)] || ![info exists link_slack($link,$n,hold)]} {
        fail "no timed path on the $link link of channel $n"
        continue
      }
      puts [format "link ch%s %s lanes: setup WNS %.1f ps, hold WNS %.1f ps" $n $link \
        $link_slack($link,$n,setup) $link_slack($link,$n,hold)]
    }
  }
}

if {[llength $failures]} {
  puts "FLAT TIMING $mode $corner FAIL: [llength $failures] problems"
  exit 1
}
puts "FLAT TIMING $mode $corner PASS"
