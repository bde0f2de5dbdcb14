# Physical flow of both levels on ORFS
FLOW_BUILD ?= build/flow
FLOW_CORES ?= 8
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Yosys maps flops to DFFHQx4 and DFFLQx4, which have no scan twin. The platform overwrites
# DONT_USE_CELLS from its own config, so the list is given on the command line. SLVT is placed
# by hand on the request link only.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_SL

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = $(FLOW_WORK)/results/asap7/$(1)/base

# Every target that runs a level's ORFS stages first compares the content of its inputs with the
# last run's (stamp.sh), since ORFS goes by dates and the checkout is laid anew.
stamp = $(FLOW_DIR)/stamp.sh $(1) $(FLOW_WORK)

# Floorplan and scan check on a placed database, with the flow's settings of that level
FLOW_CHECK_ODB ?= 3_3_place_gp.odb
flow_check = $(call orfs,$(1)) vars && \
	FLOW_VARS=$(FLOW_WORK)/objects/asap7/$(1)/base/vars.tcl FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) \
	openroad -no_init -exit -threads 1 $(FLOW_DIR)/check_floorplan.tcl

# Partition
.PHONY: pfc_channel-synth pfc_channel-floorplan pfc_channel-place pfc_channel-check pfc_channel-abstract
.PHONY: pfc_channel-cts pfc_channel-grt pfc_channel-route pfc_channel-final pfc_channel-views pfc_channel-lane-skew
.PHONY: pfc_channel-views-check pfc_channel-eco

# The finished partition is the ECO's flow variant, from which views, lane skew and the top read.
PFC_CHANNEL_VARIANT ?= eco
pfc_channel_results = $(FLOW_WORK)/results/asap7/pfc_channel/$(PFC_CHANNEL_VARIANT)
# The finished top is the ECO's flow variant, from which views, hand-off and the checks across
# the levels read.
GIGLIO_PFC_VARIANT ?= eco
giglio_pfc_results = $(FLOW_WORK)/results/asap7/giglio_pfc/$(GIGLIO_PFC_VARIANT)

pfc_channel-synth:
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) synth

pfc_channel-floorplan:
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) floorplan

pfc_channel-place:
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) $(call flow_results,pfc_channel)/3_3_place_gp.odb

pfc_channel-check:
	$(call flow_check,pfc_channel)

pfc_channel-cts:
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) cts

# Global routing stops on overflow, so detailed routing never starts from a congested route.
pfc_channel-grt:
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) $(call flow_results,pfc_channel)/5_1_grt.odb

pfc_channel-route:
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) route

pfc_channel-final:
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) finish

# ECO on the routed partition
# eco.tcl mends what the routed database still misses and writes the fill stage of the flow
# variant eco, which the flow then finishes into its final database and GDS.
eco_results = $(FLOW_WORK)/results/asap7/pfc_channel/eco

# A route that stops on pins without an access point starts again in a new session (see the top's
# ECO below).
ECO_ATTEMPTS ?= 4
eco_attempts = attempt=1; while ! ( $(1) ); do \
	  test -e $(2)/eco_route_restart || exit 1; \
	  test $$attempt -lt $(ECO_ATTEMPTS) || { echo "ECO: route stopped in all $(ECO_ATTEMPTS) sessions"; exit 1; }; \
	  attempt=$$((attempt + 1)); echo "ECO: session $$attempt, nets of eco_blocked_nets.txt routed again"; \
	done

pfc_channel-eco: pfc_channel-final
	$(call stamp,pfc_channel)
	$(call orfs,pfc_channel) vars
	mkdir -p $(eco_results)
	rm -f $(eco_results)/eco_blocked_nets.txt $(eco_results)/eco_route_restart
	$(call eco_attempts,cd $(FLOW_HOME) && FLOW_VARS=$(call flow_vars,pfc_channel) ECO_RESULTS=$(eco_results) \
	  openroad -no_init -exit -threads $(FLOW_CORES) $(FLOW_DIR)/pfc_channel/eco.tcl,$(eco_results))
	cp $(call flow_results,pfc_channel)/6_1_fill.sdc $(eco_results)/6_1_fill.sdc
	$(call orfs,pfc_channel) FLOW_VARIANT=eco do-6_report do-gds

# Timing views, each corner in a session of its own, and the abstract
VIEW_STAGE ?= 6_final
flow_vars = $(FLOW_WORK)/objects/asap7/$(1)/base/vars.tcl

view_objects = $(FLOW_WORK)/objects/asap7/pfc_channel/base

# view_arcs.py mends the arcs that write_timing_model gets wrong, from figures measured in the
# same session (see its opening comment).
pfc_channel-views:
	$(call orfs,pfc_channel) vars
	for corner in slow typical fast; do \
	  FLOW_VARS=$(call flow_vars,pfc_channel) VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) \
	  VIEW_RESULTS=$(pfc_channel_results) VIEW_OBJECTS=$(view_objects) \
	  openroad -no_init -exit -threads 1 $(FLOW_DIR)/pfc_channel/views.tcl || exit 1; \
	  python3 $(FLOW_DIR)/pfc_channel/view_arcs.py $(view_objects)/pfc_channel_$${corner}_model.lib \
	    $(view_objects)/pfc_channel_$${corner}_arcs.txt \
	    $(pfc_channel_results)/pfc_channel_$$corner.lib || exit 1; \
	done

# The views against flat timing of the partition's netlist and parasitics, at SS and FF. Another
# set of views can be checked with VIEW_CHECK_VIEWS=DIR.
VIEW_CHECK_VIEWS ?= $(pfc_channel_results)
VIEW_CHECK_TOLERANCE ?= 5
view_check_work = $(FLOW_WORK)/reports/asap7/pfc_channel/base/views_check

pfc_channel-views-check:
	$(call orfs,pfc_channel) vars
	mkdir -p $(view_check_work)
	status=0; \
	for corner in slow fast; do \
	  for side in flat view; do \
	    rm -f $(view_check_work)/$${side}_$$corner.txt; \
	    FLOW_VARS=$(call flow_vars,pfc_channel) CHECK_SIDE=$$side CHECK_CORNER=$$corner \
	    CHECK_WORK=$(view_check_work) CHECK_OUT=$(view_check_work)/$${side}_$$corner.txt \
	    CHECK_VIEW=$(abspath $(VIEW_CHECK_VIEWS))/pfc_channel_$$corner.lib \
	    CHECK_NETLIST=$(pfc_channel_results)/$(VIEW_STAGE).v \
	    CHECK_SPEF=$(pfc_channel_results)/$(VIEW_STAGE).spef \
	    sta -no_init -exit -threads 1 $(FLOW_DIR)/pfc_channel/views_check.tcl \
	      > $(view_check_work)/$${side}_$$corner.log 2>&1; \
	  done; \
	  echo "$$corner corner"; \
	  python3 $(FLOW_DIR)/pfc_channel/views_compare.py $(view_check_work)/flat_$$corner.txt \
	    $(view_check_work)/view_$$corner.txt $(VIEW_CHECK_TOLERANCE) || status=1; \
	done; \
	exit $$status

# The top is placed against views of the placed partition until the routed one exists.
pfc_channel-abstract: pfc_channel-place
	$(MAKE) pfc_channel-views VIEW_STAGE=3_3_place_gp PFC_CHANNEL_VARIANT=base

# Clock insertion and skew, and lane skew of both links, at SS and FF, each figure against its
# limit: port registers within 25 ps of their clock's mean, the return link's clock minus data
# spread within 40 ps, the request lanes within 6.8 ps late and 27 ps early of txc after
# uncertainty. Both corners always run; a miss or a failed session fails the target, and the
# report keeps each session's output with a closing line that says which.
LANE_SKEW_STAGE ?= 6_final
LANE_SKEW_PORT ?= 25
LANE_SKEW_SPREAD ?= 40
LANE_SKEW_LATE ?= 6.8
LANE_SKEW_EARLY ?= -27
lane_skew_report = $(FLOW_WORK)/reports/asap7/pfc_channel/base/lane_skew_$(LANE_SKEW_STAGE).txt

pfc_channel-lane-skew:
	$(call orfs,pfc_channel) vars
	mkdir -p $(dir $(lane_skew_report))
	rm -f $(lane_skew_report)
	status=0; \
	for corner in slow fast; do \
	  FLOW_VARS=$(call flow_vars,pfc_channel) LANE_SKEW_CORNER=$$corner \
	  LANE_SKEW_ODB=$(pfc_channel_results)/$(LANE_SKEW_STAGE).odb \
	  LANE_SKEW_SPEF=$(wildcard $(pfc_channel_results)/$(LANE_SKEW_STAGE).spef) \
	  LANE_SKEW_PORT=$(LANE_SKEW_PORT) LANE_SKEW_SPREAD=$(LANE_SKEW_SPREAD) \
	  LANE_SKEW_LATE=$(LANE_SKEW_LATE) LANE_SKEW_EARLY=$(LANE_SKEW_EARLY) \
	  openroad -no_init -exit -threads 1 $(FLOW_DIR)/lane_skew.tcl > $(lane_skew_report).$$corner 2>&1; \
	  result=$$?; cat $(lane_skew_report).$$corner >> $(lane_skew_report); \
	  if [ $$result -ne 0 ]; then \
	    status=1; echo "lane skew $$corner: session exit status $$result" >> $(lane_skew_report); \
	  fi; \
	done; \
	grep -E '^(corner|core_clk|rx_clk|return|request|lane skew) ' $(lane_skew_report); \
	exit $$status

# Top
.PHONY: giglio_pfc-synth giglio_pfc-floorplan giglio_pfc-place giglio_pfc-check giglio_pfc-partition
.PHONY: giglio_pfc-cts giglio_pfc-grt giglio_pfc-route giglio_pfc-final

# The top reads the routed partition's views from its results. A copy named on the command line
# (PARTITION_VIEWS=DIR) is read instead, and the partition is then neither built nor rewritten.
PARTITION_VIEWS ?= $(pfc_channel_results)
top_orfs = $(call orfs,giglio_pfc) PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS))
top_partition = $(if $(filter command line,$(origin PARTITION_VIEWS)),,giglio_pfc-partition)

giglio_pfc-partition: pfc_channel-eco
	$(MAKE) pfc_channel-views

giglio_pfc-synth:
	$(call stamp,giglio_pfc)
	$(top_orfs) synth

giglio_pfc-floorplan: $(top_partition)
	$(call stamp,giglio_pfc)
	$(top_orfs) floorplan

giglio_pfc-place: $(top_partition)
	$(call stamp,giglio_pfc)
	$(top_orfs) $(call flow_results,giglio_pfc)/3_3_place_gp.odb

giglio_pfc-check:
	$(call flow_check,giglio_pfc)

giglio_pfc-cts: $(top_partition)
	$(call stamp,giglio_pfc)
	$(top_orfs) cts

# Global routing stops on overflow, so detailed routing never starts from a congested route.
giglio_pfc-grt: $(top_partition)
	$(call stamp,giglio_pfc)
	$(top_orfs) $(call flow_results,giglio_pfc)/5_1_grt.odb

giglio_pfc-route: $(top_partition)
	$(call stamp,giglio_pfc)
	$(top_orfs) route

giglio_pfc-final: $(top_partition)
	$(call stamp,giglio_pfc)
	$(top_orfs) finish

# ECO on the routed top
# eco_shift.tcl reads the routed database in shift mode and writes what that mode needs as a
# plan. eco.tcl makes every edit in function mode with that plan, routes the changed nets and
# writes the fill stage of the flow variant eco, which the flow then finishes into its final
# database and GDS.
.PHONY: giglio_pfc-eco
top_eco_results = $(FLOW_WORK)/results/asap7/giglio_pfc/eco
top_eco = cd $(FLOW_HOME) && FLOW_VARS=$(call flow_vars,giglio_pfc) ECO_SCRIPTS=$(FLOW_DIR)/giglio_pfc \
	ECO_BASE=$(call flow_results,giglio_pfc) ECO_BASE_REPORTS=$(FLOW_WORK)/reports/asap7/giglio_pfc/base \
	ECO_RESULTS=$(top_eco_results) ECO_FUNC_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.func.sdc) \
	ECO_SHIFT_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.shift.sdc) \
	openroad -no_init -exit -threads $(FLOW_CORES)

# A detailed route that stops on a pin without an access point leaves the nets it names in
# eco_blocked_nets.txt and the file eco_route_restart, and eco.tcl then starts again from the
# routed database, up to ECO_ATTEMPTS sessions in all. Neither level's route is retried within a
# session, where further attempts went on from the stopped attempt's wiring and stalled.
giglio_pfc-eco: giglio_pfc-final
	$(call stamp,giglio_pfc)
	MAKEFLAGS= $(top_orfs) vars
	mkdir -p $(top_eco_results)
	rm -f $(top_eco_results)/eco_blocked_nets.txt $(top_eco_results)/eco_route_restart
	$(top_eco) $(FLOW_DIR)/giglio_pfc/eco_shift.tcl
	$(call eco_attempts,$(top_eco) $(FLOW_DIR)/giglio_pfc/eco.tcl,$(top_eco_results))
	cp $(call flow_results,giglio_pfc)/6_1_fill.sdc $(top_eco_results)/6_1_fill.sdc
	$(top_orfs) FLOW_VARIANT=eco do-6_report do-gds

# Timing views of the top, each corner in a session of its own, and its abstract, as for the
# partition. They time the partitions through PARTITION_VIEWS.
.PHONY: giglio_pfc-views
top_view_objects = $(FLOW_WORK)/objects/asap7/giglio_pfc/base

giglio_pfc-views:
	MAKEFLAGS= $(top_orfs) vars
	for corner in slow typical fast; do \
	  FLOW_VARS=$(call flow_vars,giglio_pfc) VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) \
	  VIEW_RESULTS=$(giglio_pfc_results) VIEW_OBJECTS=$(top_view_objects) \
	  VIEW_PARTITION=$(abspath $(PARTITION_VIEWS)) VIEW_SDC=$(abspath $(FLOW_DIR)/../constraints/giglio_pfc.func.sdc) \
	  openroad -no_init -exit -threads 1 $(FLOW_DIR)/giglio_pfc/views.tcl || exit 1; \
	  python3 $(FLOW_DIR)/pfc_channel/view_arcs.py $(top_view_objects)/giglio_pfc_$${corner}_model.lib \
	    $(top_view_objects)/giglio_pfc_$${corner}_arcs.txt \
	    $(giglio_pfc_results)/giglio_pfc_$$corner.lib giglio_pfc || exit 1; \
	done
