# giglio-pfc: checks, flow and sign-off of both levels
PYTHON ?= python3
SIGNOFF_JOBS ?= 6
CHECK_BUILD ?= build/check

# The partition's finished layout is its third ECO round (flow/pfc_channel/eco_third.mk), the
# top's its fourth (flow/giglio_pfc/eco_fourth.mk).
PFC_CHANNEL_VARIANT ?= eco3
GIGLIO_PFC_VARIANT ?= eco4
include flow/flow.mk
include flow/pfc_channel/eco_second.mk
include flow/pfc_channel/eco_third.mk
include flow/giglio_pfc/eco_first.mk
include flow/giglio_pfc/eco_fourth.mk
include flow/giglio_pfc/eco_fifth.mk
-include model/Makefile.model

LEVELS = pfc_channel giglio_pfc

.PHONY: cases model-test function mutants early ci

# Bench vectors from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# The test module is named, since a discovery that finds no test file passes.
model-test:
	$(PYTHON) -m unittest model/test_model.py

# Lock, design and bench at each level
function: $(LEVELS:%=function-%)

function-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECK_BUILD)/$*-function

# Coverage and mutants: the partition is drawn inside the top's RTL, so both levels are run.
mutants: $(LEVELS:%=mutants-%)

mutants-%:
	signoff run signoff/$*.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(CHECK_BUILD)/$*-mutants

# Constraints and taps before routing: the partition on its placed database, the top on its netlist
early: early-pfc_channel early-giglio_pfc

early-pfc_channel: pfc_channel-place
	signoff run signoff/pfc_channel.toml --early $(call flow_results,pfc_channel)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(CHECK_BUILD)/pfc_channel-early

# The top's early run reads the views that pfc_channel-abstract writes into the partition's base
# results, since the routed partition does not exist in CI.
early-giglio_pfc: pfc_channel-abstract
	$(MAKE) giglio_pfc-synth PFC_CHANNEL_VARIANT=base
	signoff run signoff/giglio_pfc.toml --early $(call flow_results,giglio_pfc)/1_2_yosys.v -j $(SIGNOFF_JOBS) \
	  -D partition=$(call flow_results,pfc_channel) --out $(CHECK_BUILD)/giglio_pfc-early

# What CI runs on every landing
ci: model-test function mutants pfc_channel-place pfc_channel-check early

# Sign-off of every level
# Rebuilds both levels to GDS, runs the sign-off command on each and then the project's own
# checks. Full runs write to build/signoff/NAME, where the top's levels check finds the
# partition's verdict. Run it as 'make -k signoff' so that one failure does not stop the rest.
.PHONY: signoff signoff-pfc_channel signoff-giglio_pfc signoff-checks

signoff: signoff-pfc_channel signoff-giglio_pfc signoff-checks

signoff-pfc_channel: giglio_pfc-partition
	signoff run signoff/pfc_channel.toml -j $(SIGNOFF_JOBS)

signoff-giglio_pfc: giglio_pfc-eco4 signoff-pfc_channel
	signoff run signoff/giglio_pfc.toml -j $(SIGNOFF_JOBS) -D variant=$(GIGLIO_PFC_VARIANT)

signoff-checks: giglio_pfc-eco4
	$(MAKE) -k pfc_channel-views-check pfc_channel-lane-skew pfc_channel-check scan-shift xcheck \
	  levels BENCH_REPORT=build/signoff/giglio_pfc/report.json

# Scan shift through every chain of the netlists, and the four-state reset check of the RTL
SCAN_BUILD ?= build/scan
# The partition's netlist is the finished flow variant's, in every partition instance of the top.
export SCAN_PARTITION_NETLIST ?= $(pfc_channel_results)/6_final.v
export SCAN_TOP_RESULTS ?= $(giglio_pfc_results)

.PHONY: scan-shift scan-shift-broken xcheck xcheck-broken

scan-shift: scan-shift-pfc_channel scan-shift-giglio_pfc

scan-shift-%:
	tb/scan/scan_shift.sh $* $(SCAN_BUILD)/$* $(FLOW_WORK)/results/asap7

scan-shift-broken:
	tests/cases/scan_broken_chain/run.sh $(SCAN_BUILD)/broken $(FLOW_WORK)/results/asap7

xcheck: xcheck-giglio_pfc xcheck-pfc_channel

xcheck-%:
	tb/xcheck/xcheck.sh $* $(SCAN_BUILD)/xcheck-$*

xcheck-broken:
	tests/cases/xcheck_no_reset/run.sh $(SCAN_BUILD)/xcheck-broken

# Checks across the levels: flat timing, clock insertion, final layouts and bench figures.
# Inputs come from the flow's final results, or from the LEVELS_* variables.
LEVELS_BUILD ?= build/levels
LEVELS_TOP ?= $(giglio_pfc_results)
LEVELS_PARTITION ?= $(pfc_channel_results)
LEVELS_INPUTS = LEVELS_TOP_NETLIST=$(LEVELS_TOP)/6_final.v LEVELS_TOP_SPEF=$(LEVELS_TOP)/6_final.spef \
	LEVELS_PARTITION_NETLIST=$(LEVELS_PARTITION)/6_final.v LEVELS_PARTITION_SPEF=$(LEVELS_PARTITION)/6_final.spef
LEVELS_SDC_DIR ?= constraints
# Shift-mode timing with scan_en free or held by the mode's case analysis (see load_flat.tcl)
LEVELS_SHIFT_SCAN_ENABLE ?= free
LEVELS_SPEF_WARNINGS ?= 0
LEVELS_UNANNOTATED ?= 0
LEVELS_CORE_WINDOW ?= 545 645
LEVELS_CORE_MEAN ?= 595 25
LEVELS_RX_WINDOW ?= 310 390
LEVELS_PORT_WINDOW ?= 25
LEVELS_SLVT_LIMIT ?= 25
LEVELS_UTILIZATION ?= 53
LEVELS_ASPECT ?= 3 0.15
LEVELS_CHANNEL ?= 10
BENCH_REPORT ?= $(CHECK_BUILD)/giglio_pfc-function/report.json
# 14 core cycles after the completion leaves the FIFO, and at the pins the crossing's 6 core
# cycles and one rx_clk period (938 ps in the latency run)
LEVELS_MAX_LATENCY ?= 21
LEVELS_MIN_GBYTES ?= 64.8

levels_sta = $(LEVELS_INPUTS) FLOW_VARS=$(call flow_vars,pfc_channel) LEVELS_REPORTS=$(abspath $(LEVELS_BUILD)) \
	LEVELS_SDC_DIR=$(LEVELS_SDC_DIR) LEVELS_SHIFT_SCAN_ENABLE=$(LEVELS_SHIFT_SCAN_ENABLE) LEVELS_SPEF_WARNINGS=$(LEVELS_SPEF_WARNINGS) LEVELS_UNANNOTATED=$(LEVELS_UNANNOTATED) \
	LEVELS_CORE_WINDOW='$(LEVELS_CORE_WINDOW)' LEVELS_CORE_MEAN='$(LEVELS_CORE_MEAN)' \
	LEVELS_RX_WINDOW='$(LEVELS_RX_WINDOW)' LEVELS_PORT_WINDOW=$(LEVELS_PORT_WINDOW) \
	sta -no_init -exit -threads 1
levels_summary = grep -E '^(flat|instances|parasitics|boundary|link|clock|port|core_clk|ch[0-3]_rx_clk|apb_clk|FAIL|FLAT|CLOCK|Error)'

# $(1) session log, $(2) the opening words of its verdict. A session passes only with exit status
# 0 and its PASS line; one that failed or stopped without a FAIL line of its own gets one here.
levels_verdict = grep -q -x -E '$(2) .*PASS' $(1) && [ $$status -eq 0 ] || { \
	  status=1; grep -q '^FAIL ' $(1) || \
	  echo "FAIL $(2): the session failed or stopped without a FAIL line, see $(1)"; }

.PHONY: levels levels-vars flat-timing clock-levels final-layout bench-figures levels-bad-inputs

levels: flat-timing clock-levels final-layout bench-figures

# ORFS appends every command-line variable to vars.tcl, where later sessions would read it back,
# so its vars step gets none of ours.
levels-vars:
	MAKEFLAGS= $(call orfs,pfc_channel) vars
	mkdir -p $(LEVELS_BUILD)/final

# One session a mode and corner, 3.2 GB each: make -j3 runs three at once.
flat-timing: flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

flat-timing-%: levels-vars
	status=0; LEVELS_MODE=$(word 1,$(subst -, ,$*)) LEVELS_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(levels_sta) flow/levels/flat_timing.tcl > $(LEVELS_BUILD)/flat_$*.log 2>&1 || status=1; \
	$(levels_summary) $(LEVELS_BUILD)/flat_$*.log; \
	$(call levels_verdict,$(LEVELS_BUILD)/flat_$*.log,FLAT TIMING); exit $$status

clock-levels: clock-levels-slow clock-levels-fast

clock-levels-%: levels-vars
	status=0; LEVELS_MODE=func LEVELS_CORNER=$* \
	  $(levels_sta) flow/levels/clock_levels.tcl > $(LEVELS_BUILD)/clock_$*.log 2>&1 || status=1; \
	$(levels_summary) $(LEVELS_BUILD)/clock_$*.log; \
	$(call levels_verdict,$(LEVELS_BUILD)/clock_$*.log,CLOCK LEVELS); exit $$status

# The floorplan check runs on a copy without fill, since it counts every cell in utilization. It
# reads the level's vars.tcl after its environment, so it gets a copy without FLOW_CHECK_ODB.
final-layout: final-layout-pfc_channel final-layout-giglio_pfc

final-layout-pfc_channel: LEVELS_ODB = $(LEVELS_PARTITION)/6_final.odb
final-layout-giglio_pfc: LEVELS_ODB = $(LEVELS_TOP)/6_final.odb
final-layout-%: levels-vars
	MAKEFLAGS= $(call orfs,$*) vars
	rm -f $(LEVELS_BUILD)/final/$*.odb
	grep -v 'env(FLOW_CHECK_ODB)' $(call flow_vars,$*) > $(LEVELS_BUILD)/final/$*_vars.tcl
	status=0; FLOW_VARS=$(call flow_vars,$*) LEVELS_ODB=$(LEVELS_ODB) LEVELS_COPY=$(LEVELS_BUILD)/final/$*.odb \
	  LEVELS_SLVT_LIMIT=$(LEVELS_SLVT_LIMIT) LEVELS_UTILIZATION=$(LEVELS_UTILIZATION) \
	  LEVELS_ASPECT='$(LEVELS_ASPECT)' LEVELS_CHANNEL=$(LEVELS_CHANNEL) \
	  openroad -no_init -exit -threads 1 flow/levels/final_layout.tcl > $(LEVELS_BUILD)/final/$*_layout.log 2>&1 || status=1; \
	cat $(LEVELS_BUILD)/final/$*_layout.log; \
	$(call levels_verdict,$(LEVELS_BUILD)/final/$*_layout.log,FINAL LAYOUT $*); \
	layout=$$status; status=0; \
	if [ -r $(LEVELS_BUILD)/final/$*.odb ]; then \
	  FLOW_VARS=$(LEVELS_BUILD)/final/$*_vars.tcl \
	  FLOW_CHECK_ODB=$(shell realpath -m --relative-to=$(call flow_results,$*) $(LEVELS_BUILD)/final/$*.odb) \
	  openroad -no_init -exit -threads 1 flow/check_floorplan.tcl > $(LEVELS_BUILD)/final/$*_floorplan.log 2>&1 || status=1; \
	  cat $(LEVELS_BUILD)/final/$*_floorplan.log; \
	  $(call levels_verdict,$(LEVELS_BUILD)/final/$*_floorplan.log,FLOORPLAN CHECK); \
	else \
	  echo "FAIL no copy of $* without fill, so the floorplan check did not run"; status=1; \
	fi; \
	exit $$((layout | status))

bench-figures:
	$(PYTHON) flow/levels/bench_figures.py $(BENCH_REPORT) \
	  --min-gbytes-per-s $(LEVELS_MIN_GBYTES) --max-latency-cycles $(LEVELS_MAX_LATENCY)

# Each check on its bad inputs, which must fail
# LEVELS_BAD_CASES names some of the cases; those without a database can run at any time.
LEVELS_BAD_CASES ?=

levels-bad-inputs:
	tests/cases/levels/run.sh $(LEVELS_BUILD)/bad_inputs $(LEVELS_TOP) $(LEVELS_PARTITION) $(LEVELS_BAD_CASES)

# Hand-off views of both levels
# Each level's GDS, LEF, Liberty per corner, netlist, parasitics and constraints of both modes go
# to HANDOFF_BUILD/LEVEL with a manifest, and the partition's lane skew report with them. Views
# and the report are written again whenever the final database is newer than they are. A missing
# piece fails the level, and only a complete level is left in place.
HANDOFF_BUILD ?= build/handoff
HANDOFF_CORNERS = slow typical fast
handoff_partition = $(pfc_channel_results)
handoff_top = $(giglio_pfc_results)
handoff_lane_skew = $(FLOW_WORK)/reports/asap7/pfc_channel/base/lane_skew_6_final.txt
handoff_partition_views = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_partition)/pfc_channel_$(corner).lib) \
	$(handoff_partition)/pfc_channel.lef
handoff_top_views = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_top)/giglio_pfc_$(corner).lib) \
	$(handoff_top)/giglio_pfc.lef

# Pieces of each level: name in the hand-off, source and the stage that wrote it
handoff_pfc_channel = \
	pfc_channel.gds $(handoff_partition)/6_final.gds $(PFC_CHANNEL_VARIANT)/6_final \
	pfc_channel.lef $(handoff_partition)/pfc_channel.lef pfc_channel-views \
	$(foreach corner,$(HANDOFF_CORNERS),pfc_channel_$(corner).lib $(handoff_partition)/pfc_channel_$(corner).lib pfc_channel-views) \
	pfc_channel.v $(handoff_partition)/6_final.v $(PFC_CHANNEL_VARIANT)/6_final \
	pfc_channel.spef $(handoff_partition)/6_final.spef $(PFC_CHANNEL_VARIANT)/6_final \
	pfc_channel.func.sdc constraints/pfc_channel.func.sdc source \
	pfc_channel.shift.sdc constraints/pfc_channel.shift.sdc source \
	pfc_channel_lane_skew.txt $(handoff_lane_skew) pfc_channel-lane-skew
handoff_giglio_pfc = \
	giglio_pfc.gds $(handoff_top)/6_final.gds $(GIGLIO_PFC_VARIANT)/6_final \
	giglio_pfc.lef $(handoff_top)/giglio_pfc.lef giglio_pfc-views \
	$(foreach corner,$(HANDOFF_CORNERS),giglio_pfc_$(corner).lib $(handoff_top)/giglio_pfc_$(corner).lib giglio_pfc-views) \
	giglio_pfc.v $(handoff_top)/6_final.v $(GIGLIO_PFC_VARIANT)/6_final \
	giglio_pfc.spef $(handoff_top)/6_final.spef $(GIGLIO_PFC_VARIANT)/6_final \
	giglio_pfc.func.sdc constraints/giglio_pfc.func.sdc source \
	giglio_pfc.shift.sdc constraints/giglio_pfc.shift.sdc source

.PHONY: handoff

handoff: handoff-pfc_channel handoff-giglio_pfc

$(handoff_partition_views) &: $(handoff_partition)/6_final.odb
	$(MAKE) pfc_channel-views

$(handoff_top_views) &: $(handoff_top)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(abspath $(PARTITION_VIEWS))/pfc_channel_$(corner).lib)
	$(MAKE) giglio_pfc-views

# The report is handed off with its misses: the lane skew target fails on a figure over its limit,
# and handoff-pfc_channel then checks that each corner's session reached its verdict.
$(handoff_lane_skew): $(handoff_partition)/6_final.odb $(handoff_partition)/6_final.spef
	mkdir -p $(dir $@)
	$(MAKE) pfc_channel-lane-skew || test -s $@

# $(1) level: check every piece, then copy each
define handoff_copy
rm -rf $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/$(1).partial
mkdir -p $(HANDOFF_BUILD)/$(1).partial
@set -- $(handoff_$(1)); status=0; \
while [ $$# -gt 0 ]; do \
  test -s $$2 || { echo "handoff: $(1): $$1 is missing ($$2)"; status=1; }; \
  shift 3; \
done; \
exit $$status
@set -- $(handoff_$(1)); \
while [ $$# -gt 0 ]; do \
  cp $$2 $(HANDOFF_BUILD)/$(1).partial/$$1 || exit 1; \
  shift 3; \
done
endef

# $(1) level: list every piece as handed off in the manifest
define handoff_manifest
commit=$$(git rev-parse --short=12 HEAD); \
test -z "$$(git status --porcelain)" || commit="$$commit with uncommitted changes"; \
{ echo "Written by make handoff: hand-off views of $(1)"; \
  echo "commit $$commit"; \
  echo "written $$(date -u '+%Y-%m-%d %H:%M') UTC"; \
  echo; \
  printf '%-28s %-26s %-32s %s\n' file stage md5 source; \
} > $(HANDOFF_BUILD)/$(1).partial/manifest.txt
@set -- $(handoff_$(1)); \
while [ $$# -gt 0 ]; do \
  printf '%-28s %-26s %-32s %s\n' $$1 $$3 $$(md5sum < $(HANDOFF_BUILD)/$(1).partial/$$1 | cut -c1-32) \
    $$(realpath -s --relative-to=. $$2) >> $(HANDOFF_BUILD)/$(1).partial/manifest.txt; \
  shift 3; \
done
endef

# The SPEF goes with every corner, because the platform's OpenRCX rules hold one extraction model.
handoff_spef_note = The SPEF is the only RC corner of the ASAP7 platform, whose OpenRCX rules \
	(rcx_patterns.rules) hold a single extraction model. The flow's final report extracts it once, \
	and it goes with the slow, typical and fast libraries alike.

# Each corner of the lane skew report must have its figures and its verdict, PASS or FAIL with the
# number of misses; a session that stopped before its verdict fails the hand-off.
handoff-pfc_channel: $(handoff_partition_views) $(handoff_lane_skew)
	$(call handoff_copy,pfc_channel)
	cd $(HANDOFF_BUILD)/pfc_channel.partial && \
	grep -E '^(corner|core_clk|rx_clk|return|request|lane skew) ' pfc_channel_lane_skew.txt > lane_skew.partial && \
	mv lane_skew.partial pfc_channel_lane_skew.txt
	report=$(HANDOFF_BUILD)/pfc_channel.partial/pfc_channel_lane_skew.txt; \
	for corner in slow fast; do \
	  test "$$(sed -n "/^corner $$corner,/,/^lane skew $$corner: /p" $$report | grep -c -E '^(return|request) ')" = 2 || \
	    { echo "handoff: pfc_channel: the lane skew report has no return and request lines at $$corner"; exit 1; }; \
	  grep -q -E "^lane skew $$corner: (PASS|FAIL, [0-9]+ figures over their limits)$$" $$report || \
	    { echo "handoff: pfc_channel: the lane skew session at $$corner gave no verdict"; exit 1; }; \
	done
	$(call handoff_manifest,pfc_channel)
	{ echo; echo "$(handoff_spef_note)"; \
	  echo "The lane skew report keeps the result lines of $(handoff_lane_skew:$(CURDIR)/%=%)."; \
	} | fold -s -w 100 >> $(HANDOFF_BUILD)/pfc_channel.partial/manifest.txt
	mv $(HANDOFF_BUILD)/pfc_channel.partial $(HANDOFF_BUILD)/pfc_channel

# The top's GDS must hold the partition that is handed off, which its merge log names.
handoff_merge_log = $(FLOW_WORK)/logs/asap7/giglio_pfc/$(GIGLIO_PFC_VARIANT)/6_1_merge.log

handoff-giglio_pfc: $(handoff_top_views)
	$(call handoff_copy,giglio_pfc)
	$(call handoff_manifest,giglio_pfc)
	test -s $(handoff_merge_log) || { echo "handoff: giglio_pfc: no merge log $(handoff_merge_log)"; exit 1; }
	merged=$$(grep -P '^\t' $(handoff_merge_log) | grep -v '/platforms/asap7/' | tr -d '\t'); \
	test "$$(echo $$merged | wc -w)" = 1 || { echo "handoff: giglio_pfc: merged GDS other than the kit's: '$$merged'"; exit 1; }; \
	test "$$(md5sum < $$merged)" = "$$(md5sum < $(handoff_partition)/6_final.gds)" || \
	  { echo "handoff: giglio_pfc: giglio_pfc.gds holds $$merged, not the partition's $(handoff_partition)/6_final.gds"; exit 1; }; \
	{ echo; echo "$(handoff_spef_note) It holds the top's own nets, and each partition instance takes"; \
	  echo "pfc_channel.spef of the partition's hand-off."; \
	  echo "The libraries time the partitions through $(patsubst $(CURDIR)/%,%,$(abspath $(PARTITION_VIEWS)))."; \
	  echo "The partition in giglio_pfc.gds is $$merged, md5 $$(md5sum < $$merged | cut -c1-32)."; \
	} | fold -s -w 100 >> $(HANDOFF_BUILD)/giglio_pfc.partial/manifest.txt
	mv $(HANDOFF_BUILD)/giglio_pfc.partial $(HANDOFF_BUILD)/giglio_pfc

# Layout pictures of both levels' final GDS, committed in runs/
.PHONY: pictures

pictures:
	$(PYTHON_EXE) flow/layout_picture.py $(pfc_channel_results)/6_final.gds runs/pfc_channel_routed.png
	$(PYTHON_EXE) flow/layout_picture.py $(giglio_pfc_results)/6_final.gds runs/giglio_pfc_routed.png
