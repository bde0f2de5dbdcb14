# giglio_pfc clock structure ahead of the tree builder
set block [ord::get_db_block]

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, and the partition's routed tree came out
# faster than that. The tree is built and balanced on M4's resistance instead, as there.
set_wire_rc -clock -layer M4

# Macro clock pins
# The tree builder puts macros and hardened blocks on a tree of their own, clocked apart from the
# registers. The descriptor macros' clock pins are taken off here and hang on a register leaf
# once the tree is built. The partitions' clock pins get branches of their own then, balanced
# to the partitions' own insertion.
set ::macro_clocks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set pins clk }
    pfc_channel { set pins {core_clk rx_clk} }
    default { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lappend ::macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins off the tree: [llength $::macro_clocks]"

# Forwarded clocks
# Their source paths run through the partitions' clock pins, and with those off the tree the
# timer crashed once they were joined again. They are made again when the SDC is read after
# the tree.
delete_generated_clock [get_clocks ch*_txc]

# Register and gate trees
# The tree builder's latency balancing is off (-no_insertion_delay, see config.mk), and without
# it the free registers and the clock gates would share one tree, so that every gated branch came
# its gate and sub-tree after the free registers on the same leaves. The free registers hang on a
# buffer of their own at the root instead, and the clock gates on another beside it. The tree
# builder passes through each like a gate and gives it a tree of its own, both starting at the
# root, and clock_balance.tcl then delays the register tree as a whole. A root buffer that was a
# sink among the gates came at the end of the gates' eight levels, 400 ps late.
foreach inst [$block getInsts] {
  if {![string match u_core_clock_mux/* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![string match u_core_clock_mux/* [[$load getInst] getName]] && [$load isInputSignal]} {
        set core_net [$iterm getNet]
        set mux_output $iterm
      }
    }
  }
}
lassign [[$mux_output getInst] getLocation] x y
set counts {}
foreach {name net_name} {core_register_root core_register_clock core_gate_root core_gate_clock} {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_REPEATER)] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set roots($name) $root
  set nets($name) $net
}
foreach load [$core_net getITerms] {
  if {![$load isInputSignal]} continue
  set root [expr {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] ? "core_register_root" : "core_gate_root"}]
  $load disconnect
  $load connect $nets($root)
  dict incr counts $root
}
foreach name {core_register_root core_gate_root} {
  [$roots($name) findITerm A] connect $core_net
}
puts "Register and gate trees: $counts"

# Tree roots
# Given the whole clock, the tree builder counted one sink on the mux's net and left the gates'
# root unconnected. It is given instead every net that clocks a register or a clock gate, each
# of which then gets a tree of its own from its driver.
set clock_nets {}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net ne "NULL"} { dict set clock_nets [$net getName] 1 }
}
# The names keep the database's escapes, which a Tcl list would wrap in braces.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [dict keys $clock_nets]]}"
puts "Tree roots: [dict size $clock_nets] clock nets"
