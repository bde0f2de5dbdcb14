# Fifth ECO round on the routed top
# The third round's scripts once more, on the fourth round's final database, into the flow
# variant eco5. The fourth round's route moves paths that its sessions left with 5 ps, and its
# new wires can bring a pin over the slew limit. This round gives 4 ps where the fourth gave 5
# (12 ps still on paths from the top's input ports), so that it touches only the endpoints
# nearest their limit. It routes every signal net again, as the other top rounds do: a route of
# the changed nets alone stopped on DRT-1231 at scan enable pins that no edit touched, in each
# session of this round on the ninth pass's fourth round.
.PHONY: giglio_pfc-eco5
top_eco5_results = $(FLOW_WORK)/results/asap7/giglio_pfc/eco5
top_eco5_flat = $(FLOW_WORK)/objects/asap7/giglio_pfc/eco5/flat

top_eco5 = cd $(FLOW_HOME) && FLOW_VARS=$(call flow_vars,giglio_pfc) ECO_SCRIPTS=$(FLOW_DIR)/giglio_pfc \
	ECO_BASE=$(top_eco4_results) ECO_RESULTS=$(top_eco5_results) ECO_FLAT=$(top_eco5_flat) \
	ECO_FUNC_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.func.sdc) \
	ECO_SHIFT_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.shift.sdc) \
	ECO_SHIFT_SCAN_ENABLE=free ECO_SHIFT_MARGIN=4.0 ECO_SHIFT_PORT_MARGIN=12.0 ECO_BOUNDARY_MARGIN=4.0 \
	ECO_HOLD_MARGIN=4.0 ECO_ROUTE_SCOPE=signal \
	openroad -no_init -exit -threads $(FLOW_CORES)

# Flat timing of the fourth round misses, so its exit status is not read here; eco_third.tcl
# stops if a boundary file is missing or cut short.
giglio_pfc-eco5: giglio_pfc-eco4
	$(call stamp,giglio_pfc)
	MAKEFLAGS= $(top_orfs) vars
	mkdir -p $(top_eco5_results) $(top_eco5_flat)
	rm -f $(top_eco5_results)/eco_blocked_nets.txt $(top_eco5_results)/eco_route_restart $(top_eco5_flat)/*_boundary_needs.txt
	-$(MAKE) -j4 -k flat-timing LEVELS_TOP=$(top_eco4_results) LEVELS_BUILD=$(top_eco5_flat) LEVELS_SHIFT_SCAN_ENABLE=free
	$(top_eco5) $(FLOW_DIR)/giglio_pfc/eco_third_shift.tcl
	$(call eco_attempts,$(top_eco5) $(FLOW_DIR)/giglio_pfc/eco_third.tcl,$(top_eco5_results))
	cp $(top_eco_results)/6_1_fill.sdc $(top_eco5_results)/6_1_fill.sdc
	$(top_orfs) FLOW_VARIANT=eco5 do-6_report do-gds
