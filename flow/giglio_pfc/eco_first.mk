# First ECO round on the routed top: the partitions' scan clock
# The round's shift session (eco_shift.tcl) brings each partition's scan_clk pin to the top's core
# mean less the partition's own insertion from that pin at SS, in ps. In shift, scan_clk drives
# the partition's core tree through its clock mux, so this is that tree's mean: 328.7 ps in make
# pfc_channel-lane-skew on the ninth pass's partition. This file stands apart from flow.mk, whose
# content is part of each level's stamp.
TOP_ECO_PARTITION_INSERTION ?= 329
giglio_pfc-eco: export ECO_PARTITION_INSERTION = $(TOP_ECO_PARTITION_INSERTION)
