# Third ECO round on the routed partition
# eco_third.tcl gives far clock pins a leaf of their own and mends hold at the write pointer's
# synchronizer and at scan inputs on the second round's final database, routes the changed nets
# and writes the fill stage of the flow variant eco3, which the flow then finishes into the
# partition's final database and GDS. The top's views are written from it. This file stands
# apart from flow.mk, whose content is part of each level's stamp.
.PHONY: pfc_channel-eco3
pfc_eco3_results = $(FLOW_WORK)/results/asap7/pfc_channel/eco3

pfc_channel-eco3: pfc_channel-eco2
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) vars
	mkdir -p $(pfc_eco3_results)
	rm -f $(pfc_eco3_results)/eco_blocked_nets.txt $(pfc_eco3_results)/eco_route_restart
	$(call eco_attempts,cd $(FLOW_HOME) && FLOW_VARS=$(call flow_vars,pfc_channel) ECO_BASE=$(pfc_eco2_results) \
	  ECO_DRC_REPORT=$(eco_results)/5_route_drc.rpt ECO_RESULTS=$(pfc_eco3_results) \
	  openroad -no_init -exit -threads $(FLOW_CORES) $(FLOW_DIR)/pfc_channel/eco_third.tcl,$(pfc_eco3_results))
	cp $(pfc_eco2_results)/6_1_fill.sdc $(pfc_eco3_results)/6_1_fill.sdc
	$(call orfs,pfc_channel) FLOW_VARIANT=eco3 do-6_report do-gds

# The top reads the views of the partition's third round.
giglio_pfc-partition: pfc_channel-eco3
