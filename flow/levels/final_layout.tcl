# SLVT share, utilization, outline and keep-out of one level's final database

# Limits and inputs
# Every limit must be a number, since Tcl compares a word with a number as text and such a
# comparison can pass.
proc require_numbers {name count} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  set numbers [llength $value]
  foreach word $value {
    if {![string is double -strict $word]} { set numbers 0 }
  }
  if {$numbers != $count} {
    puts "FAIL $name is '$value', not [lindex {{} {a number} {two numbers} {three numbers}} $count]"
    exit 1
  }
  return $value
}

foreach {name count} {LEVELS_SLVT_LIMIT 1 LEVELS_UTILIZATION 1 LEVELS_ASPECT 2 LEVELS_CHANNEL 1} {
  require_numbers $name $count
}
foreach name {FLOW_VARS LEVELS_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL missing input $name [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
    exit 1
  }
}

# The level's vars.tcl may hold stale copies of our own settings, so ours are kept.
set settings [array get ::env LEVELS_*]
source $::env(FLOW_VARS)
array set ::env $settings
set odb_file $::env(LEVELS_ODB)
read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc box {shape} {
  list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

puts "$design: [file normalize $odb_file]"

# Cell counts
# Fill, decap and tap cells have no function and are left out of the share, and reported apart.
set cells 0
set slvt 0
set spacers 0
set slvt_spacers 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set flavor_slvt [string match *_ASAP7_75t_SL [$master getName]]
  if {$type eq "CORE_SPACER"} {
    incr spacers
    incr slvt_spacers $flavor_slvt
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
  incr cells
  incr slvt $flavor_slvt
}
if {$cells == 0} {
  puts "FAIL $design has no standard cells"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set slvt_limit $::env(LEVELS_SLVT_LIMIT)
puts [format "SLVT %d of %d cells, %.2f%% (limit %s%%); fill and decap %d, of them SLVT %d" \
  $slvt $cells $share $slvt_limit $spacers $slvt_spacers]
if {$share > $slvt_limit} { fail [format "SLVT share %.2f%% is over %s%%" $share $slvt_limit] }

# Utilization and outline
# Cells, taps and macros over the core, without fill
set die [box [$block getDieArea]]
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign $die die_x0 die_y0 die_x1 die_y1
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
puts [format "die %.3f x %.3f um, aspect %.3f, utilization %.1f%% without fill" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $utilization]
if {$design eq "pfc_channel"} {
  set utilization_limit $::env(LEVELS_UTILIZATION)
  lassign $::env(LEVELS_ASPECT) aspect_target aspect_tolerance
  if {$utilization > $utilization_limit} {
    fail [format "utilization %.1f%% is over %s%%" $utilization $utilization_limit]
  }
  if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail [format "aspect ratio %.3f is more than %s from %s" $aspect $aspect_tolerance $aspect_target]
  }
}

# Channels and keep-out
if {$design eq "giglio_pfc"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pfc_channel"} { lappend partitions $inst }
  }
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions, the plan has 4"
  } else {
    set partitions [lsort -command {apply {{a b} {
      expr {[lindex [box [$a getBBox]] 0] < [lindex [box [$b getBBox]] 0] ? -1 : 1}
    }}} $partitions]
    set channels {}
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      lappend channels [format %.3f [expr {[lindex [box [$east getBBox]] 0] - [lindex [box [$west getBBox]] 2]}]]
    }
    set channel_limit $::env(LEVELS_CHANNEL)
    puts "channels between partitions $channels um (limit $channel_limit um)"
    foreach width $channels {
      if {$width > $channel_limit} { fail "channel of $width um, the limit is $channel_limit um" }
    }

    # The keep-out lies east of partition 1's west edge and above the partitions' north edges.
    lassign [require_numbers KEEPOUT 3] east north side
    set partition [lsearch -inline -glob [lmap inst $partitions { list [$inst getName] $inst }] *u_channel1*]
    if {$partition eq ""} {
      fail "no instance u_channel1"
    } else {
      lassign [box [[lindex $partition 1] getBBox]] x0 y0 x1 y1
      set keepout [list [expr {$x0 + $east}] [expr {$y1 + $north}] [expr {$x0 + $east + $side}] [expr {$y1 + $north + $side}]]
      puts "keep-out $keepout"

      # Routed signal wires and vias of every net
      set iterator [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set piece [odb::dbWirePathShape]
      set shapes 0
      set inside 0
      foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
          while {[$iterator getNextShape $piece]} {
            incr shapes
            if {[overlaps [box [$piece cget -shape]] $keepout]} {
              incr inside
              if {$inside <= 5} { fail "wire of [$net getName] lies in the keep-out" }
            }
          }
        }
      }
      if {$inside > 5} { fail "[expr {$inside - 5}] more wire shapes lie in the keep-out" }
      puts "$shapes routed shapes, $inside in the keep-out"
      if {$shapes == 0} { fail "the database has no routed wires" }
    }
  }
}

# Copy without fill for the floorplan check
set copy $::env(LEVELS_COPY)
file mkdir [file dirname $copy]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}
write_db $copy

if {[llength $failures]} {
  puts "FINAL LAYOUT $design FAIL: [llength $failures] problems"
  exit 1
}
puts "FINAL LAYOUT $design PASS"
