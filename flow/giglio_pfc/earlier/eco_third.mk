# Kept outside the build since the ninth pass; it ran at commit ab8985f (seventh pass).
# Third ECO round on the routed top
# The round first times both levels flat on the second round's layout (make flat-timing into
# the round's own folder), whose boundary files give the hold that the partitions' edges need.
# eco_third_shift.tcl reads the second round's final database in shift mode, sizes drivers of
# pins over the slew limit, keeps each partition's scan clock in place and writes the plan.
# eco_third.tcl makes every edit in function mode with that plan and the flat files, routes every
# signal net again and writes the fill stage of the flow variant eco3, which the flow then
# finishes into the top's final database and GDS. Like the second round's, this file stands
# apart from flow.mk.
.PHONY: giglio_pfc-eco3
top_eco3_results = $(FLOW_WORK)/results/asap7/giglio_pfc/eco3
top_eco3_flat = $(FLOW_WORK)/objects/asap7/giglio_pfc/eco3/flat

top_eco3 = cd $(FLOW_HOME) && FLOW_VARS=$(call flow_vars,giglio_pfc) ECO_SCRIPTS=$(FLOW_DIR)/giglio_pfc \
	ECO_BASE=$(top_eco2_results) ECO_RESULTS=$(top_eco3_results) ECO_FLAT=$(top_eco3_flat) \
	ECO_FUNC_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.func.sdc) \
	ECO_SHIFT_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.shift.sdc) \
	openroad -no_init -exit -threads $(FLOW_CORES)

# Flat timing of the second round misses, so its exit status is not read here; eco_third.tcl
# stops if a boundary file is missing or cut short. The round was run with shift-mode timing under
# the mode's case analysis on scan_en, which its flat timing keeps here (see load_flat.tcl).
giglio_pfc-eco3: giglio_pfc-eco2
	$(call stamp,giglio_pfc)
	MAKEFLAGS= $(top_orfs) vars
	mkdir -p $(top_eco3_results) $(top_eco3_flat)
	rm -f $(top_eco3_results)/eco_blocked_nets.txt $(top_eco3_results)/eco_route_restart $(top_eco3_flat)/*_boundary_needs.txt
	-$(MAKE) -j4 -k flat-timing LEVELS_TOP=$(top_eco2_results) LEVELS_BUILD=$(top_eco3_flat) LEVELS_SHIFT_SCAN_ENABLE=case
	$(top_eco3) $(FLOW_DIR)/giglio_pfc/eco_third_shift.tcl
	$(call eco_attempts,$(top_eco3) $(FLOW_DIR)/giglio_pfc/eco_third.tcl,$(top_eco3_results))
	cp $(top_eco_results)/6_1_fill.sdc $(top_eco3_results)/6_1_fill.sdc
	$(top_orfs) FLOW_VARIANT=eco3 do-6_report do-gds
