# Outputs shared by the views of both levels

# Clock-to-output arcs
# The top derates these arcs like any cell, so they are measured without derates, at the SDC's
# output load. The model adds an outside load to the driver's own load but leaves out the wire
# between the driver and the pin, which delays that load, so view_arcs.py adds the difference in
# proportion to the load.
proc ::write_output_arcs {file constraints sdc_name ports} {
  if {![regexp -line {^set_load (\S+) \[all_outputs\]} $constraints -> load]} {
    error "views.tcl: no output load in $sdc_name"
  }
  puts $file "load $load"
  unset_timing_derate
  sta::worst_slack_cmd max
  foreach name $ports {
    if {[get_property [get_ports $name] direction] ne "output"} continue
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set found {}
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
          set key "$clock $edge"
          if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
            dict set found $key $time
          }
        }
        $paths finish
        dict for {key time} $found {
          puts $file "output $name $key $side $rf $time"
        }
      }
    }
  }
}

# Abstract with its edge pins open
# write_abstract_lef -bloat_occupied_layers covers each layer with one obstruction over the pins
# at the edges, which the level above then cannot reach. The bloated abstract is kept in the
# objects folder and open_pin_access.py cuts the obstruction around those pins.
set ::view_flow_dir [file dirname [file normalize [info script]]]

proc ::write_open_abstract {bloated lef} {
  write_abstract_lef -bloat_occupied_layers $bloated
  exec python3 $::view_flow_dir/open_pin_access.py $bloated $lef >@ stdout 2>@ stderr
}
