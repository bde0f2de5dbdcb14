# Kept outside the build since the tenth pass, whose first round makes these edits too; it ran at
# commit 710c048 (ninth pass), with that commit's first round, and its scripts are in this folder.
# Second ECO round on the routed top
# eco_second_shift.tcl reads the first round's final database in shift mode, gives each
# partition's scan_clk pin its delay cells and writes them with the shift hold plan.
# eco_second.tcl makes every edit in function mode with that plan, routes every signal net again
# and writes the fill stage of the flow variant eco2, which the flow then finishes into the top's
# final database and GDS. This file stands apart from flow.mk, whose content is
# part of each level's stamp, so that the round can change without a rebuild of both levels.
.PHONY: giglio_pfc-eco2
top_eco2_results = $(FLOW_WORK)/results/asap7/giglio_pfc/eco2

# The partition's own insertion from its scan_clk pin at SS, in ps. In shift, scan_clk drives the
# partition's core tree through its clock mux, so this is that tree's mean: 328.7 ps in make
# pfc_channel-lane-skew on the ninth pass's partition (339.5 ps on the fifth pass's, which the
# sixth pass's round used).
TOP_ECO_PARTITION_INSERTION ?= 329

top_eco2 = cd $(FLOW_HOME) && FLOW_VARS=$(call flow_vars,giglio_pfc) ECO_SCRIPTS=$(FLOW_DIR)/giglio_pfc \
	ECO_BASE=$(top_eco_results) ECO_RESULTS=$(top_eco2_results) \
	ECO_FUNC_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.func.sdc) \
	ECO_SHIFT_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.shift.sdc) \
	ECO_PARTITION_INSERTION=$(TOP_ECO_PARTITION_INSERTION) \
	openroad -no_init -exit -threads $(FLOW_CORES)

giglio_pfc-eco2: giglio_pfc-eco
	$(call stamp,giglio_pfc)
	MAKEFLAGS= $(top_orfs) vars
	mkdir -p $(top_eco2_results)
	rm -f $(top_eco2_results)/eco_blocked_nets.txt $(top_eco2_results)/eco_route_restart
	$(top_eco2) $(FLOW_DIR)/giglio_pfc/earlier/eco_second_shift.tcl
	$(call eco_attempts,$(top_eco2) $(FLOW_DIR)/giglio_pfc/earlier/eco_second.tcl,$(top_eco2_results))
	cp $(top_eco_results)/6_1_fill.sdc $(top_eco2_results)/6_1_fill.sdc
	$(top_orfs) FLOW_VARIANT=eco2 do-6_report do-gds
