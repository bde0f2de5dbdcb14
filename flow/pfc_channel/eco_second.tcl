# pfc_channel second ECO round, on the first round's final database
# This round swaps cells for their twins of another threshold voltage only. A swap keeps each
# cell's footprint and pins, so no wire changes, and the round writes the fill stage of the flow
# variant eco2 without routing.
source $::env(FLOW_VARS)
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Capture sub-tree
# On the first round's layout the 154 capture flops took the return clock 33.8 to 50.9 ps after
# the mean of its 857 sinks at SS, where sign-off allows 46.9 ps at a port register. Their
# sub-tree hangs on rx_capture_root (clock.tcl), and its buffers take their SLVT twins. A probe
# on the first round's database with its extracted parasitics (lane_skew.tcl's measure) gave
# +17.2 to +31.7 ps at SS and +3.8 to +14.8 ps at FF with the 26 buffers swapped, and left the
# clock minus data spread of the return link at 37.0 ps at SS and 17.5 ps at FF.
proc subtree_buffers {inst} {
  set buffers [list $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
        lappend buffers {*}[subtree_buffers [$load getInst]]
      }
    }
  }
  return $buffers
}
set root [$block findInst rx_capture_root]
if {$root eq "NULL"} {
  utl::error FLW 960 "the database has no rx_capture_root"
}
set swapped 0
foreach inst [subtree_buffers $root] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> cell]} continue
  set twin [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    utl::error FLW 961 "$master of [$inst getName] has no SLVT twin in the database"
  }
  $inst swapMaster $twin
  incr swapped
}
if {$swapped == 0} {
  utl::error FLW 962 "no buffer of the capture sub-tree was swapped"
}
puts "Capture sub-tree: $swapped buffers to SLVT"
write_db $::env(ECO_RESULTS)/6_1_fill.odb
