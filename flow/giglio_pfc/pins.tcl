# giglio_pfc pins by edge
proc pin_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

proc span {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {[ord::dbu_to_microns [$die dx]] / 2}]
set partitions [lmap cell [get_cells -filter "ref_name == pfc_channel" *] { $block findInst [get_full_name $cell] }]

# North edge, centre
set_io_pin_constraint -pin_names [pin_names core_clk] -region [span top [expr {$middle - 1}] [expr {$middle + 1}]]

# mc_ready reaches the heads and sample gates of all four lanes within one cycle, and it is the
# top's worst setup input. Anywhere within 160 um its farthest lane could lie 360 um away (the
# ninth pass put it at x = 521 um, with lane 0's gates at 150 to 170 um), so it enters beside
# core_clk, where the farthest lane is about 290 um away.
set_io_pin_constraint -pin_names [pin_names mc_ready] -region [span top [expr {$middle + 2}] [expr {$middle + 4}]]
set_io_pin_constraint -pin_names [pin_names {core_rst_n cu_* mc_valid* mc_error* mc_samples* mc_end}] -region [span top [expr {$middle - 160}] [expr {$middle + 160}]]

# West edge, beside the strip
set strip_bottom [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMax]]
set strip_top [ord::dbu_to_microns [$die yMax]]
set_io_pin_constraint -pin_names [pin_names {apb_* scan_* test_mode}] -region [span left [expr {$strip_bottom + 1}] [expr {$strip_top - 1}]]

# South edge, each link pin straight below its partition's pin
# The link lanes keep their partition's order and spacing, so every lane reaches its partition
# by the same short wire and the lane skew that the partition holds carries to the top's pins.
foreach inst $partitions {
  regexp {u_channel([0-3])} [$inst getName] -> n
  lassign [$inst getLocation] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp {^(rx_|tx)} [$mterm getName]]} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
    set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
    set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
    place_pin -pin_name ch${n}_[$mterm getName] -layer $layer -location [list $x 0] -pin_size [list $width $height] -force_to_die_boundary
  }
}
