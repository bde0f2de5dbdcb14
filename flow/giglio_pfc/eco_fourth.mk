# Fourth ECO round on the routed top
# The third round's scripts (eco_third_shift.tcl, eco_third.tcl) on the first round's final
# database, into the flow variant eco4. Since the tenth pass the first round also makes the edits
# of the former second round (flow/giglio_pfc/earlier/eco_second.mk). The shift session and the
# flat timing of both levels leave scan_en free: under the shift mode's case analysis on scan_en,
# OpenSTA times no register behind a clock gate (see flow/levels/load_flat.tcl). The shift session
# gives paths from the top's input ports 12 ps, over the 7.6 ps by which its two-corner port
# budget reference put the APB inputs' launch later than sign-off's at SS, and the others 5 ps;
# the partitions' edges are given 8 ps, over the few ps that a new route moves a path. The third
# round, which ran these scripts under the case analysis, is no longer part of the build
# (earlier/eco_third.mk).
.PHONY: giglio_pfc-eco4
top_eco4_results = $(FLOW_WORK)/results/asap7/giglio_pfc/eco4
top_eco4_flat = $(FLOW_WORK)/objects/asap7/giglio_pfc/eco4/flat

top_eco4 = cd $(FLOW_HOME) && FLOW_VARS=$(call flow_vars,giglio_pfc) ECO_SCRIPTS=$(FLOW_DIR)/giglio_pfc \
	ECO_BASE=$(top_eco_results) ECO_RESULTS=$(top_eco4_results) ECO_FLAT=$(top_eco4_flat) \
	ECO_FUNC_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.func.sdc) \
	ECO_SHIFT_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.shift.sdc) \
	ECO_SHIFT_SCAN_ENABLE=free ECO_SHIFT_MARGIN=5.0 ECO_SHIFT_PORT_MARGIN=12.0 ECO_BOUNDARY_MARGIN=8.0 \
	openroad -no_init -exit -threads $(FLOW_CORES)

# Flat timing of the first round misses, so its exit status is not read here; eco_third.tcl
# stops if a boundary file is missing or cut short.
giglio_pfc-eco4: giglio_pfc-eco
	$(call stamp,giglio_pfc)
	MAKEFLAGS= $(top_orfs) vars
	mkdir -p $(top_eco4_results) $(top_eco4_flat)
	rm -f $(top_eco4_results)/eco_blocked_nets.txt $(top_eco4_results)/eco_route_restart $(top_eco4_flat)/*_boundary_needs.txt
	-$(MAKE) -j4 -k flat-timing LEVELS_TOP=$(top_eco_results) LEVELS_BUILD=$(top_eco4_flat) LEVELS_SHIFT_SCAN_ENABLE=free
	$(top_eco4) $(FLOW_DIR)/giglio_pfc/eco_third_shift.tcl
	$(call eco_attempts,$(top_eco4) $(FLOW_DIR)/giglio_pfc/eco_third.tcl,$(top_eco4_results))
	cp $(top_eco_results)/6_1_fill.sdc $(top_eco4_results)/6_1_fill.sdc
	$(top_orfs) FLOW_VARIANT=eco4 do-6_report do-gds
