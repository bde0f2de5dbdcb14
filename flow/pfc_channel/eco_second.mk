# Second ECO round on the routed partition
# eco_second.tcl swaps cells of the first round's final database for their twins of another
# threshold voltage and writes the fill stage of the flow variant eco2, which the flow then
# finishes into the partition's final database and GDS. The top's views are written from it.
# This file stands apart from flow.mk, whose content is part of each level's stamp, so that the
# round can change without a rebuild of both levels.
.PHONY: pfc_channel-eco2
pfc_eco2_results = $(FLOW_WORK)/results/asap7/pfc_channel/eco2

pfc_channel-eco2: pfc_channel-eco
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) vars
	mkdir -p $(pfc_eco2_results)
	cd $(FLOW_HOME) && FLOW_VARS=$(call flow_vars,pfc_channel) ECO_BASE=$(eco_results) ECO_RESULTS=$(pfc_eco2_results) \
	  openroad -no_init -exit -threads $(FLOW_CORES) $(FLOW_DIR)/pfc_channel/eco_second.tcl
	cp $(eco_results)/6_1_fill.sdc $(pfc_eco2_results)/6_1_fill.sdc
	$(call orfs,pfc_channel) FLOW_VARIANT=eco2 do-6_report do-gds

# The top reads the views of the partition's second round.
giglio_pfc-partition: pfc_channel-eco2
