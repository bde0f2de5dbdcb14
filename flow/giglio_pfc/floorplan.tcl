# giglio_pfc floorplan, after the outline is made
set block [ord::get_db_block]
set core [ord::get_db_core]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set site_width 0.054

proc macros_of {master} {
  lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master" *] { get_full_name $cell }]
}

# A placement blockage alone leaves its rows, and the placers then use them. The rows that
# cross a closed area are cut back to its edges, and taps and end caps follow the new rows.
proc close_area {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  create_blockage -region $box
  foreach row [$block getRows] {
    set outline [$row getBBox]
    if {[$outline yMax] <= $y0 || [$outline yMin] >= $y1 || [$outline xMax] <= $x0 || [$outline xMin] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set last_x [$outline xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$origin_x + (($x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($last_x - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Partitions
# In a row on the south edge, partition 0 at the west, with channels of at least 5 um. Rows in
# the channels would be too short for taps, so the channels carry only wires. The partitions
# stand a few rows above the core's edge: the link ports' buffers sit in the rows below them,
# each under its own pin, and the tap step cuts the rows within its halo of the partitions.
set row_height 0.27
set link_rows_top [expr {$core_y + $::env(LINK_BUFFER_ROWS) * $row_height}]
set partition_y [expr {$link_rows_top + ceil($::env(MACRO_ROWS_HALO_Y) / $row_height) * $row_height}]
set partition_master [[$block findInst [lindex [macros_of pfc_channel] 0]] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_top [expr {$partition_y + [ord::dbu_to_microns [$partition_master getHeight]]}]
# The partitions' pins are on M5, whose tracks are 48 nm apart, so each partition's origin is
# put on that grid. Off it, detailed routing found no access to any partition pin (DRT-0418).
set track_pitch 0.048
set first_x [expr {ceil($core_x / $track_pitch) * $track_pitch}]
set pitch [expr {ceil(($partition_width + 5.0) / $track_pitch) * $track_pitch}]
foreach name [macros_of pfc_channel] {
  regexp {u_channel([0-3])} $name -> n
  set x [expr {$first_x + $n * $pitch}]
  dict set partition_x $n $x
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  if {$n > 0} {
    close_area [list [expr {$x - $pitch + $partition_width}] $link_rows_top $x $partition_top]
  }
}

# Descriptor macros
# Each stands at one end of its lane's stretch of the strip, on the partition's north edge, with
# its pins facing into the lane slice. Over a macro only 10 um of the strip is left to M1 to M4,
# so no macro may stand at the strip's centre, where the merge gathers all four lanes.
set macro_edges $::env(DESCRIPTOR_MACRO_EDGES)
# Each macro stands one M4 track above the partition. A read data pin 48 nm above the macro's
# edge lay 48 nm from the partition's M4 obstruction on the edge, where wide metal needs 72 nm, and
# the router left that spacing violation in every route.
set macro_y [expr {$partition_top + 0.048}]
foreach name [macros_of fakeram_256x64] {
  regexp {u_lane([0-3])} $name -> n
  set x [dict get $partition_x $n]
  if {[lindex $macro_edges $n] eq "east"} {
    # Its origin stays on the grid of both the M5 tracks and the placement sites (432 nm).
    set macro_width [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]
    set east_x [expr {floor(($x + $partition_width - $macro_width) / 0.432) * 0.432}]
    place_macro -macro_name $name -location [list $east_x $macro_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $macro_y] -orientation MY -exact
  }
}

# Keep-out for the thermal monitor
# It is closed to cells and to every wire, supplies included, on M1 to M7.
lassign $::env(KEEPOUT) east north side
set keepout_x [expr {[dict get $partition_x 1] + $east}]
set keepout_y [expr {$partition_top + $north}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $side}] [expr {$keepout_y + $side}]]
close_area $keepout
set keepout_dbu [lmap value $keepout { ord::microns_to_dbu $value }]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

source $::env(FLOW_LIBRARY)/scan_swap.tcl
